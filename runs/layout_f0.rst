.. ============================================================================
.. layout_f0.rst  Layout and sign-off of revision F0
.. ============================================================================

=====================================
Run: Layout and Sign-off of F0
=====================================

1 Runs
======

Revision F0 is E0's function with parity on every stored entry, each bank
position's word held in two ``fakeram7_256x34`` SRAMs (low and high half), so
the block has 24 SRAMs of 8.93 x 42 um and 24 SRAM clock gates, one a half.
Its sources are E0's with ``f0/rtl.patch``, its settings
``flow/settings_f0.tcl``, its floorplan that of the specification, section 17.6,
in D0's die with D0's pins copied from D0's floorplan. Each run was
``make f0-final THREADS=4``. Run 1 and the trials on its placement took an
earlier draft of the patch (35,977 synthesized cells), whose search-half
gates opened for every valid request for their half; that draft does not
stand in the repository's history. Runs 2 to 4 took the committed
``f0/rtl.patch``, whose search-half gates open only for requests eligible for
their half (36,676 cells, 5,730.5 um2 with scan flops), and the floorplan
started at 66.73% utilization (D0 63.19%). The runs that decided something
are given in the following table, with the flow's own figures at global
route (setup at SS, gcell edges over their adjusted capacity after repair,
every one with free tracks) and the hold buffers of the flow's repair.

.. table:: F0 runs

   ===  ============================================  ===============  =======  ===========================================
   Run  Change                                        Global route     Hold     Outcome
                                                                       buffers
   ===  ============================================  ===============  =======  ===========================================
   0    E0's netlist with each SRAM split into two    +22.5 ps,        989      Floorplan script, power grid and regions
        256x34 halves, a gate each, before F0's RTL   25 edges                  seen to work before F0's RTL
   1    F0's RTL at D0's 70% target, E0's gate        +18.3 ps,        747      SRAMs clocked 31 ps after the registers;
        scheme, chains in tree order between end      25 edges                  gates changed (section 3)
        flops beside the ports
   2    Gates fed by a BUFx8 of their own, three      +24.3 ps,        296      Placement target changed (section 2)
        levels above the nearest leaf                 15 edges
   3    Placement target 62%                          +22.5 ps,        338      Slack passed; electrical failed on
                                                      1 edge                    ``rst_n``
   4    The core reset's port buffer held             +21.5 ps,        400      Sign-off ERROR on frozen, then
                                                      4 edges                   SIGNOFF PASS (section 4)
   ===  ============================================  ===============  =======  ===========================================

Figures on paths through an SRAM, power and drop rest on the SRAM's
typical-only view and are estimates.

2 Floorplan at Placement and Global Route
=========================================

The rows stand as the draft gives them: the north row of MY and R0 macros
from 1.080 to 183.458 um with 12.54 um channels, the south row of R180 and MX
macros from 1.080 to 146.522 um with 6.38 um channels, and the band from
44.08 to 79.02 um. The floorplan check passed the 24 SRAMs as pairs facing
channels of at least 4.3 um, with D0's outline and all 246 signal pins in
D0's places. The placed density of each region of run 4
(``make f0-region-report``, ``build/f0/layout/3_place_regions.txt``) is
given in the following table beside D0's (``runs/layout_d0.rst``, run 1).

.. table:: Placed density by region, F0 run 4

   ================================  ==========  =========  ==============  =============
   Region                            Area (um2)  Cells      Density         D0
                                                 (um2)
   ================================  ==========  =========  ==============  =============
   Band, four columns                1,685 each  940-981    55.8% to 58.2%  57.3% to 64.4%
   North channels, six               527 each    189-256    35.8% to 48.7%  12.0% to 49.3%
   South channels, six               268 each    57-80      21.1% to 30.0%  8.1% to 28.7%
   South row east end                343         173        50.5%           15.7%
   Above the keep-out                378         216        57.2%           --
   Whole free area                   12,240      5,965      48.7%           44.8%
   ================================  ==========  =========  ==============  =============

