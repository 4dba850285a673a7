.. ============================================================================
.. release_1_1.rst  Release run of A0, B1 and C0 from a clean checkout
.. ============================================================================

=====================================
Run: Release 1.1, A0, B1 and C0
=====================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit ddfeddb with an empty build folder. It synthesized the
A0 RTL and ran the flow to GDS, applied the patches of ``eco/`` to a copy of
the sources, synthesized the B1 RTL and ran the ECO stage on A0's routed
database, applied ``c0/rtl.patch`` on top of B1's sources, synthesized C0 at
833 ps and ran its flow to GDS, and then ran ``signoff run --release`` on the
three configurations side by side, five jobs each. It wrote the worst-path
excerpt of each sign-off run and then checked the three revisions side by
side: the project's checks with their failing inputs, B1's spare-gate count
and XOR, and the hand-off views with their read-back and failing inputs. It
took 4,675 s (78 minutes) of wall time and ended with exit 0.

The final DEFs are those of the recorded runs: A0 SHA-256 starting
747c7507b950 and B1 starting bbbcc65adac0, as in release 1.0
(``runs/release_1_0.rst``), and C0 starting c855b8f3d7ee, as in run 4 of
``runs/layout_c0.rst``. Later commits changed documents and run records
only.

2 Verdicts
==========

The verdict lines were:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three met their goals (4 of 4 for A0, 8 of 8 for B1 with the four frozen
cell counts, 4 of 4 for C0) and their rows of ``runs/signoff.csv`` (record,
18 of 18 items each). The figures lines were:

::

   kmb     figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34818
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1174e+05 power_mw=82.244
           period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_b1  figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34455
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1199e+05 power_mw=82.245
           period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_c0  figures: bench_tile_cycles=6972 bench_cycles_per_probe=1.008 synth_cells=34728
           die_area_um2=26902 cell_area_um2=5982.8 wire_length_um=3.3242e+05 power_mw=92.712
           period_ns=0.833 setup_slack_ns=0.03327 hold_slack_ns=0.015028

The main figures of the three revisions are given in the following table.
Figures on paths through the SRAM, power and drop rest on its typical-only
view and are estimates.

.. table:: Release figures

   ================================  ===================  ===================  ===================
   Figure                            A0                   B1                   C0
   ================================  ===================  ===================  ===================
   Period of ``clk``                 937 ps               937 ps               833 ps
   Setup slack, func SS              +34.8 ps             +34.8 ps             +33.3 ps
   Setup slack, shift SS             +676.6 ps            +676.6 ps            +573.4 ps
   Hold slack, FF (both modes)       +14.1 ps             +14.1 ps             +15.0 ps
   Synthesized cells                 34,818               34,455 (reference)   34,728
   Wire length                       311,740 um           311,988 um           332,424 um
   Power, workload at SS             82.2 mW              82.2 mW              92.7 mW
   Static drop at SS                 0.85% (5.37 mV)      0.85% (5.37 mV)      0.96% (6.02 mV)
   Clock skew, port skew             19.6, 6.7 ps         19.6, 6.8 ps         20.4, 5.9 ps
   Coverage, lines and branches      100%, 99.7%          100%, 99.7%          100%, 99.7%
   Mutants, all and control          96.7%, 95.0%         96.7%, 95.0%         96.7%, 95.0%
   Router and DRC violations         0, 0                 0, 0                 0, 0
   Frozen against A0                 n/a                  placement, clock     outline, pins,
                                                          tree, base layers,   pin order
                                                          outline, pins, pin
                                                          order; 0 cells
                                                          added, moved,
                                                          removed, resized
   ================================  ===================  ===================  ===================

The DRC deck ran on 59 of the die's 294 windows in each run. Mutants 6 and
107 survive in all three (``runs/bench_a0.rst``, section 4).

3 Worst Paths
=============

``flow/signoff_paths.py`` wrote an excerpt of each run's worst paths from its
reports, and checked each slack against the run's figures. The tables of the
three excerpts follow. A0's and B1's paths are those quoted in
``runs/signoff_a0.rst`` (section 7) and ``runs/eco_b1.rst`` (section 9), and
C0's those of ``runs/layout_c0.rst`` (section 8), with the same slacks.

