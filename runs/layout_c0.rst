.. ============================================================================
.. layout_c0.rst  Layout runs of revision C0 at 833 ps
.. ============================================================================

=====================================
Run: Revision C0, Layout at 833 ps
=====================================

1 Runs
======

Revision C0 is B1's function at 1.2 GHz (833 ps) in A0's die, with A0's pins.
Its sources are B1's (``make b1-sources``) with ``c0/rtl.patch`` on top, its
constraints ``constraints/func_c0.sdc`` and ``shift_c0.sdc``, its layout
settings ``flow/settings_c0.tcl`` over A0's, and its build folder
``build/c0``. Each run below is ``make c0-final THREADS=8`` unless another
count is named, followed by ``signoff run --record signoff/kmb_c0.toml`` where
a sign-off is named. The runs are given in the following table, with setup
at SS and hold at FF in ps.

.. table:: C0 runs

   ======  =========================================  ==============  ============  ============  ==============================
   Run     Change                                     Placed WNS      Final setup   Final hold    Outcome
   ======  =========================================  ==============  ============  ============  ==============================
   0       First layout; took A0's netlist            -70.8           +22.7 (grt)   n/a           Mistaken input, see 2
   1       C0's netlist, B1's sources as they are     n/a             n/a           n/a           Placement stopped, see 3
   2       Unloaded overflow tie removed              -47.2           +23.1         +14.4         Sign-off FAIL: frozen pins
   3       A0's pins copied                           -20.1           +26.5         +15.2         Sign-off FAIL: port buffer
   4       Buffers of ring_rst_n and ring_id held     -20.1           +30.9         +15.1         SIGNOFF PASS
   5       Revision ties read ``8'hC0``               -27.9           +31.6         +15.0         Record FAIL, then PASS, see 9
   ======  =========================================  ==============  ============  ============  ==============================

Placed WNS is the flow's worst setup slack after placement, before timing
repair and with ideal clocks. Final figures are the flow's own extraction at
the final stage. Figures on paths through the SRAM rest on its typical-only
view and are estimates.

2 Run 0, A Mistaken Netlist
===========================

The C0 layout stages first ran with C0's synthesis folder as ``SYNTH_DIR``.
The layout's make then saw A0's RTL as the synthesis input of that folder and
synthesized A0's RTL there, so runs 0 placed and routed A0's netlist under
C0's constraints. Its figures only showed that A0's netlist, made for 937 ps,
comes within the flow's repair at 833 ps (global route +22.7 ps). The C0
stages now run with A0's ``SYNTH_DIR`` and take C0's netlist by ``NETLIST``
alone (``flow/c0.mk``).

3 Run 1, the Overflow Flag's Tie
================================

With C0's own netlist the placement stage stopped::

   [ERROR ODB-0362] Attempt to destroy dont_touch instance u_ring_node.u_overflow_flag_tie

B1's RTL keeps the A0 tie that fed the snapshot's overflow bit, unloaded,
because B1 changes metal only. The placement stage removes ties that load
nothing, and the tie is held. C0 is a new tapeout, so ``c0/rtl.patch``
removes the tie and its net. Nothing reads them, and the locked bench with
B1's revision passes on C0's RTL (``make function-c0``: bench 16 of 16, 6,972
cycles a tile, 1.008 cycles a probe). C0 holds only the eight revision ties
for a later metal-only respin (``held_tie_patterns`` in its settings).

4 Run 2, Paths by Class and Pins
================================

The worst setup path of each class after placement, before repair, is given
in the following table.

.. table:: Run 2, placed, SS, ideal clocks

   ============================  ========  ===========================================================================
   Class                         Slack     Path
   ============================  ========  ===========================================================================
   Bank step, cycle 1            -47.2     ``g_bank[0].u_bank.u_set0.u_ram/rd_out[36]`` to ``g_ctx[19].u_ctx.index_q[0]``
   Bank step, cycle 2            -19.9     ``g_ctx[0].u_ctx.index_q[8]`` to ``g_bank[0].u_bank.u_set0.u_ram/addr_in[6]``
   Radix sort                    +27.1     ``u_radix_sort.search_set_q[1]`` to an SRAM ``ce_in``
   Input ports                   -9.5      ``rst_n`` to ``u_radix_sort.word_q[10]``
   Output ports                  +10.4     a spare flop to ``scan_out[0]``
   ============================  ========  ===========================================================================

