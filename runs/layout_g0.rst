.. ============================================================================
.. layout_g0.rst  Layout of revision G0 and its channel mouths
.. ============================================================================

=====================================
Run: Layout of G0
=====================================

1 Runs
======

Revision G0 keeps F0's die, pins, SRAM pairs and bank order, and its floorplan
is to remove the cause of F0's congestion, the bank slices' 1,486 cells in
north channel 4 over the contexts' centroid (``runs/layout_f0.rst``,
section 7). Its settings are ``flow/settings_g0.tcl`` and each run was ``make
g0-final THREADS=4`` or, where the table says so, ``make g0-grt``. Runs 1 to
10 took G0's sources without ``g0/rtl.patch``, which are F0's
(36,676 synthesized cells, 5,730.5 um2 with scan flops), and run 11 the
patched sources (35,971 cells, 5,717.0 um2). With F0's settings G0's layout
was F0's own (DEF e5381610f293). The runs are given in the following table
with the flow's figures at global route (gcell edges over their adjusted
capacity after repair, every one with free tracks), the busiest channel
mouth (``make g0-mouth-congestion``) and the hold buffers of the flow's
repair.

.. table:: G0 runs

   ====  ===========================================  ======  ===========  =======  ==============================================
   Run   Change                                       Edges   Busiest      Hold     Outcome
                                                      over    mouth        buffers
   ====  ===========================================  ======  ===========  =======  ==============================================
   1     Each slice fenced to 9 rows of the band      412     North 1,     322      Request and return buses spread over the
         along its three mouths, channels 2 to 5              351 nets              band; channels 1 and 6 filled to 73%
         closed, F0's rows
   2     Fences 30 and 24 um wide at the set 2        38      South 6,     323      Channels 1 and 6 over 150 nets; fences
         mouths                                               188 nets              narrowed (section 2)
   3     North channels 6.35 um like the south ones,  22      North 6,     336      Contexts and the sort in channels 1 and 6
         north-east end free                                  209 nets
   4     Every channel closed                         57      North 5,     435      Every mouth at 72 nets or fewer; the sort
                                                              72 nets               split between west and south-east
   5     M5 straps interleaved 2.7 um apart           69      North 2,     391      No gain; straps restored in run 8
                                                              60 nets
   6     North row at the core's east edge,           82      North 3,     219      Overflow at the fences' edges
         north-west end free                                  94 nets
   7     No fences                                    10      North 1,     245      Slices placed by the placer in the band
                                                              98 nets
   8     F0's paired M5 straps again                  2       North 1,     767      518 hold buffers at ``u_top_levels.top_q``
                                                              94 nets               (section 5)
   9     Placement target 0.68 (section 3)            8       North 1,     271      Sign-off slack: +22.5 ps, the map output's
                                                              89 nets               ready path (section 4)
   10    Hold repair keeps 40 ps of setup slack       4       North 1,     253      Sign-off slack: +30.1 ps
                                                              89 nets
   11    G0's RTL patch                               11      North 1,     219      Sign-off slack +48.0 ps, hold +7.4 ps, power
                                                              90 nets               71.67 mW; 11 edges missed (section 6)
   ====  ===========================================  ======  ===========  =======  ==============================================

Run 11 is the layout of G0: DEF 78c438d273e4, 41,165 placed cells, 0 router
violations. Figures on paths through an SRAM, power and drop rest on the
SRAM's typical-only view and are estimates.

2 Slices, Channels and Fences
=============================

Run 1 fenced each bank's slice for global placement to the band's top or
bottom 9 rows under its three mouths, and closed channels 2 to 5 with soft
blockages that only global placement sees. The fences are removed after
global placement, because the legalizer moves every cell but a fence's
members out of it, clock tree and repair buffers among them, and the soft
blockages too, so that the spare groups and the checks see only the
keep-out. The middle mouths then carried 121 to 162 nets in the north and 77
to 108 in the south, mostly the pairs' own. Each context's request reaches
all four arbiters, so with the slices spread along 165 um of the band every
request and return net spanned it, and the global route left 412 edges over
capacity on M2 and M4 in the band.
Channels 1 and 6 took the logic that the middle channels had held in F0,
377 and 386 um2 at 72% and 73%, with 351 and 214 nets across their mouths.