No region came near the limits of 75% in the band and 70% in a channel. The
narrow south channels held 57 to 80 um2 of cells each, a third of their
rows, so their width set no limit. The map writer went to the band's east
end, the top levels to the band's east end and the area above the keep-out
(centroid at (161.4, 37.4) um), and the ring node to the north-east channels
(60% of its cells in channel 6), as planned. The contexts' return bus, found by
connectivity, has 426 buffers in the routed design, 415 of them in the
band's two centre columns (D0: 433).

At D0's target density of 70% (run 2) global route left 15 gcell edges over
their adjusted capacity after repair, at the mouths of the middle north
channels (bank 0 and 1, set 2) and at the top of the band between them. The
placement, clock tree and global route stages of run 2's power grid were
run again at other targets, as given in the following table.

.. table:: Placement target against global route

   ======  ==================  ==========  =======
   Target  Edges over their    Setup at    Hold
           adjusted capacity   global      buffers
                               route (ps) 
   ======  ==================  ==========  =======
   0.58    12                  +25.9       263
   0.60    27                  +21.6       282
   0.61    19                  +24.6       342
   0.62    1                   +22.5       338
   0.625   6                   +23.6       339
   0.63    2                   +21.2       414
   0.64    14                  +24.0       234
   0.65    3                   +28.4       342
   0.66    30                  +31.4       327
   0.70    15                  +24.3       296
   ======  ==================  ==========  =======

The count follows no trend with the target, so 62% (A0's target), which
left one edge, was taken. Section 7 gives the cause. Run 4's held port
buffer changed the repair, and its global route left 4 edges, each over by
one track with free tracks beside it. Its tightest area, at (106.0, 83.2)
um, was 109% of what detailed routing can fill, on 0.4% of the die. Detailed
routing ended with 0 violations. ``runs/layout_f0_congestion.png`` (``make
f0-congestion-picture``) is OpenROAD's congestion map of the clock-tree
stage's DEF: the band's centre is the hottest part, as in D0, and the south
channels are the coolest. The placed and routed layouts are
``runs/layout_f0_placed.png`` and ``runs/layout_f0_routed.png``.

3 SRAM Clock Gates and Scan Chains
==================================

E0's hold repair added 1,023 buffers against D0's 463. The flow's hold
buffers at global route of the three routed layouts
(``flow/report_hold_buffers.tcl`` on each ``5_1_grt.odb``) are given in the
following table by the endpoint that each string of buffers ends at.

.. table:: Hold buffers at global route by endpoint

   =============================  ======  ======  ======
   Endpoint                       D0      E0      F0
   =============================  ======  ======  ======
   Scan input of a flop           169     562     155
   Data input of a flop           38      65      48
   SRAM pin                       158     166     59
   Logic gate input               88      196     127
   Output port                    0       0       2
   Several kinds                  9       30      9
   All                            462     1,019   400
   Scan links 3 or more clock     5       412     3
   cells apart, buffered
   =============================  ======  ======  ======

E0's excess is the scan links. Its chains leave their scan inputs and return
through wedges of the die, and 412 of its buffered links joined leaves whose
clock paths part three or more cells above them. F0's chains start and end at
the two flops nearest each chain's scan ports, as E0's do (first flops 2.4 to
6.7 um from their pins), and run in clock tree order between them, as D0's
do (``scan_order ports_tree``).

Run 1 took E0's gate scheme: each gate on the tree net one level above the
leaf nearest its SRAM, moved beside the SRAM's clock pin with a BUFx12 behind
it. Up to six gates then shared one tree net, whose added pins and wire made
the SRAMs, and the registers on that net, late. The clock-tree and global
route stages of run 1's placement (the draft's RTL) were run with other
schemes, as given in the following table. SRAM offset is the SRAMs' mean clock arrival less the
registers' after the clock tree at SS, port spread the spread of the
``clk`` input registers.