Cycle 1 of the bank step set the worst slack. Its path is the SRAM's read
(240 ps with the 10% derate), the role multiplexer of the bank slice and the
return bus to the context (about 150 ps in four stages), the context's word
select (65 ps) and the key compare with the next index (about 310 ps). Every
cell on it after the SRAM was SLVT already. The timing repair of the clock
tree and global route stages (sizing, threshold swaps and buffering) met
every class: +5.3 ps after the tree, +21.2 ps at global route and +23.1 ps
at the final stage, with no path class left failing. No class needed a
change of the microarchitecture, so C0 carries no RTL change beyond the tie.

Sign-off passed 28 checks, setup +36.6 ps (func, SS) and hold +13.8 ps (FF),
and failed ``frozen``::

   fail pins: 218 changes: m_map_tdata[0] (was M4 200.796 86.592 200.88 86.616, is M4 200.796 60.384 200.88 60.408), ...
   fail pin_order: 204 changes: ...

The floorplan places pins by query on their edges, and the pin placer moves
them along each edge towards the cells that they connect to, so C0's netlist
gave other places than A0's. C0's floorplan now copies every signal pin of
A0's floorplan DEF, layer, shape and place, and fails on a port without a pin
there (``copy_pins`` in ``flow/floorplan.tcl``). The floorplan check holds
C0 to A0's die and pins (``reference-outline``), and fails on a C0 DEF with
two pins swapped (``make c0-floorplan-check-fails``).

5 Run 3, A0's Pins
==================

With A0's pins the placed slacks were -3.8 ps for cycle 1 of the bank step,
+20.4 ps for cycle 2, +37.1 ps for the radix sort and -20.1 ps for the core
reset's bound (``rst_n`` to ``u_map_writer.held_record_q[16]``, 500 ps at
833). The final stage read +26.5 ps setup and +15.2 ps hold. Sign-off passed
28 checks, with setup +33.6 ps, hold +14.8 ps, skew 22.1 ps, port skew 5.2
ps and a static drop of 0.97% (6.12 mV), and failed ``electrical``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Setup repair takes out buffers that do not pay, and the buffer of
``ring_rst_n``, whose paths are bounded by 5.5 ns, was one of 1,164 taken
out at the clock tree stage. A0 kept its. C0's settings now name the ring's
reset and strap ports (``held_port_buffers``), and the clock tree stage holds
their buffers (``flow/cts.tcl``). A trial at six threads in a folder of its
own held the five buffers and reached +30.9 ps setup and +15.1 ps hold at
the final stage.

6 Run 4, Signed Off
===================

Run 4 held the five buffers and gave the figures of the trial: +30.9 ps setup
and +15.1 ps hold at the final stage, 0 router violations. Its final DEF has
SHA-256 starting c855b8f3d7ee, from the C0 netlist starting c2932c09f961.
``signoff run --record signoff/kmb_c0.toml`` ended with::

   SIGNOFF PASS kmb_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of the run are given in the following table. Power, drop and
every path through an SRAM rest on the SRAM's typical-only view and are
estimates.

.. table:: Sign-off of run 4

   ================================  ====================================
   Figure                            Value
   ================================  ====================================
   Setup slack, func, SS (833 ps)    +33.3 ps
   Setup slack, shift, SS (10 ns)    +573.4 ps
   Hold slack, FF, both modes        +15.0 ps
   Clock skew, port skew             20.4 ps, 5.9 ps
   Clock latency, clock slew         250.3 ps, 27.0 ps
   Power, workload at SS             92.7 mW (81.1 mW SRAMs)
   Static drop at SS                 0.96% (6.02 mV)
   Bench, 256-voxel tile             6,972 cycles, 1.008 a probe
   Coverage, lines and branches      100%, 99.7%
   Mutants, all and control          96.7%, 95.0%
   Router and DRC violations         0, 0
   Frozen against A0's DEF           outline, pins and pin order kept
   Synthesized cells                 34,728
   ================================  ====================================

