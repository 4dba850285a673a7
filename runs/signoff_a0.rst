.. ============================================================================
.. signoff_a0.rst  Full sign-off of the routed A0
.. ============================================================================

=====================================
Run: Full Sign-off of the Routed A0
=====================================

1 Run
=====

``signoff run -j 8 signoff/kmb.toml --record`` ran on the routed A0 of run 3
in ``runs/layout_route_a0.rst`` (``build/layout/6_final.def``, SHA-256
starting e8eb1162a951, and its GDS), the netlist of the RTL frozen at commit
1a2ffdb, both modes and the SS, TT and FF corners. It wrote
``runs/signoff.csv``, the record of its main figures that later runs are held
to. It took 25 minutes of wall time on eight jobs. The die goals of the
outline at RTL freeze were added to the configuration after this run began,
so it judged four goals, not six.

The verdict line was:

::

   SIGNOFF PASS kmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the run are given in the following table. Figures on
paths through the SRAM rest on its typical-only view and are estimates, and
so are power and drop, which take the SRAM's power from its Liberty and the
3 mW of the specification.

.. table:: Sign-off figures

   ================================  ==============================================
   Figure                            Value
   ================================  ==============================================
   Setup slack, func, SS, TT, FF     +42.4, +180.3, +235.6 ps
   Hold slack, func, SS, TT, FF      +38.7, +24.2, +12.5 ps
   Setup slack, shift, SS, FF        +653.1, +802.7 ps
   Hold slack, shift, SS, FF         +38.7, +12.5 ps
   Clock skew, latency, slew         15.5 ps, 236.3 ps, 24.2 ps
   Port skew                         8.7 ps
   Router violations, DRC markers    0, 0 (25,772 in rules that stock blocks break)
   Power at SS, workload             82.6 mW (72.3 mW in the SRAMs)
   Static drop at SS                 0.85% (5.37 mV), limit 2.5%
   Synthesized, placed cells         34,834, 42,965
   Utilization (sign-off)            55.9%, taps counted
   Die                               200.88 x 133.92 um
   Coverage, lines and branches      100.0%, 99.4%
   Mutants, all and control          93.3%, 90.0%
   Tile time, cycles a probe         6,974 cycles, 1.007
   ================================  ==============================================

3 What Was Not Judged
=====================

The run left these out, as its notes say. DRC ran on 59 of the die's 294
windows. LVS traced metal and vias to the cell pins and extracted no device,
and took the SRAMs as black boxes. The crossing check verified structure only
and took the ``ring_id`` and ``rst_n`` entries on their reasons. Equivalence
and the RTL comparison held ``scan_en`` at 0 and did not compare the scan
outputs. Shift mode was not searched for crossings. The shift simulation
through every chain, the reset X check and the other project checks are run
by ``make final-checks``, outside this command.

4 The Project's Own Checks
==========================

The project's checks (``make final-checks``, with the routed DEF, netlist,
database and SPEF of the same run) gave the results in the following table.
Each of them was also seen to fail on its bad input in the same session.

.. table:: Own checks on the routed A0

   ==================  ======  ================================================
   Check               Result  Figures
   ==================  ======  ================================================
   floorplan           pass    utilization 53.15%, die 200.880 x 133.920 um
                               (3:2), keep-out empty, 246 pins on their edges,
                               12 SRAMs in R0/MY pairs, no signal above M7
   chains              pass    7,317 scan flops on 10 chains (785 to 793 on
                               clk, 188 on ring_clk), 76 spare flops included
   shift               pass    every chain shifted, 7,317 flops in all
   reset X             pass    no unknown control output in 660 samples, RTL
                               and synthesized netlist, ``m_map_tready`` low
   Vt                  pass    SLVT 5.19%, LVT 16.82%, RVT 77.99% of 42,965
   spares              pass    37 groups, 1,038 cells (2.42%), farthest cell
                               20.58 um from a group
   clocks              pass    clk skew 16.6 ps (SS), port registers within
                               4.6 ps of the mean, SRAMs 3.6 to 12.4 ps after it
   hooks               pass    the five release-B1 hooks and 8 revision ties
   ==================  ======  ================================================

5 Rebuild From a Clean Checkout
===============================

``make signoff THREADS=8`` then ran in a fresh clone with an empty build
folder. It synthesized the same netlist, rebuilt a final DEF identical to the
one above (SHA-256 starting e8eb1162a951), and ran the sign-off command and the
project's checks on it, in 31 minutes of wall time. The verdict line was:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This run judged all eight goals, the die goals of the outline at RTL freeze
included, and its figures agreed with ``runs/signoff.csv`` (record, 18 of 18
items). Every project check passed, and each failing-input target failed as
it must.

6 A0 After the Closure Review
=============================

