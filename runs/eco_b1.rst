.. ============================================================================
.. eco_b1.rst  Release B1 as a metal-only ECO of the routed A0
.. ============================================================================

================================================
Run: Release B1, Metal-only ECO of the Routed A0
================================================

1 Run
=====

``make b1-eco`` applied the two patches in ``eco/`` to a copy of the sources,
synthesized the patched RTL as the reference netlist, and ran
``flow/eco_b1.tcl`` on A0's routed database. The inputs are given in the
following table. The stage checked the records of both inputs before it read
the database, rewired spare cells, destroyed the wires of every net whose pins
changed, routed those nets again and wrote B1's database, DEF, netlist, GDS,
parasitics, spare table and record to ``build/b1/layout``. It took 18 s.

.. table:: Inputs

   ==================================  ================  ===================================
   File                                SHA-256 (start)   Role
   ==================================  ================  ===================================
   build/layout/6_final.odb            7ba36d8547d8      A0's routed database, read only
   build/layout/6_final.gds            abd610ba34c6      A0's GDS, the XOR's reference
   build/synth/kmb.v                   3449ada18a7f      A0's netlist, in A0's record
   eco/b1_rtl.patch                    259dca97899f      RTL changes of B1
   build/b1/synth/kmb.v                d707803eff83      B1 reference netlist
   ==================================  ================  ===================================

2 Spare Cells
=============

The stage finds every change site by name and takes for each gate the
nearest free spare of its kind. The cells in the following table were used,
eight of the 30 allowed. The distance is from the spare to the point that it
serves: the mean of the cells that it joins, the snapshot register for the
flag's flop, the flop for its two gates, and points along the route for the
buffers. A0's flops give only QN, so the hit test is the OR of the two flags'
complements, and the snapshot reads the flag through an inverter.

.. table:: Spare cells used

   ====================  =====  ======  =============================  ==========================================  ========
   Spare                 Group  Master  Change                         Nets                                        Distance
   ====================  =====  ======  =============================  ==========================================  ========
   spare_g33_or2x2_0     g33    OR2x2   hit test                       A=_0650_ B=u_retire._0003_ Y=eco_hit_n      2.1 um
   spare_g16_flop_0      g16    SDFHx1  overflow flag                  D=eco_flag_next QN=spare_g16_flop_0_qn      5.8 um
   spare_g16_oai21xp5_0  g16    OAI21   flag, set and hold             A1=status_clear A2=spare_g16_flop_0_qn      0.5 um
                                                                       B=eco_event_n_2 Y=eco_flag_hold
   spare_g16_and2x2_0    g16    AND2x2  flag, core reset               A=eco_flag_hold B=net2723 Y=eco_flag_next   0.6 um
   spare_g7_bufx2_1      g7     BUFx2   overflow event, span 1 of 3    A=u_vox_in._0181_ Y=eco_event_n_0           9.7 um
   spare_g31_bufx2_0     g31    BUFx2   overflow event, span 2 of 3    A=eco_event_n_0 Y=eco_event_n_1             7.2 um
   spare_g2_bufx2_1      g2     BUFx2   overflow event, span 3 of 3    A=eco_event_n_1 Y=eco_event_n_2             13.1 um
   spare_g16_invx1_1     g16    INVx1   flag to the snapshot           A=spare_g16_flop_0_qn Y=eco_flag            2.9 um
   ====================  =====  ======  =============================  ==========================================  ========

The nets of the table are these. ``_0650_`` and ``u_retire._0003_`` are the
QN nets of ``u_retire.lb_equal_q`` and ``u_retire.lb_valid_q``. Of the equal
flag's three loads only ``remap4355/A`` reaches the record logic, and it moved
to ``eco_hit_n``. The register's own hold mux (``u_retire._0778_``) and its
scan neighbour keep the plain flag, as the RTL does. ``u_vox_in._0181_`` is
the QN of ``u_vox_in.overflow_q``, the complement of ``overflow_event``.
``net2723`` is the net of the core reset tree, low in reset, nearest to the
AND2 (14.6 um), of the 41 nets below the test bypass. The two loads of the
overflow tie (``u_ring_node._1359_/A1`` and ``u_ring_node._1358_/B1``) moved
to ``eco_flag``, and the loads of revision ties 0 and 4 to the net of the high
tie 5.

The spare-gate check (``make b1-gates``) read the table:

::

   PASS spare_gates_used      8 spare cells, gates and flops (at most 29)

3 Routing
=========

The stage routed 22 nets again: the seven new ones, the tie nets of the five
groups used and the ten nets whose pins changed. Sign-off counts 23 rerouted
nets. The stage's lines were:

::

   eco: 22 nets to route again
   eco: detailed route took 3 s
   eco: 0 router violations
   eco: 107186 cells, each with A0's master and place
   eco: 0 slew and 0 capacitance violations

