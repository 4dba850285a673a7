.. ============================================================================
.. layout_d0.rst  Layout runs of revision D0 in the smaller die
.. ============================================================================

=====================================
Run: Revision D0, Smaller Die
=====================================

1 Runs
======

Revision D0 is C0's function at 833 ps in a die of 184.68 x 123.12 um
(22,737.8 um2, 84.5% of A0's), with A0's pins in A0's order along each edge.
Its sources are C0's with ``d0/rtl.patch`` (revision ties ``8'hD0``), its
constraints ``constraints/func_d0.sdc`` and ``shift_d0.sdc`` (C0's), its
settings ``flow/settings_d0.tcl``, and its build folder ``build/d0``. The
floorplan is that of the specification, section 9.6, after its review
(findings D0P-1 to D0P-9). Each run is ``make d0-final THREADS=8`` followed
by ``make d0-signoff THREADS=5 SIGNOFF_FLAGS=--record``, which runs
``signoff run --record signoff/kmb_d0.toml`` and the project's checks. The
runs are given in the following table, with setup at SS and hold at FF in
ps.

.. table:: D0 runs

   ======  ===========================================  ==========  ==========  ===========  ==============================
   Run     Change                                       Placed WNS  Global      Final setup  Outcome
                                                                    route       and hold
   ======  ===========================================  ==========  ==========  ===========  ==============================
   0       A picture's make named D0's folder with      n/a         n/a         n/a          Stopped, see 2
           A0's settings
   1       Floorplan of section 9.6                     -43.9       +22.4       +30.4,       Sign-off FAIL: equiv, rtl,
                                                                                +12.7        gatesim, see 4
   2       Scan restitch leaves shared buffers          -43.9       +21.0       +25.2,       SIGNOFF PASS
                                                                                +8.9
   ======  ===========================================  ==========  ==========  ===========  ==============================

Placed WNS is the flow's worst setup slack after placement, before timing
repair and with ideal clocks. Global route and final figures are the flow's
own estimates and extraction. Figures on paths through the SRAM rest on its
typical-only view and are estimates.

2 Run 0, A Folder of Two Designs
================================

While the first D0 run was in its clock-tree stage, the make of a placed
picture named ``build/d0/layout`` with A0's netlist and settings. The layout
stages are redone when the content of their inputs changes, so that make
saw new inputs and laid out A0's netlist in D0's folder from the floorplan
on. The run was stopped and the folder removed. Each stage's stamp now holds
the netlist, constraints and settings that the folder was made with, and a
make that names the folder with others stops::

   build/d0/layout holds a layout of other settings: setting netlist=build/d0/synth/kmb.v sdc=constraints/func_d0.sdc settings=flow/settings_d0.tcl pins= order=build/layout/1_floorplan.def
   remove the folder to lay out netlist=build/synth/kmb.v sdc=constraints/func.sdc settings= pins= order= in it

The pictures are made by ``make d0-placed-picture`` and ``make d0-picture``,
which pass D0's settings.

3 Run 1, Placement and Global Route
===================================

The floorplan put the two SRAM rows at y = 1.104 and 80.016 um, with 15 um
channels, the south row ending at 146.54 um and the south pins between
148.54 and 153.66 um. The placer ran at a target density of 70%. The worst
path of each class after placement is given in the following table, beside
C0's (``runs/layout_c0.rst``, run 4).

.. table:: Worst path of each class after placement (ps)

   ========================  ======  ======  ==========================================================
   Class                     C0      D0      D0 path
   ========================  ======  ======  ==========================================================
   Bank step, cycle 1        -21.5   -43.9   SRAM of bank 2, set 0, ``rd_out[1]`` to ``g_ctx[11]``
                                             ``index_q[0]``
   Bank step, cycle 2        +23.1   +27.1   ``g_ctx[6]`` ``index_q[7]`` to bank 3, set 1, ``addr_in[3]``
   Radix sort                +39.3   +48.3   bank 3 ``sort_sel_q[10]`` to ``write_data_q[54]``
   Input ports               -27.9   +23.0   ``rst_n`` to ``word_q[3]`` of the sort
   Output ports              +10.7   +92.7   a sort pointer to ``scan_out[2]``
   ========================  ======  ======  ==========================================================

Cycle 1 of the bank step starts 22 ps worse than in C0. Its return bus
crosses the band from the south row, and timing repair at the clock tree
stage made up the difference: after repair every class had positive slack,
and global route ended at +22.4 ps setup and +15.0 ps hold with TNS 0, against
C0's +24.0 and +15.0 ps at the same stage.

The placed density of each region (``make region-report``,
``build/d0/layout/3_place_regions.txt``) is given in the following table.
The band is the full core width between the rows, in four columns, and a
channel's density counts the area between its macros.

.. table:: Placed density by region, D0 run 1

   ======================  ==========  =========  =======
   Region                  Area (um2)  Cells      Density
                                       (um2)
   ======================  ==========  =========  =======
   Band, west              1,684       966        57.3%
   Band, centre-west       1,684       1,004      59.6%
   Band, centre-east       1,684       1,084      64.4%
   Band, east              1,684       1,070      63.5%
   North channels          632 each    76, 312,   12.0%, 49.3%,
                                       157        24.8%
   South channels          632 each    164, 51,   25.9%, 8.1%,
                                       182        28.7%
   North row, east end     1,558       568        36.5%
   South row, east end     342         54         15.7%
   Whole free area         12,814      5,737      44.8%
   ======================  ==========  =========  =======

No region passed the plan's limits of 75% in the band and 70% in a channel,
so no soft guide was added. The placer did not follow the plan's split of
the units, though. The map writer and the ring node went to the east column
(86% and 99% of their cells), but the top levels stayed in the band's
centre-west column and the sort in its west column, next to the voxel
input. The channels took the SRAM-facing cells and repair buffers, as in C0.

The first routes of global routing overflowed by 6,617 tracks on 4,351
gcell edges, and its congestion passes brought that down to one track on one
M5 edge, at the band's east end, before repair. Its tightest area, at
(111.7, 67.3) um, was 105% of what detailed routing can fill, on 0.1% of the
die. After repair the incremental route stored no congestion marker.
``runs/layout_d0_congestion.png`` (``make d0-congestion-picture``) is the
routing congestion heat map of OpenROAD's own global route of the
clock-tree stage's DEF with the flow's layers and adjustments, a stand-in
for the layout tool's map, which OpenROAD cannot read from its database. It
warned that the heat map was not yet populated when the image was asked for,
and the picture was drawn after the route. The SRAMs show as full, since
they block M1 to M4, and the hottest part of the band is its centre-east
column, where the contexts' compare logic stands. The layer use was 33.7% on M4 and 13.3% on M5. Detailed
routing ended with 0 violations.

The return bus, found by connectivity from the slices to the contexts' data
pins, carried 599 repair buffers after placement, 308 of them in the band's
centre columns and 165 in the south channels' mouths, and 336 after routing
in run 1.
C0's routed return bus had 391. Timing repair of the routed D0 added 2,761
buffers and 3,828 restructured gates (C0: 2,971 and 4,066), most of them in
the contexts' compare logic in the band's centre-east column. The return
bus's layers and the SRAMs' clock skew, which section 12.1.2 kept in hand,
were not needed.

The placed picture is ``runs/layout_d0_placed.png`` and the routed one
``runs/layout_d0_routed.png``.

4 Run 1, Sign-off
=================

The sign-off command failed three checks of run 1::

   FAIL  equiv        5 of 6 items passed, 416 s
           fail registers: 4 of 7282 registers' next states differ from the synthesised netlist: u_top_levels.next_q[399], u_top_levels.next_q[401], u_top_levels.top_q[399], u_top_levels.top_q[401]
   FAIL  rtl          5 of 6 items passed, 2636 s
   FAIL  gatesim      19 of 24 items passed, 2892 s
           fail final/test=full: fails from seed1, seed2, seed3, ones: BENCH FAIL at 40926.956 ns (cycle 49132, run full): tile 2 ended without record offset 13 in_row 18 out_row 18 (x1) ...

The routed netlist lost records, and every other check passed. The
inverter that feeds ``top_q[399]`` took its input from
``u_radix_sort.histogram_b[6][0]`` in the routed netlist, against
``next_q[399]`` in the placed one. The placement stage's repair had put a
buffer on the ``QN`` of ``next_q[399]`` that drove both the path to
``scan_out[4]`` and that inverter. After the clock tree the chains are
stitched again in tree order, and the stage walked back from each
``scan_out`` through buffers to the last flop's ``QN`` and moved the input
of the last cell on the way to the new last flop. That cell was the shared
buffer, so its functional load moved with it. Chain 3 did the same to
``next_q[401]``. A0 and C0 had no such shared buffer on a chain's tail.

The walk now stops below the first net that has other loads, so that only
the chain's own cells move (``flow/cts.tcl``, ``chain_ends``). A0's and
C0's clock-tree stages wrote the same database with the change, so their
later stages did not run again, and their final DEFs stayed those of
release 1.0 (747c7507b950) and of C0's sign-off (ba49da2f54e2). The project's
equivalence check runs on the placed netlist and could not see the fault.

5 Run 2
=======

Run 2 rebuilt D0 from its clock-tree stage with the mended restitch. Its
database was the same through placement, global route ended at +21.0 ps
setup and +15.0 ps hold, and detailed routing with 0 violations. Its final
DEF has SHA-256 starting 01616fc1b46f. ``signoff run --record
signoff/kmb_d0.toml`` ended with::

   SIGNOFF PASS kmb_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst path of each mode, from ``make signoff-paths
SIGNOFF_NAME=kmb_d0``, is given in the following table.

.. table:: Worst paths

   =====  =========  =========  =================================  ==================================================
   Mode   Check      Slack      Startpoint                         Endpoint
   =====  =========  =========  =================================  ==================================================
   func   setup, SS  +37.9 ps   ``g_bank[0].u_bank.u_set0.u_ram``  ``g_ctx[23].u_ctx.select_q[3]$_DFFE_PP_``
   func   hold, FF   +7.9 ps    ``scan_in[6]``                     ``g_ctx[11].u_ctx.cand_row_q[3]$_DFFE_PP_``
   shift  setup, SS  +593.8 ps  ``u_core_reset.u_stage2``          ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +7.9 ps    ``scan_in[6]``                     ``g_ctx[11].u_ctx.cand_row_q[3]$_DFFE_PP_``
   =====  =========  =========  =================================  ==================================================

The worst setup path is cycle 1 of the bank step, from the SRAM of bank 0,
set 0, to ``select_q[3]`` of context 23. The worst hold path is the scan
input of chain 6 to its first flop, which the restitch put in context 11 in
the band at (125.7, 64.8) um, 88 um of Manhattan distance from its pin. It
keeps 7.9 ps at FF, against the flow's hold margin of 15 ps, which it had at
global route. The routed wire from the south pin strip was faster than the
global route's estimate, and the flow's own extraction after routing gave
8.9 ps. No ECO was made, since the slack is positive at sign-off. The main figures of run 2 are given in the following table,
beside C0's (``runs/layout_c0.rst``, run 5). Power, drop and every path
through an SRAM are estimates.

.. table:: Sign-off of D0, run 2

   ================================  ======================  ======================
   Figure                            D0                      C0
   ================================  ======================  ======================
   Die                               184.68 x 123.12 um,     200.88 x 133.92 um,
                                     22,737.8 um2            26,901.8 um2
   Starting utilization              63.19%                  53.28%
   Setup slack, func, SS (833 ps)    +37.9 ps                +35.2 ps
   Setup slack, shift, SS (10 ns)    +593.8 ps               +594.5 ps
   Hold slack, FF, both modes        +7.9 ps                 +14.8 ps
   Clock skew, port skew             16.9 ps, 6.7 ps         18.5 ps, 6.5 ps
   Clock latency, clock slew         239.6 ps, 30.2 ps       229.7 ps, 22.5 ps
   Power, workload at SS             92.7 mW                 93.2 mW
   Static drop at SS                 1.04% (6.53 mV)         0.96% (6.02 mV)
   Bench, 256-voxel tile             6,972 cycles, 1.008     6,972 cycles, 1.008
   Coverage, lines and branches      100%, 99.7%             100%, 99.7%
   Mutants, all and control          96.7%, 95.0%            96.7%, 95.0%
   Router and DRC violations         0, 0 (50 of 247         0, 0 (59 of 294
                                     windows)                windows)
   Synthesized cells                 34,854                  34,946
   Placed cells                      40,243                  41,043
   Wire length                       316,300 um              327,869 um
   Frozen against A0's DEF           pin order kept          outline, pins, pin
                                                             order kept
   ================================  ======================  ======================

The project's checks passed on the routed D0 (``make d0-checks``, run by
``make d0-signoff``): nine chains of 784 to 791 flops on ``clk`` and one of
188 on ``ring_clk``, each shifted through; no unknown control output after
reset on the RTL and the routed netlist; SLVT 13.91%, LVT 18.11%, RVT 67.98%
of 40,243 cells; 786 spare cells (1.95%), farthest cell 22.28 um from a group;
``clk`` insertion skew 17.8 ps at SS; the floorplan at 63.19% starting
utilization, keep-out, pin edges, macro orientation and layers, with all 246
signal pins on A0's edges in A0's order. The floorplan check's failing input
failed as it must. The routed design has 463 hold buffers, 2,840 repair
buffers and 3,127 restructured gates, and its return bus 433 buffers, 329 of
them in the band's two east columns (``build/d0/layout/6_final_regions.txt``).