The A0 closure review changed the ring node (commits 1825475 and 5a77037) and
the clock tree stage, which now stitches the chains again in clock tree order
(commit 3e4f708, ``runs/hold_buffers_a0.rst``). ``make final THREADS=8`` at
commit 71713b2 rebuilt A0 from synthesis (``build/layout/6_final.def``,
SHA-256 starting 747c7507b950), and a second ``make final`` after the later
flow commits rebuilt the identical DEF. ``signoff run -j 8 --record
signoff/kmb.toml`` then ran on it with the bench of commit 00c5553 and wrote
``runs/signoff.csv`` again. The verdict line was:

::

   SIGNOFF PASS kmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures before and after the review are given in the following
table. Figures on paths through the SRAM, power and drop rest on its
typical-only view and are estimates.

.. table:: A0 before and after the closure review

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   Setup slack, func SS              +42.4 ps        +34.8 ps
   Setup slack, func FF              +235.6 ps       +252.9 ps
   Setup slack, shift SS             +653.1 ps       +676.6 ps
   Hold slack, SS (both modes)       +38.7 ps        +35.9 ps
   Hold slack, FF (both modes)       +12.5 ps        +14.1 ps
   Synthesized cells                 34,834          34,818
   Placed cells                      42,965          39,532
   Hold buffers                      3,418           316
   Cell area                         6,085.9 um2     5,877.7 um2
   Wire length                       322,750 um      311,740 um
   Utilization, taps counted         55.9%           55.1%
   Power, workload at SS             82.6 mW         82.2 mW
   Static drop at SS                 0.85%           0.85% (5.37 mV)
   Clock skew, port skew             15.5, 8.7 ps    19.6, 6.7 ps
   Coverage, lines and branches      100%, 99.4%     100%, 99.7%
   Mutants, all and control          93.3%, 90.0%    96.7%, 95.0%
   Router and DRC violations         0, 0            0, 0
   ================================  ==============  ==============

Global route ended with no overflow. The DRC deck ran on 59 of the die's 294
windows, and 25,991 markers lie in the 15 rules that stock blocks break too.
Mutants 6 and 107 survive (``runs/bench_a0.rst``, section 4). The placed cells
of this database by unit and layout class, from ``python3
flow/cells_by_class.py build/layout/6_final.def``, are given in the following
table. The specification derives the block's size from it (section 2.1).

.. table:: Placed instances by class

   ===================================  =========
   Class                                Instances
   ===================================  =========
   Units of the RTL                     33,987
   Repair buffers                       3,139
   Spare cells and their ties           1,075
   Clock tree and SRAM clock buffers    819
   Hold buffers                         316
   Port buffers                         196
   Placed cells                         39,532
   Taps                                 3,929
   SRAMs                                12
   ===================================  =========

``make final-checks`` on the same database passed every project check: the
floorplan check, ten chains (785 to 793 flops on ``clk``, 188 on
``ring_clk``, 76 spare flops on them) and the shift through each, the reset X
check on RTL and netlist, SLVT 7.92% of cells, 37 spare groups of 1,038 cells
(2.62%, farthest cell 20.54 um from a group), ``clk`` skew 21.0 ps at SS with
port registers within 6.0 ps of the mean, and the B1 hooks with the overflow
flag's tie. Each failing-input target failed as it must.

7 Worst Paths
=============

``python3 flow/signoff_paths.py build/signoff/kmb`` wrote the excerpt below
from the timing reports of the sign-off run of section 6, whose output folder
is ``build/signoff/kmb``. That run judged the DEF of release 1.0, as the
checksum that its report.json records shows. Each path is the one of smallest
slack in its report, setup at SS and hold at FF, and the script checked that
slack against the run's figure in report.json. The clock network and the
middle of each long path are left out where marked. The hold path ends at an
SRAM data pin, so its slack rests on the SRAM's typical-only view and is an
estimate.

Sign-off run ``build/signoff/kmb`` of ``kmb`` judged
``build/layout/6_final.def`` (SHA-256
747c7507b950846ed031507dc201d6f7ea54eef24814bff6f01b20a5d1f78b91), with the
verdict PASS (28 passed, 6 not applicable).

The worst path of each mode is given in the following table, with the slack
of its report.

.. table:: Worst paths

   =====  =========  =========  =============================================  ==================================================
   Mode   Check      Slack      Startpoint                                     Endpoint
   =====  =========  =========  =============================================  ==================================================
   func   setup, SS  +34.8 ps   ``u_radix_sort.pending_valid_q[0]$_DFFE_PP_``  ``u_radix_sort.mend_onehot_q[30]$_DFFE_PP_``
   func   hold, FF   +14.1 ps   ``u_radix_sort.write_data_q[2]$_DFFE_PP_``     ``g_bank[0].u_bank.u_set2.u_ram``
   shift  setup, SS  +676.6 ps  ``u_core_reset.u_stage2``                      ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +14.1 ps   ``u_radix_sort.write_data_q[2]$_DFFE_PP_``     ``g_bank[0].u_bank.u_set2.u_ram``
   =====  =========  =========  =============================================  ==================================================