Run 2 made each fence 30 um wide in the north and 24 um in the south,
centred on the set 2 mouth next to the contexts, with the rows that its
slice needs at 60% (21 to 27 rows). The edges fell to 38. Channels 1 and 6,
still open, carried 146 to 188 nets. The north channels were wider than the
mouths need, and run 3 gave both rows F0's south channels of 6.35 um, which
frees 1,557 um2 at one end of the north row. Contexts (82 and 68 um2) then
stood in channel 6 of each row, with 209 and 194 nets across the mouths. Run
4 closed every channel. Every mouth carried 72 nets or fewer, but the band
held 66.6% of its area in cells at global route and the sort split between
the band's west end and the south-east end, 150 um apart, which left 57
edges.

Run 6 moved the north row to the core's east edge, so that the free end lies
beside the voxel input pins, where the sort settles. The fences' edges held
82 edges over capacity: a slice carries about 900 signal nets in some
175 um2, and its buses to the contexts and the sort entered the fence from
two sides only. Run 7 left the slices to the placer in the band, with every
channel closed, and the edges fell to 10. Each slice then stands at the
band's edge that faces its own row, between the contexts and its pairs, as
given in the following table (run 11, placement).

.. table:: Slice and context centroids, run 11

   ====================  ====================  ======================================
   Cells                 Centroid (um)         Pairs' channels (um)
   ====================  ====================  ======================================
   Contexts, 24          (116.2, 58.4)         --
   Bank 0 slice          (119.2, 71.2)         North 1 to 3, 50.2 to 98.7
   Bank 1 slice          (142.9, 74.4)         North 4 to 6, 123.0 to 171.4
   Bank 2 slice          (107.9, 47.4)         South 1 to 3, 13.2 to 61.7
   Bank 3 slice          (133.2, 48.5)         South 4 to 6, 85.9 to 134.4
   ====================  ====================  ======================================

A trial on run 11's placement fenced all four slices to one 18 um column in
the middle of the band at 64.6%, to shorten the buses to the contexts, and
left 351 edges. No fence was kept.

3 Mouths and Regions at Global Route
====================================

``make g0-mouth-congestion`` gave the nets across the busiest gcell boundary
of each mouth on run 11's ``5_1_grt.odb``, as given in the following table
beside F0's run 4 (``runs/layout_f0.rst``, section 7). A G0 mouth has 284
to 303 free tracks against F0's 567 to 578 in the north.

.. table:: Nets across the mouths at global route, G0 run 11 against F0 run 4

   =======  ==========  ==========  ==========  ==========  ============================
   Channel  G0 nets     G0 share    F0 nets     F0 share    G0 pair nets over the macros
   =======  ==========  ==========  ==========  ==========  ============================
   North 1  90          30%         110         19%         98 of 147
   North 2  80          26%         263         46%         93 of 147
   North 3  50          18%         295         51%         111 of 148
   North 4  86          30%         493         86%         112 of 147
   North 5  74          25%         246         43%         114 of 147
   North 6  57          19%         135         23%         130 of 147
   South 1  45          16%         102         36%         112 of 147
   South 2  62          22%         125         44%         116 of 147
   South 3  85          28%         221         73%         73 of 147
   South 4  47          16%         172         57%         118 of 147
   South 5  53          19%         189         66%         102 of 147
   South 6  41          14%         98          34%         115 of 147
   =======  ==========  ==========  ==========  ==========  ============================

Every mouth meets its plan of about 150 nets and 60% of its tracks. At most 2
nets a mouth reach the slices of two banks, against 212 at F0's north 4.

The placed density of each region of run 11 (``make g0-region-report``,
``build/g0/layout/3_place_regions.txt``) is given in the following table
beside F0's run 4.