``make path-stages`` broke the worst path of each class into stages on run
2 with sign-off's SS parasitics (``LAYOUT_DIR=build/d0/layout
SDC_FUNC=constraints/func_d0.sdc
STAGES_SPEF=build/signoff/kmb_d0/parasitics/SS.spef``) and ended with PASS.
Its first try stopped with::

   path stages: FAIL cycle2_arbiter: no capture edge in the timing report of the path from rst_n

In D0 the worst path to the arbiter's registers, and to the sort's, starts
at ``rst_n``, whose bound is a ``set_max_delay`` with no capture edge. The
classes of registers now start at registers, as their names say. The worst
path of each class is given in the following table, and the stages of the
two cycles in the specification, section 12.1.2.

.. table:: Worst path of each class of D0 at SS, 833 ps (ps)

   ========================  ======  ======================================================
   Class                     Slack   Path
   ========================  ======  ======================================================
   Cycle 1, read data        +37.9   SRAM of bank 0, set 0, to ``g_ctx[23]`` ``select_q[3]``
   Cycle 1, return address   +72.0   ``g_ctx[19]`` ``select_q[7]`` to ``step_q[2]``
   Cycle 2, context request  +45.0   ``g_ctx[2]`` ``index_q[5]`` to bank 0, set 2,
                                     ``addr_in[6]``
   Cycle 2, word on the bus  +52.0   bank 3 ``ret_valid_q`` to bank 3, set 1, ``addr_in[0]``
   Cycle 2, arbiter state    +56.2   bank 2 ``ret_addr_q[7]`` to ``after_last_q[19]``
   Top levels                +38.6   ``u_probe_gen.dx_q[0]`` to ``s1_cand_row_q[1]``
   Radix sort                +63.7   ``pass_q[0]`` to ``scan_sum_q[11]``
   Radix sort to the SRAMs   +123.7  ``search_set_q[1]`` to bank 2, set 0, ``addr_in[1]``
   Voxel input               +64.9   ``s_vox_tvalid`` to ``u_vox_in.ready_q``
   ``m_map_tready``          +50.1   ``m_map_tready`` to ``u_map_writer.fill[4]``
   Map outputs               +119.6  ``out_record_q[18]`` to ``m_map_tdata[18]``
   ========================  ======  ======================================================

D0 met 22,866 um2 at 833 ps with the first floorplan, so the second and third
floorplans that the plan allowed for were not needed. No RTL change was
made.

6 Not Checked
=============

The DRC deck ran on 50 of the die's 247 windows. LVS traces metal to the
pins with the SRAMs as black boxes. The SRAM's timing, power and drop rest
on its typical-only view. The project's own equivalence check ran on the
placed netlist only, where it cannot see a fault of a later stage, such as
that of run 1. D0's hold margin at FF, 7.9 ps, is the smallest of the four
revisions. The return bus's layer assignment and the SRAM clock skew of the
plan (section 12.1.2) were not tried, since timing met without them.
