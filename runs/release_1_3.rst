.. ============================================================================
.. release_1_3.rst  Release run of A0, B1, C0, D0 and E0 from a clean checkout
.. ============================================================================

==========================================
Run: Release 1.3, A0, B1, C0, D0 and E0
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 87e4413 with an empty build folder. It synthesized A0 and made its
floorplan and B1's patched sources, and then built A0 to GDS with B1 by the
ECO stage on A0's routed database, side by side with C0, D0 and E0 to GDS,
each on eight threads. It then ran ``signoff run --release`` on the five
configurations side by side, three jobs each, wrote the worst-path excerpt
of each run, and checked the five revisions side by side: the project's
checks with their failing inputs, B1's spare-gate count and XOR, and the
hand-off views with their read-back and failing inputs. It took 3,588 s
(60 minutes) of wall time and ended with exit 0.

A first run of the same commit, in a clone outside the project's work
folder, gave ``SIGNOFF PASS`` on all five but N/A on the lock check, which found
no locked limits to compare, since they were not beside that clone. It was not taken as the release, and the run above was
made in a clone beside them. Its stages, DEFs and figures were the same.

The final DEFs are those of the recorded runs: A0 SHA-256 starting
747c7507b950 and B1 starting bbbcc65adac0, as in release 1.0
(``runs/release_1_0.rst``), C0 starting ba49da2f54e2 and D0 starting
01616fc1b46f, as in release 1.2 (``runs/release_1_2.rst``), and E0 starting
823ae5a756b0, as in run 1 of ``runs/layout_e0.rst``.

2 Verdicts
==========

The verdict lines were:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_e0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five met their goals, E0's power of at most 74.1 mW and D0's and E0's
die area of at most 22,866 um2 included. The figures lines, cut to the
main figures, were:

::

   kmb     power_mw=82.244 period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_b1  power_mw=82.245 period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_c0  power_mw=93.164 period_ns=0.833 setup_slack_ns=0.035167 hold_slack_ns=0.014804
   kmb_d0  power_mw=92.702 period_ns=0.833 setup_slack_ns=0.037934 hold_slack_ns=0.007912
   kmb_e0  power_mw=65.956 period_ns=0.833 setup_slack_ns=0.025887 hold_slack_ns=0.01349
           bench_tile_cycles=6972 bench_cycles_per_probe=1.008 die_area_um2=22738

After the checks the 30 files that the five sign-off runs judged (each
revision's final DEF, GDS, database, netlist and SPEF, and the five
synthesized netlists) still had the checksums taken before the sign-off
runs::

   signoff: the checks read the 30 files that sign-off judged

3 Stages That Ran
=================

Each stage of the run is given below, as ``make signoff`` listed it from the
stage log. Each ran once, and the run ended with ``stages: 38 ran, each
once``.

::

   06:21:32 build/synth synthesis
   06:21:39 build/layout 1_floorplan
   06:21:41 build/b1/src sources
   06:21:42 build/c0/src sources
   06:21:42 build/layout 2_pdn
   06:21:42 build/c0/synth synthesis
   06:21:43 build/layout 3_place
   06:21:51 build/c0/layout 1_floorplan
   06:21:52 build/layout 4_cts
   06:21:53 build/c0/layout 2_pdn
   06:21:54 build/c0/layout 3_place
   06:22:04 build/c0/layout 4_cts
   06:22:10 build/layout 5_1_grt
   06:22:20 build/layout 5_2_route
   06:22:22 build/c0/layout 5_1_grt
   06:22:29 build/layout 6_final
   06:22:35 build/c0/layout 5_2_route
   06:22:41 build/b1/synth synthesis
   06:22:45 build/c0/layout 6_final
   06:22:48 build/b1/layout eco
   06:22:55 build/d0/src sources
   06:22:55 build/d0/synth synthesis
   06:23:05 build/d0/layout 1_floorplan
   06:23:07 build/d0/layout 2_pdn
   06:23:08 build/d0/layout 3_place
   06:23:17 build/d0/layout 4_cts
   06:23:34 build/d0/layout 5_1_grt
   06:23:46 build/d0/layout 5_2_route
   06:23:55 build/d0/layout 6_final
   06:24:05 build/e0/src sources
   06:24:06 build/e0/synth synthesis
   06:24:15 build/e0/layout 1_floorplan
   06:24:16 build/e0/layout 2_pdn
   06:24:18 build/e0/layout 3_place
   06:24:26 build/e0/layout 4_cts
   06:24:44 build/e0/layout 5_1_grt
   06:24:59 build/e0/layout 5_2_route
   06:25:11 build/e0/layout 6_final

