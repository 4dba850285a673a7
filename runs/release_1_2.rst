.. ============================================================================
.. release_1_2.rst  Release run of A0, B1, C0 and D0 from a clean checkout
.. ============================================================================

=====================================
Run: Release 1.2, A0, B1, C0 and D0
=====================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit a129ca6 with an empty build folder. It synthesized A0 and made its
floorplan and B1's patched sources, and then built A0 to GDS with B1 by the
ECO stage on A0's routed database, side by side with C0 and D0 to GDS, each
on eight threads. It then ran ``signoff run --release`` on the four
configurations side by side, four jobs each, wrote the worst-path excerpt of
each run, and checked the four revisions side by side: the project's checks
with their failing inputs, B1's spare-gate count and XOR, and the hand-off
views with their read-back and failing inputs. It took 5,172 s (86 minutes)
of wall time and ended with exit 0.

The final DEFs are those of the recorded runs: A0 SHA-256 starting
747c7507b950 and B1 starting bbbcc65adac0, as in release 1.0
(``runs/release_1_0.rst``), C0 starting ba49da2f54e2, as in run 5 of
``runs/layout_c0.rst``, and D0 starting 01616fc1b46f, as in run 2 of
``runs/layout_d0.rst``. Later commits changed documents, run records, the
path-stage script and the congestion picture, none of which ``make signoff``
runs.

2 Verdicts
==========

The verdict lines were:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four met their goals, D0's die area of at most 22,866 um2 included, and
their rows of ``runs/signoff.csv``. The figures lines were:

::

   kmb     figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34818
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1174e+05 power_mw=82.244
           period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_b1  figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34455
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1199e+05 power_mw=82.245
           period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_c0  figures: bench_tile_cycles=6972 bench_cycles_per_probe=1.008 synth_cells=34946
           die_area_um2=26902 cell_area_um2=5985 wire_length_um=3.2787e+05 power_mw=93.164
           period_ns=0.833 setup_slack_ns=0.035167 hold_slack_ns=0.014804
   kmb_d0  figures: bench_tile_cycles=6972 bench_cycles_per_probe=1.008 synth_cells=34854
           die_area_um2=22738 cell_area_um2=5908.5 wire_length_um=3.163e+05 power_mw=92.702
           period_ns=0.833 setup_slack_ns=0.037934 hold_slack_ns=0.007912

After the checks the 24 files that the four sign-off runs judged (each
revision's final DEF, GDS, database, netlist and SPEF, and the four
synthesized netlists) still had the checksums taken before the sign-off
runs::

   signoff: the checks read the 24 files that sign-off judged

3 Stages That Ran
=================

Each stage of the run is given below, as ``make signoff`` listed it from the
stage log. Each ran once, and the run ended with ``stages: 29 ran, each
once``. The check of the list fails on a log with a stage twice, as it must
(a log with ``build/layout 1_floorplan`` twice gave ``stages: FAIL ran more
than once: build/layout/1_floorplan``).

::

   01:30:59 build/synth synthesis
   01:31:10 build/layout 1_floorplan
   01:31:13 build/b1/src sources
   01:31:13 build/c0/src sources
   01:31:13 build/layout 2_pdn
   01:31:14 build/c0/synth synthesis
   01:31:15 build/layout 3_place
   01:31:27 build/c0/layout 1_floorplan
   01:31:28 build/layout 4_cts
   01:31:29 build/c0/layout 2_pdn
   01:31:31 build/c0/layout 3_place
   01:31:47 build/c0/layout 4_cts
   01:31:59 build/layout 5_1_grt
   01:32:16 build/layout 5_2_route
   01:32:18 build/c0/layout 5_1_grt
   01:32:29 build/layout 6_final
   01:32:38 build/c0/layout 5_2_route
   01:32:48 build/b1/synth synthesis
   01:32:55 build/c0/layout 6_final
   01:33:01 build/b1/layout eco
   01:33:14 build/d0/src sources
   01:33:14 build/d0/synth synthesis
   01:33:27 build/d0/layout 1_floorplan
   01:33:29 build/d0/layout 2_pdn
   01:33:32 build/d0/layout 3_place
   01:33:45 build/d0/layout 4_cts
   01:34:08 build/d0/layout 5_1_grt
   01:34:23 build/d0/layout 5_2_route
   01:34:36 build/d0/layout 6_final