The worst setup path of ``func`` at SS runs from ``clk`` to ``clk``. Its slack
is the smallest of the 15 paths in the report and agrees with
``setup_slack_func_SS_ns`` of report.json (0.034831 ns)::

   Startpoint: u_radix_sort.pending_valid_q[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_radix_sort.mend_onehot_q[30]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0306    0.0005    0.2544 ^ u_radix_sort.pending_valid_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        8    4.1636    0.0783    0.1150    0.3694 ^ u_radix_sort.pending_valid_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    1.5619    0.0369    0.0797    0.4491 ^ u_radix_sort._10743_/Y (AND5x1_ASAP7_75t_R)
                                                    ... 13 more stages ...
        1    0.5647    0.0224    0.0468    1.0612 ^ u_radix_sort._10858_/Y (AND4x1_ASAP7_75t_R)
        1    0.5428    0.0167    0.0257    1.0869 ^ u_radix_sort._10859_/Y (AO21x1_ASAP7_75t_R)
                       0.0167    0.0000    1.0870 ^ u_radix_sort.mend_onehot_q[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.0870   data arrival time
                                 0.9370    0.9370   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0256    0.0006    1.1548 ^ u_radix_sort.mend_onehot_q[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.1248   clock uncertainty
                                 0.0296    1.1544   clock reconvergence pessimism
                                -0.0326    1.1218   library setup time
                                           1.1218   data required time
                                           0.0348   slack (MET)

The worst hold path of ``func`` at FF runs from ``clk`` to ``clk``. Its slack
is the smallest of the 10 paths in the report and agrees with
``hold_slack_func_FF_ns`` of report.json (0.014117 ns)::

   Startpoint: u_radix_sort.write_data_q[2]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[0].u_bank.u_set2.u_ram
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0146    0.0006    0.1282 ^ u_radix_sort.write_data_q[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    6.3634    0.0468    0.0539    0.1821 ^ u_radix_sort.write_data_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        8   51.1437    0.0419    0.0157    0.1978 v rebuffer641/Y (INVx11_ASAP7_75t_R)
                       0.0575    0.0200    0.2178 v g_bank[0].u_bank.u_set2.u_ram/wd_in[2] (fakeram_256x64)
                                           0.2178   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0163    0.0025    0.1594 ^ g_bank[0].u_bank.u_set2.u_ram/clk (fakeram_256x64)
                                 0.0080    0.1674   clock uncertainty
                                -0.0137    0.1537   clock reconvergence pessimism
                                 0.0500    0.2037   library hold time
                                           0.2037   data required time
                                           0.0141   slack (MET)

The worst setup path of ``shift`` at SS runs from ``clk`` to ``ring_clk``. Its
slack is the smallest of the 15 paths in the report and agrees with
``setup_slack_shift_SS_ns`` of report.json (0.676564 ns)::

   Startpoint: u_core_reset.u_stage2
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0301    0.0000    0.0000 ^ u_core_reset.u_stage2/CLK (DFFASRHQNx1_ASAP7_75t_R)
        2    1.3218    0.0393    0.0958    0.0958 ^ u_core_reset.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
        1    3.5165    0.0301    0.0406    0.1364 ^ _3693_/Y (OA222x2_ASAP7_75t_SL)
                                                    ... 2 more stages ...
        4   20.7903    0.0236    0.0212    0.1985 v rebuffer2662/Y (BUFx12f_ASAP7_75t_SL)
       24   27.7517    0.0391    0.0283    0.2268 ^ g_ctx[22].u_ctx._0991_/Y (INVx11_ASAP7_75t_SL)
                       0.0428    0.0067    0.2334 ^ u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                           0.2334   data arrival time
                                 0.9370    0.9370   max_delay
                                -0.0270    0.9100   library setup time
                                           0.9100   data required time
                                           0.6766   slack (MET)

The worst hold path of ``shift`` at FF runs from ``clk`` to ``clk``. Its slack
is the smallest of the 10 paths in the report and agrees with
``hold_slack_shift_FF_ns`` of report.json (0.014117 ns)::

   Startpoint: u_radix_sort.write_data_q[2]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[0].u_bank.u_set2.u_ram
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0146    0.0006    0.1282 ^ u_radix_sort.write_data_q[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    6.3634    0.0468    0.0539    0.1821 ^ u_radix_sort.write_data_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        8   51.1437    0.0419    0.0157    0.1978 v rebuffer641/Y (INVx11_ASAP7_75t_R)
                       0.0575    0.0200    0.2178 v g_bank[0].u_bank.u_set2.u_ram/wd_in[2] (fakeram_256x64)
                                           0.2178   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                                    ... 8 lines of the clock network ...
                       0.0163    0.0025    0.1594 ^ g_bank[0].u_bank.u_set2.u_ram/clk (fakeram_256x64)
                                 0.0080    0.1674   clock uncertainty
                                -0.0137    0.1537   clock reconvergence pessimism
                                 0.0500    0.2037   library hold time
                                           0.2037   data required time
                                           0.0141   slack (MET)