.. table:: Placed density by region, G0 run 11 against F0 run 4

   ================================  ==========  ==============  ==============
   Region                            G0 area     G0 density      F0 density
                                     (um2)
   ================================  ==========  ==============  ==============
   Band, four columns                1,685 each  61.8% to 66.2%  55.8% to 58.2%
   North channels, six               267 each    2.5% to 3.6%    35.8% to 48.7%
   South channels, six               267 each    1.5% to 3.8%    21.1% to 30.0%
   West end of the north row         1,557       66.9%           --
   East end of the south row         343         59.4%           50.5%
   Above the keep-out                378         68.6%           57.2%
   Whole free area                   12,240      48.4%           48.7%
   ================================  ==========  ==============  ==============

Every region is within 75% in the band and 70% elsewhere. With the channels
closed the cells fill 66.5% of the rows left to global placement (the
placer's GPL-0019 line), and the timing-driven placement raised its target
to 0.6832 in run 7, so run 9 sets 0.68, the lowest target that the rows
allow. The channels hold 5.1 to 13.4 um2 each at global route: the pair's
gates, a spare group, repair and hold buffers.

4 Timing and Hold
=================

Run 9's sign-off slack run (``signoff run -j 4 signoff/kmb_g0.toml --only
slack,electrical``) passed at +22.5 ps. ``make path-stages`` on its SPEF
put the bank step at +34.8 ps and the worst path, at +20.8 ps, from
``m_map_tready`` into the map writer through two hold buffers of the flow's
repair::

   ^ m_map_tready (port)                                                  754.0
   v hold7826/Y (HB1xp67_ASAP7_75t_R)                            28.9     812.1
   v u_map_writer._3637_/Y (OAI22xp33_ASAP7_75t_R)               26.2     967.7
   v hold8575/Y (HB1xp67_ASAP7_75t_R)                            39.5    1007.2

