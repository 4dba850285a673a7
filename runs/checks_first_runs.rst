.. ============================================================================
.. checks_first_runs.rst  First runs of the scan, reset, Vt, spare and clock checks
.. ============================================================================

=========================================
Run: Design Checks and Their Bad Inputs
=========================================

1 Run
=====

The checks under checks/ ran one at a time (``make check-NAME`` and
``make check-NAME-fails``, targets in checks/checks.mk) at NUM_CONTEXTS = 24
on the files in the following table. Routing and the final database did not
exist yet, so no check ran on them. The clock figures rest on placement
parasitics and on the typical-only SRAM view, and are estimates.

.. table:: Inputs

   ==============================  ================  ==========================
   File                            SHA-256 (start)   Read by
   ==============================  ================  ==========================
   build/layout/3_place.def        01aa50dd9f4c      chains, Vt, spares
   build/layout/3_place.v          58f698cb7f62      shift
   build/layout/4_cts.odb          aac5bd59ec8b      clocks
   build/synth/kmb.v               d41e304a0147      reset X (netlist)
   RTL of design.json              working tree      reset X (RTL)
   ==============================  ================  ==========================

2 Results
=========

Every check passed on the current design. The measured figures are given in
the following table.

.. table:: Results

   ===========  ============================================================  ========
   Check        Figures                                                       Time (s)
   ===========  ============================================================  ========
   chains       7,245 scan flops and 8 reset synchronizer flops, nine clk     10
                chains of 777 to 785 flops and one ring_clk chain of 188,
                all 76 spare flops on a chain, no chain ending on a
                synchronizer's first stage, every SE pin on scan_en
   shift        7,245 flops shifted through, as many as the netlist holds,    4
                clk chains inverting (odd lengths) and chain 9 not
   reset X      No unknown on s_vox_tready, m_map_tvalid, m_map_tlast and     3
                m_map_tkeep (660 samples each) or ring_out_valid (59), in
                the RTL and the synthesized netlist
   Vt           SLVT 7.85% of 38,427 cells (limit 32%), LVT 20.11%,           4
                RVT 72.04%
   spares       37 groups, 1,038 spare cells of 38,439 instances (2.70%),     8
                farthest cell 20.65 um from a group centre
   clocks, SS   clk insertion 250.9 to 274.8 ps (mean 254.1, skew 24.0),      11
                ring_clk 132.4 to 135.3 ps, port registers within 6.8 ps of
                the mean (bound 46.9 ps on clk, 500 ps on ring_clk), SRAMs
                259.6 to 279.4 ps
   clocks, FF   clk insertion 158.2 to 175.2 ps (skew 17.0), ring_clk 76.7
                to 82.9 ps, port registers within 3.7 ps of the mean, SRAMs
                165.2 to 178.5 ps
   ===========  ============================================================  ========

The chain lengths stand 12% above the 700 of the plan, because 24 contexts
bring more flops than the planned 16. The chain check accepts 560 to 840.
On build/layout/4_cts.def the chain, Vt and spare checks also passed (SLVT
8.58%, spares 2.48% of 41,860 instances, farthest cell 20.65 um).

3 Bad Inputs
============

Each check was run on a bad input made under build/checks/ and failed on the
item it guards, as the following table shows.

.. table:: Bad inputs

   ===========  ======================================  =========================================================
   Check        Bad input                               Result
   ===========  ======================================  =========================================================
   chains       SI of one flop taken from the flop two  ``FAIL chain-membership 7244 of 7245 scan flops on a
                places up its chain                     chain``
   shift        The same netlist                        ``FAIL scan-flops 7244 flops shifted through, 7245 scan
                                                        flops in the netlist``
   reset X      map_writer.sv without the reset of      ``FAIL m_map_tlast 660 unknown of 660 samples``
                out_last_q
   Vt           13,840 RVT cells renamed to SLVT        ``FAIL slvt-share SLVT 43.87%``
   spares       Group g12 removed (26.3 um from the     ``FAIL spare-reach ... farthest 39.65 um from a group
                next group)                             centre ..., 13 beyond 25 um``
   clocks       Two hold buffers ahead of the clock of  ``FAIL ports m_map slow: ... worst +156.6 ps from the
                u_map_writer.out_valid_q                clock's mean``
   ===========  ======================================  =========================================================

``make check-flow-fails`` ran the layout stages on four broken inputs, and
each stopped. An SDC without the output delay of m_map_tlast stopped the
floorplan at "constraints: check_setup found gaps". An SDC naming s_vox_ready
stopped it at "4 constraints ... match nothing". A copy of the platform whose
SRAM view is 90 um tall made the two SRAM rows overlap, and the macro
placement command refused the overlap. A floorplan database whose global
connections leave out one SRAM stopped the power grid at "pdn: 2 supply pins
are unconnected". The four runs took 11 s together.

4 Limits of the Checks
======================

A shift cannot see two flops that trade places in one chain, because the
chain still shifts as before. That fault is left to the chain check's trace.
The overlap case stops in the macro placement command, before the
floorplan's own test of overlap, die edge and manufacturing grid, so the
die-edge and grid branches of that test were not exercised. The stage takes
its SRAM positions from the outline, with no setting that places one macro
elsewhere.