4 Worst Paths
=============

``flow/signoff_paths.py`` wrote an excerpt of each run's worst paths from its
reports and checked each slack against the run's figures. B1's paths are
A0's. The tables of the three excerpts follow.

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


   =====  =========  =========  =========================================  =======================================================
   Mode   Check      Slack      Startpoint                                 Endpoint
   =====  =========  =========  =========================================  =======================================================
   func   setup, SS  +35.2 ps   ``m_map_tready``                           ``u_map_writer.fill[4]$_DFFE_PP_``
   func   hold, FF   +14.8 ps   ``g_ctx[12].u_ctx.select_q[3]$_DFFE_PP_``  ``g_ctx[12].u_ctx.select_q[1]$_DFFE_PP_``
   shift  setup, SS  +594.5 ps  ``u_ring_node.ring_half_reset_q$_DFF_P_``  ``u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +14.8 ps   ``g_ctx[12].u_ctx.select_q[3]$_DFFE_PP_``  ``g_ctx[12].u_ctx.select_q[1]$_DFFE_PP_``
   =====  =========  =========  =========================================  =======================================================

.. table:: Worst paths of D0


   =====  =========  =========  =================================  ==================================================
   Mode   Check      Slack      Startpoint                         Endpoint
   =====  =========  =========  =================================  ==================================================
   func   setup, SS  +37.9 ps   ``g_bank[0].u_bank.u_set0.u_ram``  ``g_ctx[23].u_ctx.select_q[3]$_DFFE_PP_``
   func   hold, FF   +7.9 ps    ``scan_in[6]``                     ``g_ctx[11].u_ctx.cand_row_q[3]$_DFFE_PP_``
   shift  setup, SS  +593.8 ps  ``u_core_reset.u_stage2``          ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +7.9 ps    ``scan_in[6]``                     ``g_ctx[11].u_ctx.cand_row_q[3]$_DFFE_PP_``
   =====  =========  =========  =================================  ==================================================

5 The Project's Checks
======================

The project's checks passed on the four routed designs, and each of the 34
failing-input targets failed as it must: the floorplan check on a moved pin
and a cell in the keep-out (A0, C0, D0), the ECO stage on a mixed set of
records, the spare-gate count on a table of 30 cells, the XOR on a B1 GDS
with one NAND2 moved by a site (13 layers differ), and the seven bad inputs
of the view checks of each revision. The results are given in the following
table.

.. table:: Project checks

   ==================  ======================  ======================  ======================  ======================
   Check               A0                      B1                      C0                      D0
   ==================  ======================  ======================  ======================  ======================
   Floorplan           pass                    pass                    pass, A0's die and all  pass, A0's pin edges
                                                                       246 pins                and order
   Chains and shift    10 chains, 7,317        the same                10 chains, 7,318        10 chains, 7,300
                       flops                                           flops                   flops
   Reset X             pass, RTL and netlist   pass, RTL and netlist   pass, RTL and netlist   pass, RTL and netlist
   Vt                  SLVT 7.92%              the same                SLVT 11.96%             SLVT 13.91%
   Spares              2.62%, 20.54 um         8 used                  2.53%, 21.70 um         1.95%, 22.28 um
   Clocks              pass                    the same                pass                    pass
   Base-layer XOR      n/a                     17 layers, 0 differ     n/a                     n/a
   Views read-back     248 of 248 pins,        the same                the same                the same
                       trial parent 0
                       violations
   ==================  ======================  ======================  ======================  ======================

6 Not Checked
=============

The DRC deck sampled windows (59 of 294 in A0's die, 50 of 247 in D0's), LVS
traces metal to the pins with the SRAMs as black boxes, and SRAM paths,
power and drop rest on a typical-only view and are estimates. Mutants 6 and
107 survive sign-off's bench in all four (``runs/bench_a0.rst``, sections 4
and 4.5). D0's hold slack at FF, +7.9 ps on a scan input's path, is the
smallest of the four.