.. table:: SRAM gate schemes on run 1's placement

   =========================================  ===========  ===========  =======  ==========
   Gate fed from                              SRAM         Port spread  Hold     Setup at
                                              offset (ps)  (ps)         buffers  global route
   =========================================  ===========  ===========  =======  ==========
   1 level above the leaf, beside the pin     +30.9        19.6         747      +18.3
   (E0)
   2 levels above, beside the pin             -6.5         39.5         318      +23.6
   2 levels above, beside the tree buffer     +12.8        22.1         596      +24.4
   2 levels above, by a BUFx4 of its own      +19.9        7.2          578      +23.0
   3 levels above, by a BUFx4 of its own      -4.3         4.8          480      +22.3
   3 levels above, by a BUFx8 of its own      -10.7        5.5          305      +25.2
   The same, with E0's chain order            -10.4        5.6          885      +21.8
   =========================================  ===========  ===========  =======  ==========

The chain order alone accounts for 580 of the buffers, and the gate scheme
for most of the rest, at the SRAM inputs and the logic before them. F0 takes
the BUFx8 three levels above the nearest leaf (``sram_gate_levels 3``,
``sram_gate_feed``): the buffer stands beside the tree buffer and adds one
input pin to the tree's net, and the gate stays beside the SRAM's clock pin.
The clock check of the routed F0 gave the SRAMs at 217.5 to 249.2 ps at SS,
-28.9 to +2.8 ps from the registers' mean (E0 -14.3 to +9.6 ps), and the
gates' enables keep +57.8 ps at sign-off. The skews are given in section 4.

4 Sign-off
==========

Run 3 passed sign-off's slack check and failed its electrical check::

   FAIL  electrical   12 of 13 items passed, 241 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Repair had taken out the core reset's port buffer, as C0's repair did to the
ring reset's, and run 4 holds it (``held_port_buffers``). Run 4 passed slack
and electrical (setup +30.4 ps, hold +12.5 ps). The first whole run of
``signoff run -j 4 signoff/kmb_f0.toml --record`` passed 28 checks and stopped
on the frozen check::

   ERROR frozen       0 of 1 items passed, 73 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) ...

The check reads its start, D0's final DEF, with F0's views, which lack D0's
SRAM. Its start is now D0's final DEF without the 12 SRAMs and the nets
(``flow/boundary_def.py``, written by ``make f0-signoff``), which keeps D0's
outline, rows and pins. A DEF without any cell was refused (``start.v holds
no cell``), so the cells stay. The second whole run ended with::

   SIGNOFF PASS kmb_f0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst paths (``make signoff-paths SIGNOFF_NAME=kmb_f0``) are given in the
following table.

.. table:: Worst paths of F0

   =====  =========  =========  =================================  ====================================================
   Mode   Check      Slack      Startpoint                         Endpoint
   =====  =========  =========  =================================  ====================================================
   func   setup, SS  +30.4 ps   ``g_bank[3].u_bank.u_set1.u_low``  ``g_ctx[8].u_ctx.select_q[4]``
   func   hold, FF   +12.5 ps   ``scan_in[1]``                     ``u_top_levels.next_q[254]``
   shift  setup, SS  +543.0 ps  ``u_core_reset.u_stage2``          ``u_ring_node.u_core_reset_sync.stage1_q``
   shift  hold, FF   +12.5 ps   ``scan_in[1]``                     ``u_top_levels.next_q[254]``
   =====  =========  =========  =================================  ====================================================

The worst hold path is the scan input of chain 1 to its first flop, 6.3 um
from its pin, through the flow's hold buffers; ``make port-hold`` on the
routed netlist with sign-off's FF parasitics gave +12.4 ps on it (D0 +8.4
ps, E0 +23.8 ps). The main figures are given in the following table beside
E0's (``runs/layout_e0.rst``) and D0's (``runs/layout_d0.rst``, run 2).