.. table:: Worst paths of A0 and B1 (the same in both)

   =====  =========  =========  =============================================  ==================================================
   Mode   Check      Slack      Startpoint                                     Endpoint
   =====  =========  =========  =============================================  ==================================================
   func   setup, SS  +34.8 ps   ``u_radix_sort.pending_valid_q[0]$_DFFE_PP_``  ``u_radix_sort.mend_onehot_q[30]$_DFFE_PP_``
   func   hold, FF   +14.1 ps   ``u_radix_sort.write_data_q[2]$_DFFE_PP_``     ``g_bank[0].u_bank.u_set2.u_ram``
   shift  setup, SS  +676.6 ps  ``u_core_reset.u_stage2``                      ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +14.1 ps   ``u_radix_sort.write_data_q[2]$_DFFE_PP_``     ``g_bank[0].u_bank.u_set2.u_ram``
   =====  =========  =========  =============================================  ==================================================

.. table:: Worst paths of C0

   =====  =========  =========  ===========================================  =======================================================
   Mode   Check      Slack      Startpoint                                   Endpoint
   =====  =========  =========  ===========================================  =======================================================
   func   setup, SS  +33.3 ps   ``g_bank[3].u_bank.u_set1.u_ram``            ``g_ctx[10].u_ctx.select_q[6]$_SDFFE_PP0P_``
   func   hold, FF   +15.0 ps   ``g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_``  ``g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_``
   shift  setup, SS  +573.4 ps  ``u_ring_node.ring_half_reset_q$_DFF_P_``    ``u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +15.0 ps   ``g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_``  ``g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_``
   =====  =========  =========  ===========================================  =======================================================

4 The Project's Checks
======================

The project's checks passed on the three routed designs, with the results in
the following table. Each failing-input target of the run failed as it must:
the floorplan check on a moved pin and a cell in the keep-out (A0, C0), the
ECO stage on a mixed set of records, the spare-gate count on a table of 30
cells, the XOR on a B1 GDS with one NAND2 moved by a site (13 layers
differ), and the seven bad inputs of the view checks of each revision.

.. table:: Project checks

   ==================  ========================  ========================  ========================
   Check               A0                        B1                        C0
   ==================  ========================  ========================  ========================
   Floorplan           pass                      pass                      pass, A0's die and all
                                                                           246 pins
   Chains and shift    10 chains, 7,317 flops,   the same                  10 chains, 7,318 flops,
                       76 spare flops on them                              76 spare flops on them
   Reset X             pass, RTL and netlist     pass, RTL and netlist     pass, RTL and netlist
   Vt                  SLVT 7.92%, LVT 16.22%    the same                  SLVT 8.53%, LVT 18.79%
   Spares              37 groups, 2.62%,         8 used                    37 groups, 2.53%,
                       farthest 20.54 um                                   farthest 20.56 um
   Clocks              clk skew 21.0 ps at SS    the same                  clk skew 19.3 ps at SS
   B1 hooks            pass                      not applied               not applied
   Base-layer XOR      n/a                       17 layers, 0 differ       n/a
   Views read-back     248 of 248 pins, trial    the same                  the same
                       parent 0 violations
   ==================  ========================  ========================  ========================

5 Hand-off Views
================

The views of the three revisions were made in ``views/`` under each layout
folder, and their read-back checks passed for all three: the pin check and
the routing trial of the LEF, the read-back of each of the six timing models,
and the stand-alone read of each mode's SDC at SS and FF. C0's views are made
with C0's constraints. Each views folder holds the GDS, LEF, netlist, SPEF,
the two SDC and six Liberty files with a list of their SHA-256
(``kmb_views.sha256``).

6 Not Checked, and a Weakness
=============================

The DRC deck sampled windows, LVS traces metal to the pins with the SRAMs as
black boxes, and SRAM paths rest on a typical-only view.

The check phase ran B1's ECO stage a second time, after B1's sign-off had
ended. B1's spare-gate check is reached through a make inside a make, which
does not take the ``-o`` of the make above, and B1's reference netlist is
made by a rule that always runs, so the ECO stage saw a newer input. The
second run wrote the same DEF (SHA-256 bbbcc65adac0) and netlist, and the
checks and the XOR read those. The first GDS was overwritten, so it could
not be compared. The second equals, record for record with the date records
left out, the GDS of another run of the same stage on the same inputs,
compared by a short script outside the flow.