The router met three violations on its first pass and none after. The wire
length rose from 311,740 to 311,988 um and the vias from 434,511 to 434,607.
The kit has no antenna rules, and the router was held to metal bridges for
antennas, so no diode could be added.

4 Cells and Base Layers
=======================

Sign-off's frozen check compared B1's DEF with A0's and found no change in
placement, clock tree, base layers, outline, pins or pin order, with the
figures in the following table.

.. table:: Frozen figures

   ================  =====
   Figure            Value
   ================  =====
   cells_added       0
   cells_removed     0
   cells_moved       0
   cells_resized     0
   nets_rerouted     23
   ================  =====

``make b1-xor`` XORed the layers below M1 of the two GDS, flattened, in
55 s. The base layers are those of the kit's layer map from well to V0, the
implant and Vt marks and the cell boundary, and the keep-out's placement
blockage (31/0, which the DEF reader numbers itself). Metal from M1 up, its
vias, text and the die area were not compared.

::

   PASS base-layers            17 layers, 9474670 shapes in the reference, 0 layers differ (55 s)
   base layer xor check: PASS

On a copy of the B1 GDS with one NAND2 moved by a site (``make
b1-xor-fails``) the check failed with 13 layers differing.

5 Timing of the Changed Paths
=============================

The slacks of the changed paths are given in the following table. Sign-off
(``--only timing``, extracted parasitics, 5% OCV) gives the worst path at
each endpoint, and the ECO stage's own extracted timing gives the worst path
through each spare. A path shown as n/a is not the worst at its endpoint.
Every figure is positive in both modes.

.. table:: Changed paths (ps)

   ======================================  =====  ========  =======  =========
   Path                                    Mode   SS setup  FF hold  Source
   ======================================  =====  ========  =======  =========
   Any start to the flag's D               func   +337.2    +49.1    sign-off
   Any start to the flag's D               shift  +5,235.4  +49.1    sign-off
   Overflow event to the flag's D          func   +479.0    n/a      sign-off
   Flag to the snapshot register's D       func   n/a       +37.5    sign-off
   Equal and valid flags to the records    func   +238.4    n/a      sign-off
   Through the hit-test OR2                func   +226.5    +115.8   ECO stage
   Through the snapshot inverter           func   +649.3    +38.2    ECO stage
   ======================================  =====  ========  =======  =========

The event's path at SS, from the stage's timing report, is given in the
following table. Three spans of about 60 um each take about 70 ps.

.. table:: Overflow event to the flag at SS

   ==========================  =========  ==========  ===========
   Pin                         Slew (ps)  Delay (ps)  Arrival (ps)
   ==========================  =========  ==========  ===========
   overflow_q/QN, SDFHx1       64.6       108.0       363.5
   spare_g7_bufx2_1/Y          75.8       71.1        434.6
   spare_g31_bufx2_0/Y         76.3       78.8        513.4
   spare_g2_bufx2_1/Y          50.0       68.8        582.2
   spare_g16_oai21xp5_0/Y      30.7       26.9        609.1
   spare_g16_and2x2_0/Y        11.7       38.1        647.2
   Required at the flag's D                           1,120.2
   Slack                                              +472.9
   ==========================  =========  ==========  ===========

The block's worst slacks at sign-off lie on paths that the ECO did not
touch, with the same figures as A0: setup +34.8 ps at SS and hold +14.1 ps
at FF, in ``func``.

6 Sign-off
==========

``signoff run -j 4 signoff/kmb_b1.toml --record`` ran on the files of this
run, with the B1 bench of ``eco/design_b1.json``, both modes and the SS, TT
and FF corners, in 73 minutes of wall time. It wrote B1's rows of
``runs/signoff.csv``, so its record check was not applicable. The verdict
line was:

::

   SIGNOFF PASS kmb_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table. Power and drop take the
SRAM's power from its Liberty and the 3 mW of the specification, and paths
through the SRAM rest on its typical-only view, so those figures are
estimates.

.. table:: Sign-off figures of B1

   ================================  ==============================================
   Figure                            Value
   ================================  ==============================================
   Setup slack, func, SS, TT, FF     +34.8, +199.0, +253.5 ps
   Hold slack, func, SS, TT, FF      +35.9, +23.3, +14.1 ps
   Setup slack, shift, SS, FF        +676.6, +785.6 ps
   Hold slack, shift, SS, FF         +35.9, +14.1 ps
   Clock skew, latency, slew         19.6 ps, 236.1 ps, 26.5 ps
   Port skew                         6.8 ps
   Router violations, DRC            0, 0 (25,997 markers in rules that stock
                                     blocks break, not judged)
   Power at SS, workload             82.2 mW (72.3 mW in the SRAMs)
   Static drop at SS                 0.85% (5.37 mV), limit 2.5%
   Bench, gate-level runs            12 runs on the RTL, 24 on the synthesized
                                     and final netlists from three random
                                     starts and from all ones
   Coverage, lines and branches      100.0%, 99.7%
   Mutants, all and control          96.7%, 95.0%
   Tile time, cycles a probe         6,974 cycles, 1.007
   ================================  ==============================================