.. table:: Sign-off of F0

   ================================  ======================  ======================  ======================
   Figure                            F0                      E0                      D0
   ================================  ======================  ======================  ======================
   Power, workload at SS             71.02 mW (goal 74.1)    65.96 mW                92.70 mW
   Setup slack, func, SS (833 ps)    +30.4 ps                +25.9 ps                +37.9 ps
   Hold slack, FF, both modes        +12.5 ps                +13.5 ps                +7.9 ps
   Setup slack, shift, SS (10 ns)    +543.0 ps               +586.3 ps               +593.8 ps
   Clock skew, port skew             18.7 ps, 5.7 ps         32.7 ps, 17.9 ps        16.9 ps, 6.7 ps
   Hold buffers                      400                     1,023                   463
   Static drop, SS                   0.67% (4.19 mV)         0.70% (4.41 mV)         1.04% (6.53 mV)
   Placed cells                      42,206                  40,903                  40,243
   SLVT, LVT share of cells          10.22%, 22.08%          8.15%, 18.90%           13.91%, 18.11%
   Spare cells, farthest cell        2.06%, 22.03 um         1.92%, 22.27 um         1.95%, 22.28 um
   Die area                          22,737.8 um2            22,737.8 um2            22,737.8 um2
   Router and DRC violations         0, 0 (50 of 247         0, 0                    0, 0
                                     windows)
   Tile time, cycles a probe         7,062, 1.018            6,972, 1.008            6,972, 1.008
   Coverage, lines and branches      99.8%, 99.4%            100.0%, 99.7%           100.0%, 99.7%
   Mutants, all and control          96.7%, 85.0%            93.3%, 95.0%            96.7%, 95.0%
   ================================  ======================  ======================  ======================

The project's checks passed on the routed F0 (``make f0-checks``): nine chains
of 788 to 796 flops on ``clk`` and one of 189 on ``ring_clk``, each shifted
through; no unknown control output after reset on the RTL and the routed
netlist; SLVT 10.22%; 870 spare cells in 31 groups; the clock check at both
corners; the floorplan at 66.73% with D0's outline and pins. Each failing
input failed. ``make f0-floorplan-check`` and ``f0-floorplan-check-fails``
passed and failed as they must, ``make f0-eq`` proved the placed netlist
equal to the RTL in 15 s, and ``make f0-early`` passed its five checks.

5 Power
=======

The ``fakeram7_256x34`` view is ``fakeram_256x64``'s with its area and word
width changed: its clock pin takes 1.345 pJ on every edge, 3.23 mW at
833 ps, and it leaks 0.129 mW, as the 256x64 does. Before layout the goal was
weighed with E0's sign-off figures: the limits' 1.8 mW for each of 24 SRAMs
(43.2 mW), their leakage (3.1 mW), E0's standard cells (11.3 mW) and the
SRAMs' other pins (0.3 mW) leave 16.2 mW of 74.1 mW for the 24 clock pins, as
much as 5.0 SRAMs clocked in every cycle. With the high halves clocked as
often as E0's SRAMs (31.7% of cycles), the low halves had to run in under
10% of cycles. Sign-off gave 71.02 mW. The power by class beside E0's is
given in the following table (mW, ``report.json`` of both runs).

.. table:: Power by class, F0 against E0

   ==============================  =======  =======  ==========
   Class                           E0       F0       Difference
   ==============================  =======  =======  ==========
   SRAMs, fixed by the limits      40.500   43.200   +2.700
   SRAMs, view                     14.112   16.551   +2.439
   Sequential                       4.368    4.497   +0.129
   Combinational                    4.166    3.650   -0.516
   Clock tree and gates             2.810    3.123   +0.313
   Total                           65.956   71.021   +5.065
   ==============================  =======  =======  ==========

The SRAMs' view power is 13.34 mW of clock pin and other internal energy and
3.09 mW of leakage (E0 12.30 and 1.55 mW). By their internal power over the
full-rate 3.23 mW, the high halves were clocked in 24.3% of cycles on the
mean and the low halves in 10.1% (``runs/power_f0_units.rst``, written by
``make power-f0-record``). The high halves run less than E0's SRAMs, since
only requests for odd entries open them, which leaves F0 3.1 mW under its
goal. The figure rests on the view's clock pin energy, which does not follow
``ce_in``.

6 Bank Step
===========

``make path-stages`` on the routed F0 with sign-off's SS parasitics
(``LAYOUT_DIR=build/f0/layout SDC_FUNC=constraints/func_f0.sdc
LAYOUT_SETTINGS=flow/settings_f0.tcl
STAGES_SPEF=build/signoff/kmb_f0/parasitics/SS.spef``) gave the classes of the
bank step and of the gates' enables given in the following table.