The project's checks ran on the same database (``make c0-checks``) and
passed: nine chains of 786 to 793 flops on ``clk`` and one of 188 on
``ring_clk``, 7,318 scan flops with the 76 spares, all shifted through; no unknown control
output after reset on the RTL and the routed netlist; SLVT 8.53%, LVT
18.79%, RVT 72.69% of 40,960 cells; 37 spare groups of 1,038 cells (2.53%),
farthest cell 20.56 um from a group; ``clk`` skew 19.3 ps at SS with the
port registers within 5.2 ps of the mean; the floorplan at 53.24% starting
utilization in A0's die with all 246 signal pins at A0's places. Each
failing-input target failed as it must. The placed cells by class, from
``flow/cells_by_class.py``, are 40,960 against A0's 39,532, with 508 hold
buffers (A0 316) and 7,037 repair buffers (A0 3,139). The hand-off views of
C0 were built and read back (``make c0-views``: 248 of 248 pins reachable, a
trial parent routed 246 nets with 0 violations), and the views' seven bad
inputs failed as they must (``make c0-views-check-fails``).

7 Paths of C0 by Class
======================

``make path-stages`` ran on run 4 with sign-off's SS parasitics
(``LAYOUT_DIR=build/c0/layout SDC_FUNC=constraints/func_c0.sdc
STAGES_SPEF=build/signoff/kmb_c0/parasitics/SS.spef``) and ended with PASS.
The worst path of each class is given in the following table beside A0's
(``runs/budget_a0.rst``) at 833 ps with A0's delays.

.. table:: Worst path of each class at SS, 833 ps (ps)

   ========================  ============  ======  ======================================================
   Class                     A0's delays   C0      C0 path
   ========================  ============  ======  ======================================================
   Cycle 1, read data        -42.3         +33.3   SRAM of bank 3, set 1, to ``g_ctx[10]`` ``select_q[6]``
   Cycle 1, return address   -40.1         +61.0   ``g_ctx[4]`` ``busy_q`` to ``g_ctx[17]`` ``cand_row_q[4]``
   Cycle 2, context request  -38.5         +43.9   ``g_ctx[4]`` ``index_q[8]`` to bank 3, set 0, ``addr_in[7]``
   Cycle 2, word on the bus  -53.6         +41.3   bank 1 ``ret_addr_q[6]`` to bank 1, set 0, ``addr_in[2]``
   Cycle 2, arbiter state    -61.5         +43.6   ``g_ctx[20]`` ``index_q[9]`` to bank 3 ``after_last_q[18]``
   Top levels                -18.5         +51.6   ``s1_lo_q[0]`` to ``s2_cand_row_q[7]``
   Radix sort                -69.2         +48.8   ``entry_count_q[1]`` to ``read_address_q[0]``
   Voxel input               +15.9         +80.8   ``s_vox_tlast`` to ``u_vox_in.ready_q``
   ``m_map_tready``          -8.2          +43.7   ``m_map_tready`` to ``u_map_writer.fill[3]``
   Map outputs               +85.3         +102.4  ``out_record_q[16]`` to ``m_map_tdata[16]``
   ========================  ============  ======  ======================================================

Cycle 1 of the bank step sets C0's worst slack, as in the budget of the
specification (section 12.1.1), but cycle 2 kept more than the 7 ps that the
budget left it, and no class needed the reserve. The worst path's stages are
the SRAM read (239.8 ps), the slice's read multiplexer and return bus with
one repair buffer (122.6 ps in all with their wires), and the context's half
select, compare and next select (341.3 ps in ten cells, seven of them SLVT),
with 52.6 ps of launch latency over capture, of which the pessimism removal
takes back 13.9 ps. The timing repair moved C0's cells to LVT and SLVT where
the paths needed it and left the rest RVT.