4 Worst Paths
=============

``flow/signoff_paths.py`` wrote an excerpt of each run's worst paths from its
reports and checked each slack against the run's figures. B1's paths are
A0's. The tables of the four excerpts follow. All five equal those of release 1.2
and of E0's run 1 (``runs/layout_e0.rst``).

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

.. table:: Worst paths of E0

   =====  =========  =========  =========================================  =======================================================
   Mode   Check      Slack      Startpoint                                 Endpoint
   =====  =========  =========  =========================================  =======================================================
   func   setup, SS  +25.9 ps   ``m_map_tready``                           ``u_map_writer.fill[3]$_DFFE_PP_``
   func   hold, FF   +13.5 ps   ``spare_g20_flop_1``                       ``g_ctx[1].u_ctx.offset_q[0]$_DFFE_PP_``
   shift  setup, SS  +586.3 ps  ``u_ring_node.ring_half_reset_q$_DFF_P_``  ``u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +13.5 ps   ``spare_g20_flop_1``                       ``g_ctx[1].u_ctx.offset_q[0]$_DFFE_PP_``
   =====  =========  =========  =========================================  =======================================================

5 The Project's Checks
======================

The project's checks passed on the five routed designs, and each of the 42
failing-input targets failed as it must: the floorplan check on a bad input
(A0, C0, D0, E0), the ECO stage on a mixed set of records, the spare-gate
count on a table of 30 cells, the XOR on a B1 GDS with one cell moved, and
the seven bad inputs of the view checks of each revision. The results are
given in the following table.

.. table:: Project checks

   ==================  ==================  ===========  ==================  ==================  ====================
   Check               A0                  B1           C0                  D0                  E0
   ==================  ==================  ===========  ==================  ==================  ====================
   Floorplan           pass                pass         pass, A0's die and  pass, A0's pin      pass, D0's die and
                                                        all 246 pins        edges and order     all 246 pins
   Chains and shift    10 chains, 7,317    the same     10 chains, 7,318    10 chains, 7,300    10 chains, 7,300
                       flops                            flops               flops               flops
   Reset X             pass                pass         pass                pass                pass
   Vt                  SLVT 7.92%          the same     SLVT 11.96%         SLVT 13.91%         SLVT 8.15%
   Spares              2.62%, 20.54 um     8 used       2.53%, 21.70 um     1.95%, 22.28 um     1.92%, 22.27 um
   Clocks              pass                the same     pass                pass                pass
   Base-layer XOR      n/a                 17 layers,   n/a                 n/a                 n/a
                                           0 differ
   Views read-back     248 of 248 pins,    the same     the same            the same            the same
                       trial parent 0
                       violations
   ==================  ==================  ===========  ==================  ==================  ====================

6 Not Checked
=============

The DRC deck sampled windows (59 of 294 in A0's die, 50 of 247 in D0's and
E0's), LVS traces metal to the pins with the SRAMs as black boxes, and SRAM
paths, power and drop rest on a typical-only view and are estimates. E0's
power saving rests on that view's clock-pin energy. The arbiter mutant
survives sign-off's bench in all five (number 6, and 24 in E0), as does the
voxel input's mutant 107, and E0's mutant 5 survives it, each caught or
proved by the project's proofs (``runs/bench_a0.rst``, ``runs/layout_e0.rst``).