.. table:: Bank step and gate enables at SS, 833 ps (ps)

   ================================  ======  ======  ======  ====================================================
   Class                             D0      E0      F0      F0's worst path
   ================================  ======  ======  ======  ====================================================
   Cycle 1, read data                +37.9   +39.7   +30.4   bank 3, set 1, low ``rd_out[1]`` to ``g_ctx[8]``
   Cycle 1, return address           +72.0   +77.5   +58.6   ``g_ctx[0]`` ``busy_q`` to ``g_ctx[16]``
   Cycle 2, context request          +45.0   +35.1   +41.7   ``g_ctx[0]`` ``index_q[3]`` to bank 3, set 2, low
   Cycle 2, word on the bus          +52.0   +35.9   +42.6   bank 3 ``ret_addr_q[1]`` to bank 3, set 2, low
   Cycle 2, arbiter state            +56.2   +40.7   +56.4   ``g_ctx[15]`` to bank 1 ``read_strobe_q[3]``
   SRAM gate enables                 n/a     +74.5   +57.8   ``g_ctx[17]`` to bank 1, set 0, low gate
   ================================  ======  ======  ======  ====================================================

The stages of cycle 1 are given in the following table beside D0's
(specification, section 12.1.2). Its read data leave the SRAM within 17.5 um
of the band and reach the context over 48.8 um with one repair buffer, where
D0's crossed 113 um. The SRAM was clocked 36.6 ps after the context register,
24.8 ps net of pessimism removal.

.. table:: Cycle 1 of the routed F0 (ps)

   ============================================  =====  =====
   Stage                                         D0     F0
   ============================================  =====  =====
   SRAM clock to ``rd_out``                      239.8  239.8
   Read multiplexer and return bus               114.3  118.4
   Half select and key compare                   347.1  355.1
   Setup of the context register                 32.8   34.5
   Skew, net of pessimism removal                31.1   24.8
   Uncertainty                                   30.0   30.0
   Slack                                         37.9   30.4
   ============================================  =====  =====

Cycle 2's worst path runs from the context over 26.1 um to bank 3's slice
(251.8 ps), through the slice's test, grant and address multiplexer, a
repair cell and 106 um of wire to the SRAM of set 2 (415.5 ps), with the
SRAM clocked 55.8 ps before the context register. At global route, with the
flow's estimated parasitics and sign-off's derates, the two cycles had kept
+27.0 and +33.0 ps and the gates +26.5 ps (run 3), so detailed routing was
started on that global route.

7 Congestion at the Middle North Mouths
=======================================

Run 4's global route left three gcell edges over capacity on M3 in north
channel 4 (bank 1, set 2), 3.2 to 5.5 um above the macros' lower edge, and
one on M2 in the band, 6.5 um below the macros and 1.4 um west of that
channel. Their cause is the placement of the bank slices, not the SRAM pins,
the mouth's width or the power straps. At global route 1,486 of the four
slices' 2,635 cells stand in channel 4, whose centre (107.45 um) lies over
the centroid of the contexts' 12,885 cells (107.55, 64.16 um). Each of the
24 contexts sends its request address and half to the arbiters of all four
banks (216 signals of the RTL, with a valid for each bank), so the slices
gather where the requests come from, and their nets to the contexts in the
band cross the channel's mouth on M3, M5 and M7.

``make f0-mouth-congestion`` runs ``flow/mouth_congestion.tcl`` on run 4's
``5_1_grt.odb`` and ``5_1_grt_congestion.rpt`` as they stand and writes
``build/mouths/f0_mouths.txt``. It reads each gcell's tracks and use from the
database, counts the nets whose route guides cross each edge, finds the
channels from the SRAM pairs and each mouth's depth from the read data pins
(17.5 um), and fails unless the edges over capacity in the database are
exactly those of the report. It runs under the flow's layout command, since
OpenROAD's own build here refuses the database's schema (0.139 against its
0.129). It failed on a missing report, a missing database and a report with
its first edge moved one gcell east (``make f0-mouth-congestion-fails``), and
on a layout folder without F0's files::

   mouth congestion: FAIL build/none/5_1_grt.odb is missing
   mouth congestion: FAIL the report lists the horizontal edge of the gcell at (99.75, 72.96) um, which the database holds within capacity