8 Worst Paths of the Sign-off
=============================

``flow/signoff_paths.py`` wrote the excerpt below from the reports of run 4's
sign-off (``make signoff-paths SIGNOFF_NAME=kmb_c0``).


Sign-off run ``build/signoff/kmb_c0`` of ``kmb_c0`` judged
``build/c0/layout/6_final.def`` (SHA-256
c855b8f3d7eecf49a29a3c8206885e34016d43cd191f5ce936b80a453ab3e0a4), with the
verdict PASS (29 passed, 5 not applicable).

The worst path of each mode is given in the following table, with the slack
of its report.

.. table:: Worst paths

   =====  =========  =========  ===========================================  =======================================================
   Mode   Check      Slack      Startpoint                                   Endpoint
   =====  =========  =========  ===========================================  =======================================================
   func   setup, SS  +33.3 ps   ``g_bank[3].u_bank.u_set1.u_ram``            ``g_ctx[10].u_ctx.select_q[6]$_SDFFE_PP0P_``
   func   hold, FF   +15.0 ps   ``g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_``  ``g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_``
   shift  setup, SS  +573.4 ps  ``u_ring_node.ring_half_reset_q$_DFF_P_``    ``u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +15.0 ps   ``g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_``  ``g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_``
   =====  =========  =========  ===========================================  =======================================================