The project's checks on the routed B1 (``make b1-checks b1-xor``) all passed:
the ten chains with all 76 spare flops on them, the shift through 7,317
flops, the four-state reset run on the patched RTL and the routed netlist,
SLVT 7.92% of the cells, 2.62% spare cells with the farthest cell 20.54 um
from a group, the clock tree at both corners, the floorplan targets, the
spare-gate count and the XOR. Each bad-input target of the ECO
(``make b1-checks-fails``) failed as it must.

7 Development Runs
==================

The runs on the way used a rebuild of A0 in ``build/b1_a0`` whose database
is byte for byte the one of this run (SHA-256 7ba36d8547d8). Three of them
decided the script.

The first ECO drove the 190 um route of the overflow event from the QN of
``u_vox_in.overflow_q`` alone. Sign-off's electrical check failed in both
modes:

::

   fail slew/func/SS: 3 pins over; worst spare_g16_oai21xp5_0/B 0.4206 ns (at most 0.32),
        u_vox_in.warm_q$_DFF_P_/SI 0.4116 ns (at most 0.32)

The stage now cuts the route into spans of at most 80 um with spare buffers,
the first beside the register, and stops when the timer finds a slew or load
violation. The figures before and after are given in the following table.

.. table:: Event route before and after the buffers

   =======================================  ==============  ==============
   Figure                                   One span        Three spans
   =======================================  ==============  ==============
   Spare cells used                         5               8
   Worst slew on the route at SS            420.6 ps        76.3 ps
   Electrical items passed, sign-off        11 of 13        13 of 13
   Setup slack, event to the flag, SS       +470.0 ps       +479.0 ps
   =======================================  ==============  ==============

The slews are sign-off's before and the stage's own after. The slacks are
sign-off's, from its timing runs on the two databases.

On an A0 built before the floorplan held the overflow tie's net as
dont_touch, repair had given one of the tie's two loads a tie of its own
(``u_ring_node._1358_/B1`` on ``net3521``). Moving only the kept tie's loads
would have left that input low, and the snapshot register would have kept
its old value while the flag was set. In the A0 of this run both loads sit on
the kept tie, and sign-off's equiv and rtl checks passed.

The flow's equivalence tool, run as for A0 on the routed B1 netlist against
the patched RTL, gave no answer (exit 2). It found no partner for
``spare_g16_flop_0``, which holds ``u_ring_node.overflow_flag_q``, and gave the
same verdict with the resets named. Sign-off's equiv and rtl checks proved
the netlist, so the project's targets do not run that tool on B1.

8 Not Checked
=============

The ECO stage's own timing uses extracted parasitics but no OCV derate, so
sign-off's figures stand where the two differ. No changed path touches an
SRAM. The hook check reads the revision ties by their masters, which a metal
change keeps, and was not run on B1. The flow's equivalence tool gave no
answer on B1 (section 7). The B1 bench and its own runs are recorded in
``runs/bench_b1.rst``. ``make signoff`` from a clean checkout, which rebuilds
A0 and then B1, was not run for this record.

9 Worst Paths
=============

``python3 flow/signoff_paths.py build/signoff/kmb_b1`` wrote the excerpt below
from the timing reports of the sign-off run of section 6, whose output folder
is ``build/signoff/kmb_b1``. That run judged the DEF of release 1.0, as the
checksum that its report.json records shows. Each path is the one of smallest
slack in its report, setup at SS and hold at FF, and the script checked that
slack against the run's figure in report.json. The clock network and the
middle of each long path are left out where marked. The hold path ends at an
SRAM data pin, so its slack rests on the SRAM's typical-only view and is an
estimate. The four paths are A0's, with the same slacks to 0.1 ps.

Sign-off run ``build/signoff/kmb_b1`` of ``kmb_b1`` judged
``build/b1/layout/6_final.def`` (SHA-256
bbbcc65adac00a9052ec5b783a1c7aea7e643b74121322d74de6f1b01c2352ea), with the
verdict PASS (29 passed, 5 not applicable).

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
        8   51.1443    0.0419    0.0157    0.1978 v rebuffer641/Y (INVx11_ASAP7_75t_R)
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
``setup_slack_shift_SS_ns`` of report.json (0.676572 ns)::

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
       24   27.7426    0.0391    0.0283    0.2268 ^ g_ctx[22].u_ctx._0991_/Y (INVx11_ASAP7_75t_SL)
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
        8   51.1443    0.0419    0.0157    0.1978 v rebuffer641/Y (INVx11_ASAP7_75t_R)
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