The four edges are given in the following table. Tracks and use are the
database's, in which the tracks that a blockage or the flow's adjustment
takes count as used, so the tracks blocked or held back are the use less the
wires. The report's figures are summed over the layers of the edge's
direction in adjusted tracks.

.. table:: Edges over capacity at global route, F0 run 4

   ================  =====  ==========  ======  ====  =====  =========  ==============
   Gcell, lower      Layer  Region      Tracks  Used  Wires  Blocked    Report, used
   left (um)                                                 or held    over capacity
   ================  =====  ==========  ======  ====  =====  =========  ==============
   (99.18, 72.96)    M2     Band        15      16    7      9          21 / 20
   (104.31, 83.22)   M3     North 4     16      17    9      8          20 / 19
   (104.31, 83.79)   M3     North 4     16      17    9      8          19 / 19
   (106.59, 84.93)   M3     North 4     16      17    12     5          28 / 27
   ================  =====  ==========  ======  ====  =====  =========  ==============

The adjustment holds back 5 of a gcell's 16 M3 tracks. The gcell column at
104.31 um holds the VSS and VDD M5 straps at 104.62 and 104.81 um, whose via
stacks to the M2 rails put an M3 pad on every rail and take 3 more M3
tracks, and the straps themselves take M5 tracks. The router's summed
capacity there is 19 against 27 at 106.59 um, 3 of the 8 tracks fewer on
M3 and the rest on M5, so two of the three M3 edges stand in that column.

The busiest gcell boundary within the read data pins of each north mouth is
given in the following table with the nets across it, the tracks that the
supply shapes and the adjustment leave free on M3, M5 and M7, and the nets'
share of those tracks. The nets
are sorted into the pair's own nets, nets that reach the slices of two or
more banks, nets of one bank's slice, and the rest. The last column counts
the pair's signal nets whose route runs a gcell or more inside a macro,
above the layers that the SRAMs block.

.. table:: Nets across the north mouths at global route, F0 run 4

   =======  =============  =====  ======  =====  ===  ==========  =====  =====  ==========
   Channel  Pair           Nets   Free    Share  Own  Two or      One    Other  Pair nets
                                  tracks              more banks  slice         over the
                                                                                macros
   =======  =============  =====  ======  =====  ===  ==========  =====  =====  ==========
   North 1  Bank 0, set 0  110    575     19%    2    0           0      108    119 of 147
   North 2  Bank 0, set 1  263    577     46%    28   5           41     189    92 of 148
   North 3  Bank 0, set 2  295    578     51%    22   4           51     218    110 of 147
   North 4  Bank 1, set 2  493    575     86%    10   212         195    76     116 of 148
   North 5  Bank 1, set 1  246    567     43%    17   7           30     192    119 of 147
   North 6  Bank 1, set 0  135    577     23%    11   0           1      123    133 of 147
   =======  =============  =====  ======  =====  ===  ==========  =====  =====  ==========