The worst setup path of ``func`` at SS runs from ``clk`` to ``clk``. Its slack
is the smallest of the 15 paths in the report and agrees with
``setup_slack_func_SS_ns`` of report.json (0.03327 ns)::

   Startpoint: g_bank[3].u_bank.u_set1.u_ram
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_ctx[10].u_ctx.select_q[6]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0280    0.0029    0.2831 ^ g_bank[3].u_bank.u_set1.u_ram/clk (fakeram_256x64)
        2    1.6257    0.0075    0.2398    0.5229 v g_bank[3].u_bank.u_set1.u_ram/rd_out[33] (fakeram_256x64)
        1    7.6894    0.0457    0.0543    0.5771 v _4126_/Y (AO222x2_ASAP7_75t_SL)
                                                    ... 9 more stages ...
        5    3.0555    0.0414    0.0269    0.9269 ^ g_ctx[10].u_ctx._0970_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.5413    0.0237    0.0562    0.9830 ^ g_ctx[10].u_ctx._0983_/Y (AO332x1_ASAP7_75t_R)
                       0.0237    0.0000    0.9831 ^ g_ctx[10].u_ctx.select_q[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                           0.9831   data arrival time
                                 0.8330    0.8330   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0325    0.0005    1.0635 ^ g_ctx[10].u_ctx.select_q[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.0335   clock uncertainty
                                 0.0139    1.0474   clock reconvergence pessimism
                                -0.0310    1.0163   library setup time
                                           1.0163   data required time
                                           0.0333   slack (MET)

The worst hold path of ``func`` at FF runs from ``clk`` to ``clk``. Its slack
is the smallest of the 10 paths in the report and agrees with
``hold_slack_func_FF_ns`` of report.json (0.015028 ns)::

   Startpoint: g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0145    0.0006    0.1433 ^ g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4502    0.0151    0.0300    0.1733 v g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0151    0.0001    0.1734 v g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1734   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0164    0.0008    0.1662 ^ g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1742   clock uncertainty
                                -0.0228    0.1515   clock reconvergence pessimism
                                 0.0069    0.1584   library hold time
                                           0.1584   data required time
                                           0.0150   slack (MET)

The worst setup path of ``shift`` at SS runs from ``ring_clk`` to ``clk``. Its
slack is the smallest of the 15 paths in the report and agrees with
``setup_slack_shift_SS_ns`` of report.json (0.573413 ns)::

   Startpoint: u_ring_node.ring_half_reset_q$_DFF_P_
               (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0249    0.0000    0.0000 ^ u_ring_node.ring_half_reset_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       14    7.8251    0.1060    0.1364    0.1364 v u_ring_node.ring_half_reset_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        5    4.6619    0.0931    0.0752    0.2116 ^ u_ring_node._0812_/Y (INVx1_ASAP7_75t_R)
                       0.0931    0.0002    0.2118 ^ u_ring_node.u_ring_half_reset_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.2118   data arrival time
                                 0.8330    0.8330   max_delay
                                -0.0478    0.7852   library setup time
                                           0.7852   data required time
                                           0.5734   slack (MET)

The worst hold path of ``shift`` at FF runs from ``clk`` to ``clk``. Its slack
is the smallest of the 10 paths in the report and agrees with
``hold_slack_shift_FF_ns`` of report.json (0.015028 ns)::

   Startpoint: g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0145    0.0006    0.1433 ^ g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4502    0.0151    0.0300    0.1733 v g_ctx[4].u_ctx.select_q[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0151    0.0001    0.1734 v g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1734   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 9 lines of the clock network ...
                       0.0164    0.0008    0.1662 ^ g_ctx[4].u_ctx.step_q[6]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1742   clock uncertainty
                                -0.0228    0.1515   clock reconvergence pessimism
                                 0.0069    0.1584   library hold time
                                           0.1584   data required time
                                           0.0150   slack (MET)

9 Run 5, Revision 8'hC0
=======================

``c0/rtl.patch`` now also sets C0's revision ties to ``8'hC0``, and
``c0/tb.patch`` sets the revision that the bench expects in the ``ID``
register, and nothing else. C0 was synthesized and laid out again with
A0's pins (``make c0-final THREADS=8``), and its final DEF has SHA-256
starting ba49da2f54e2. The first sign-off run, with the record of run 4,
failed on one figure alone::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 8188, recorded as 8182 (within 0.02)

A run with ``--record`` on the same DEF then ended with::

   SIGNOFF PASS kmb_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures are given in the following table beside run 4's. Power,
drop and every path through an SRAM are estimates.

.. table:: Sign-off of run 5

   ================================  ====================  ====================
   Figure                            Run 4 (``8'hB1``)     Run 5 (``8'hC0``)
   ================================  ====================  ====================
   Setup slack, func, SS (833 ps)    +33.3 ps              +35.2 ps
   Setup slack, shift, SS (10 ns)    +573.4 ps             +594.5 ps
   Hold slack, FF, both modes        +15.0 ps              +14.8 ps
   Clock skew, port skew             20.4 ps, 5.9 ps       18.5 ps, 6.5 ps
   Power, workload at SS             92.7 mW               93.2 mW
   Static drop at SS                 0.96% (6.02 mV)       0.96% (6.02 mV)
   Bench, 256-voxel tile             6,972 cycles, 1.008   6,972 cycles, 1.008
   Coverage, lines and branches      100%, 99.7%           100%, 99.7%
   Mutants, all and control          96.7%, 95.0%          96.7%, 95.0%
   Router and DRC violations         0, 0                  0, 0
   Synthesized cells                 34,728                34,946
   Placed cells                      40,960                41,043
   SLVT, LVT share                   8.53%, 18.79%         11.96%, 19.16%
   Spare cells, farthest cell        2.53%, 20.56 um       2.53%, 21.70 um
   ================================  ====================  ====================

The worst ``func`` setup path is now a port path, ``m_map_tready`` to
``u_map_writer.fill[4]``, and the worst hold path runs between two flops of
context 12. The bench's ``ring`` and ``directed`` tests read ``8'hC0`` from
``ID``. The project's checks passed on the new database (``make
c0-checks``): ten chains, 7,318 scan flops with the 76 spares, the shift, the
reset check on the RTL and the netlist, Vt, spares, clocks and the floorplan
with all 246 signal pins at A0's places, and the floorplan check's failing
input failed as it must.

10 Not Checked
===============

The DRC deck ran on 59 of the die's 294 windows, as in every sign-off of
this block, and LVS traces metal to the pins with the SRAMs as black boxes.
The SRAM has only a typical view. Runs 0 to 3 were not carried to a full
set of project checks. The shift mode's worst setup path is a crossing of
the ring's reset synchronizer, bounded by ``set_max_delay``.