At FF that endpoint kept +49.3 ps of hold with both buffers. Hold repair
had taken setup down to the flow's margin on logic that other endpoints
share, so run 10 has hold repair keep 40 ps of setup slack
(``hold_setup_margin``, F0's signed-off 30.4 ps and 10 ps for the global
route's estimate). Run 10 signed off at +30.1 ps, on the same port's paths, and run
11, with the patch's changes to the map writer, at +48.0 ps. The sign-off
figures are given in the following table.

.. table:: Sign-off slack runs

   ======================  =========  =========  ========  ==========  ==========================================
   Run, output folder      Setup, SS  Hold, FF   Shift     Shift hold  Worst setup path
                                                 setup
   ======================  =========  =========  ========  ==========  ==========================================
   9, ``g0_try_1``         +22.5 ps   +10.8 ps   +605.4    +10.8 ps    ``m_map_tready`` to the map writer
   10, ``g0_try_2``        +30.1 ps   +10.2 ps   +596.8    +10.2 ps    ``m_map_tready`` to ``fill[4]``
   11, ``g0_try_3``        +48.0 ps   +7.4 ps    +569.8    +7.4 ps     ``m_map_tready`` to ``records_count[30]``
   ======================  =========  =========  ========  ==========  ==========================================

The bank step's classes on run 11 with sign-off's SS parasitics (``make
path-stages LAYOUT_DIR=build/g0/layout SDC_FUNC=constraints/func_g0.sdc
LAYOUT_SETTINGS=flow/settings_g0.tcl
STAGES_SPEF=build/signoff/g0_try_3/parasitics/SS.spef``) are given in the
following table beside F0's.

.. table:: Bank step and gate enables at SS, 833 ps (ps)

   ================================  ======  ======  ====================================================
   Class                             F0      G0      G0's worst path
   ================================  ======  ======  ====================================================
   Cycle 1, read data                +30.4   +49.0   bank 2, set 1, low ``rd_out[15]`` to ``g_ctx[13]``
   Cycle 1, return address           +58.6   +99.1   ``g_ctx[5]`` ``index_q[4]`` to its ``select_q[3]``
   Cycle 2, context request          +41.7   +56.5   ``g_ctx[3]`` ``index_q[10]`` to bank 1, set 0, high
   Cycle 2, word on the bus          +42.6   +56.1   bank 1 ``ret_addr_q[3]`` to bank 1, set 0, high
   Cycle 2, arbiter state            +56.4   +67.0   ``g_ctx[6]`` to bank 0 ``read_strobe_q[3]``
   SRAM gate enables                 +57.8   +81.4   ``g_ctx[17]`` to bank 2, set 0, high gate
   ================================  ======  ======  ====================================================

The slices stand 10 to 16 um above or below the contexts' centroid and 3 to
27 um east or west of it. F0's stood in north channel 4, whose mouth lies
15.9 um above F0's centroid. Cycle 2's worst path runs from the context over
31 um to bank 1's slice (294 ps), through the slice
(326.2 ps, 17.3 um), and over 69.5 um through the pair's wrapper cell to the
``ce_in`` pin of set 0's high SRAM in north channel 6, with the SRAM clocked
47.9 ps before the context register. Cycle 1's worst path crosses 111.4 um
from bank 2's set 1 SRAM in the south row to context 13, with the SRAM
clocked 64.1 ps after it.

5 Hold Buffers
==============

The flow's hold buffers of run 11 at global route
(``flow/report_hold_buffers.tcl`` on ``5_1_grt.odb``, with ``4_cts.odb`` as
the earlier list) are given in the following table by the endpoint that each
string ends at, beside F0's.

.. table:: Hold buffers at global route by endpoint

   ===========================  ======  ======
   Endpoint                     F0      G0
   ===========================  ======  ======
   Scan input of a flop         155     117
   Data input of a flop         48      2
   SRAM pin                     59      16
   Logic gate input             127     78
   Output port                  2       0
   Several kinds                9       1
   All                          400     214
   ===========================  ======  ======

Of the 7,370 scan links 114 are buffered: 91 within a leaf, 13 between
sibling leaves, 3 between leaves two or more levels apart and 7 from a
scan port. The count moves with the clock tree. Run 8 took 767, with 518 at
the data inputs of
``u_top_levels.top_q``, which take ``next_q`` at a set rotation: the two
copies have clock gates of their own, and run 8's tree clocked
``top_q[100]`` 41.0 ps after ``next_q[100]`` (207.6 against 166.6 ps, at FF
with the placement's parasitics), 27.9 ps of it ahead of the two gates.
Run 7's tree clocked them 24.7 ps apart, with 56.7 ps of data path between
them, and left 11 buffers at data inputs. The gates' skew is the tree
builder's and was not bounded in these runs.

6 Gcell Edges Over Capacity
===========================

Run 11's global route left 11 gcell edges over their adjusted capacity,
each by one track and each with free tracks, and detailed routing ended with
0 violations. They are given in the following table
(``build/mouths/g0_mouths.txt``).

.. table:: Edges over capacity at global route, G0 run 11

   ================  =====  ==========  ======  ====  =====  =========
   Gcell, lower      Layer  Region      Tracks  Used  Wires  Blocked
   left (um)                                                 or held
   ================  =====  ==========  ======  ====  =====  =========
   (71.82, 72.96)    M2     Band        15      16    6      10
   (88.35, 52.44)    M2     Band        15      16    9      7
   (93.48, 47.88)    M2     Band        15      16    7      9
   (71.82, 72.39)    M4     Band        12      13    6      7
   (71.82, 74.67)    M4     Band        12      13    7      6
   (71.82, 75.81)    M4     Band        11      12    7      5
   (87.78, 50.73)    M4     Band        12      13    7      6
   (87.78, 51.30)    M4     Band        12      14    8      6
   (87.78, 51.87)    M4     Band        12      13    8      5
   (87.78, 52.44)    M4     Band        12      13    8      5
   (99.75, 41.04)    M6     South row   9       10    8      2
   ================  =====  ==========  ======  ====  =====  =========

Every edge but one is horizontal wiring in the band, where the contexts'
broadcast nets run: on run 9's route the busiest edges carried nets of 23 to
37 pins from repair buffers to the contexts, the probe generator's among
them. With the channels closed the band holds 65.8% of its area in cells at
global route against F0's 58.5% at placement. The first global route of run
11 left 34 edges and F0's run 4 19, and the router keeps an edge over its
adjusted capacity once it has free tracks. Three trials on run 9's design,
the straps of runs 7 and 8 and one trial on run 11's removed none of them
for good, as given in the following table.

.. table:: Trials against the edges over capacity

   ==========================================  ===========  =============
   Trial                                       First route  After repair
   ==========================================  ===========  =============
   Run 9 as it stands                          20           8
   Routability-driven global placement         20           8
   M5 straps of the core at 10.8 um, the       14           5
   SRAMs' at 5.4 um
   100 rounds of congestion removal in both    20           8
   global routes
   Run 7, M5 straps interleaved                31           10
   Run 8, F0's paired M5 straps                25           2
   Run 11 as it stands                         34           11
   Run 11 with the slices fenced to the        204          351
   band's middle
   ==========================================  ===========  =============

The routability-driven placement gave run 9's placement again, and extra
rounds stop once every edge has a free track. The coarser M5 pitch halved
the straps' via pads on M2 to M4 in the band, but the 3 edges that it saved
lie within the spread of 2 to 11 edges that runs 8 to 11 show with F0's
straps, and it would double the rails' length between feeds, so it was not
taken. The strap pitch over the mouths was not changed either: the supply
shapes take 8 of a mouth's 177 M3 tracks, 6 to 8 of 133 on M5 and up to 20
of 100 on M7, and the busiest mouth uses 30% of what is left. The goal of no
edge over capacity is missed in run 11.

7 Power
=======

The power and drop run (``signoff run -j 4 signoff/kmb_g0.toml --only
power,ir``, ``build/signoff/g0_try_4``) on run 11 gave 71.67 mW on the
workload at SS (goal at most 74.1 mW) and a static drop of 0.67% (4.21 mV).
The power by class against F0's is given in the following table (mW,
``report.json`` of both runs).

.. table:: Power by class, G0 against F0

   ==============================  =======  =======  ==========
   Class                           F0       G0       Difference
   ==============================  =======  =======  ==========
   SRAMs, fixed by the limits      43.200   43.200   0
   SRAMs, view                     16.551   16.522   -0.029
   Sequential                       4.497    4.594   +0.097
   Combinational                    3.650    4.192   +0.542
   Clock tree and gates             3.123    3.164   +0.041
   Total                           71.021   71.672   +0.651
   ==============================  =======  =======  ==========

``make power-g0-record POWER_G0_DIR=build/signoff/g0_try_4`` wrote
``runs/power_g0_units.rst``. Against ``runs/power_f0_units.rst`` the
contexts draw 3.886 mW (F0 3.528 mW), the repair cells 1.196 mW (1.089 mW)
and the slices 0.833 mW (0.772 mW), and the leakage of all cells is
3.879 mW (3.528 mW). Run 11 has 26.13% of its cells in SLVT (limit 32%)
against F0's 10.22%. Its placement held 14.30%, and the repair after the
clock tree took it to 20.36% and the repair at global route to 26.13%,
where F0's global route took it from 17.43% to 10.22%.

8 Checks and Comparison
=======================

On run 11 ``make g0-checks`` passed: nine chains of 797 and 798 flops on
``clk`` and one of 189 on ``ring_clk``, each shifted through; no unknown
control output after reset on the RTL and the routed netlist; SLVT 26.13%;
842 spare cells in 30 groups (2.04%), every cell within 21.78 um of a group;
the clock check at both corners (skew 19.5 ps at SS, SRAMs -11.2 to
+15.7 ps from the registers' mean); the floorplan at 66.67% with D0's
outline and pins. Each failing input failed. ``make g0-floorplan-check``
passed and ``g0-floorplan-check-fails`` failed as it must, ``make g0-early``
passed its five checks, ``signoff run signoff/kmb_g0.toml --only frozen``
passed F0's outline, pins and pin order, ``make g0-eq`` proved the placed
netlist equal to the RTL in 12 s, and ``make g0-mouth-congestion-fails``
failed on each of its three inputs. With the changed floorplan, placement
and repair scripts, the rebuilt layouts of A0 to F1 kept their release DEFs
(A0 747c7507b950, B1 bbbcc65adac0, C0 ba49da2f54e2, D0 01616fc1b46f, E0
823ae5a756b0, F0 e5381610f293, F1 7e9a0cb7fa7f), and ``make
f0-mouth-congestion`` still gives F0's figures of section 3. The main figures
are given in the following table beside F0's run 4.

.. table:: Figures of G0 run 11 against F0 run 4

   ================================  ======================  ======================
   Figure                            G0, run 11              F0, run 4
   ================================  ======================  ======================
   Edges over capacity, global       11 (goal 0)             4
   route
   Busiest mouth                     90 nets, 30%            493 nets, 86%
   Setup slack, func, SS (833 ps)    +48.0 ps                +30.4 ps
   Hold slack, FF, both modes        +7.4 ps                 +12.5 ps
   Setup slack, shift, SS            +569.8 ps               +543.0 ps
   Hold buffers                      214                     400
   Power, workload at SS             71.67 mW (goal 74.1)    71.02 mW
   Static drop, SS                   0.67% (4.21 mV)         0.67% (4.19 mV)
   SLVT share of cells               26.13%                  10.22%
   Placed cells                      41,165                  42,206
   Spare cells, farthest cell        2.04%, 21.78 um         2.06%, 22.03 um
   Router violations                 0                       0
   ================================  ======================  ======================

The placed, congestion and routed pictures are ``runs/layout_g0_placed.png``,
``runs/layout_g0_congestion.png`` and ``runs/layout_g0_routed.png`` (``make
g0-placed-picture``, ``g0-congestion-picture``, ``g0-picture``). In the
congestion map the channels are the coolest part and the band's middle,
where the contexts stand, the hottest.

9 Not Checked
=============

The SRAM's view is typical only, so the power, the drop and every path
through an SRAM are estimates. The skew between the top levels' two clock
gates is not bounded (section 5), and the edges over capacity remain
(section 6). The DRC deck ran on a sample of the die's windows, and LVS
takes the SRAMs as black boxes (section 10).

10 Sign-off
===========

Run 11 was signed off with its figures recorded, with G0's own fault bench
as the extra bench (``signoff run -j 8 signoff/kmb_g0.toml --record --out
build/signoff/kmb_g0``, at commit 070d666, DEF 78c438d273e4, rebuilt by
``make g0-final`` in the main build folder with the same SHA-256). It took
1,870 s and reported::

   PASS  frozen       3 of 3 items passed, 132 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1862 s
   figures: ... power_mw=71.672 period_ns=0.833 setup_slack_ns=0.047984 hold_slack_ns=0.007366 ...
   SIGNOFF PASS kmb_g0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are given in the following table beside F0's signed-off run 4.

.. table:: Sign-off of G0 against F0

   ==================================  ======================  ======================
   Figure                              G0, run 11              F0, run 4
   ==================================  ======================  ======================
   Setup slack, func, SS (833 ps)      +48.0 ps                +30.4 ps
   Hold slack, FF, both modes          +7.4 ps                 +12.5 ps
   Setup slack, shift, SS              +569.8 ps               +543.0 ps
   Power, workload at SS               71.67 mW (goal 74.1)    71.02 mW
   Static drop                         0.67% (4.21 mV)         0.67% (4.19 mV)
   Clock skew, port skew on ``clk``    19.0 ps, 5.5 ps         18.7 ps, 5.7 ps
   Coverage, lines and branches        100.0%, 99.7% with the  100.0%, 99.7% with the
                                       fault bench; 99.8%,     fault bench
                                       99.4% alone
   Mutants, all and control            96.7%, 85.0% with the   96.7%, 85.0%
                                       fault bench; 93.3%,
                                       85.0% alone
   Tile time, cycles a probe           7,062, 1.018            7,062, 1.018
   Synthesized, placed cells           35,971, 41,165          --, 42,206
   ==================================  ======================  ======================

The mutants that survive the benches are 27 (bank 2's round-robin mask bit
0), 96, 98 and 109, each held by a proof (``runs/proofs_g0.rst``, section
3).
The DRC deck ran on 50 of the die's 247 windows, LVS traced metal to the
pins with the SRAMs as black boxes, and the crossing check did not search
``shift``, as its notes say. ``make g0-checks``, ``make g0-views`` and
``make g0-views-check-fails`` passed on the same layout, with each failing
input failing as it must.