Channel 4's 493 nets fill 206 of 232 free tracks on M3, 167 of 196 on M5 and
120 of 147 on M7, at 3.2 um above the macro edge. The specification's mouth
table (section 17.6.3) plans about 150 nets across a north mouth, 26% of its
tracks, nearly all of them the pair's own. In run 4 only 10 of the 148 signal
nets of channel 4's pair cross that boundary inside the channel, and 116 of
them run over the macros, while 407 of the 493 nets belong to the slices.
The south mouths carry 98 to 221 nets on 284 to 303 free tracks (34% to
73%), at most 7 of them to two or more banks. Every north mouth loses the
same tracks to the supply shapes, 16 of 348 on M3 (the M5 straps' via pads),
16 of 261 on M5 and 20 to 33 of 196 on M7, so the straps set which gcell
column of channel 4 went over but not that it did.

The specification expects each slice in the band in the middle of its three
channels' mouths (section 17.6.4). The slice cells of run 4 stand as given
in the following table.

.. table:: Bank slice cells by region at global route, F0 run 4

   ====  =====  ====  =======  =========================================
   Bank  Cells  Band  North 4  Elsewhere
   ====  =====  ====  =======  =========================================
   0     672    47    376      249 in north 1 to 3 and south 3
   1     674    61    482      131 in north 3, 5 and 6
   2     637    65    355      217 in south 1 to 4
   3     652    144   273      235 in south 3 to 6
   All   2,635  317   1,486    832
   ====  =====  ====  =======  =========================================

Banks 2 and 3 keep their SRAMs in the south row, whose mouths lie 36.9 um
below channel 4's. Channel 4 holds 256.2 um2 of cells (48.6% of its
527 um2), of which 174.8 um2 are slice cells, 39.7 um2 repair buffers and
logic, 26.2 um2 logic of ``kmb`` itself, 2.6 um2 clock tree and gates and
4.1 um2 spares. Channel 3 beside it holds 168.9 um2 of contexts and carries
295 nets. In the congestion map of section 2, channel 4 is the one north
channel that is hot from its mouth to above the middle of its macros. The
mouth of channel 4 runs at 86% of its tracks as a whole, so whether an edge
goes over turns on where the placer lays the stacked slices, within a few
gcells, against the strap column at 104.6 um. That would explain a count
that follows no trend with the target (section 2). The databases of the
other targets were not kept to show it, but run 2's 15 edges stood at the
same mouths.

A full-layer revision would keep the slices out of the middle channels. A
placement region for each bank's slice in the band, or a blockage over the
middle channels that leaves rows for the pair's gates, hold buffers and
spares, would take most of the 407 slice nets out of channel 4's mouth. It
would then carry the 76 other nets and at most the pair's 148, an estimated
86 to 224, no more than channels 2, 3 and 5 carry (246 to 295). The
174.8 um2 of slice cells and the 33.1 um2 of other logic in channel 4 would
add about 6 points to the band's two centre columns (1,685 um2 each, with
all four columns at 55.8% to 58.2% at placement), under the limit of 75%.
The requests would then run along the band on M2, M4 and M6, which span its
width, and not up through one 12.54 um mouth. The arbiters would stand
farther from the contexts' centroid, which moves wire from the slice's
address path to the request path of cycle 2 (+41.7 ps), so that path must be
timed again. The other changes serve less. Widening channel 4 treats the
symptom, as its 493 nets at 75% of the tracks need about 82 more free
tracks, 1.7 um at about 49 free tracks a micron on M3, M5 and M7, which
channels 1 and 6 (110 and 135 nets) could give. Moving the M5 straps or
changing their pitch moves the hot column but not the share that they take
in every mouth (5% of M3, 6% of M5 and 10% to 17% of M7), though the
specification's mouth table should also count the 16 M3 tracks of their
via pads. The pairs' pins need no change, since their nets leave over the
macros, and padding the slice cells would spread them further into the
channel without taking any net out of its mouth.

8 Not Checked
=============

The SRAM's view is typical only, so the power, the drop and every path
through an SRAM are estimates, and the power rests on that view's clock pin
energy. The DRC deck ran on 50 of the die's 247 windows, and LVS traces metal
to the pins with the SRAMs as black boxes. Global route left 4 gcell edges
over their adjusted capacity in the signed-off run, none short of tracks,
from the bank slices in north channel 4 (section 7). That cause was measured
on run 4 alone, and the layout with the slices held in the band, its nets
across channel 4's mouth and its cycle 2 timing were not run. The gate
scheme and placement target were chosen on trial runs of one placement
each. The project's equivalence check ran on the placed netlist only; the
sign-off command's equiv and rtl checks passed on the routed one. Two mutants
survived sign-off's bench: 26, the bank arbiter's round-robin mask after
reset (E0's 24), and 96, a control mutant holding the word-on-the-bus term of
bank 1's eligibility at 1, which grants a word already on the return bus
again. Rule (b) of F0's SRAM enable proof fails on a copy with that change in
bank 1 alone (``make proof-sram-gate-f0-mutant-fails``, in 4 s). F0's proofs
of the arbiter and of the SRAM gate enables by half run in ``make proofs``
and CI.
The ring chain's first flop stands 114 um from its scan input.
