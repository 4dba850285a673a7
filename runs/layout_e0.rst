.. ============================================================================
.. layout_e0.rst  Layout and sign-off of revision E0
.. ============================================================================

=====================================
Run: Layout and Sign-off of E0
=====================================

1 Run 1
=======

Revision E0 is D0's RTL with ``e0/rtl.patch``, which puts a ``clock_gate``
ahead of each SRAM and sets the revision ties to ``8'hE0`` (specification,
section 16). It was laid out by ``make e0-final THREADS=8`` in D0's die, with
D0's pins copied from D0's floorplan, and signed off by
``signoff run -j 6 signoff/kmb_e0.toml --record``. It is the only layout of
E0 so far, and the first attempt of the power plan met the power goal.

Synthesis gave 34,467 cells with 56 clock-gate cells, against D0's 34,854
and 44. The clock-tree stage took the twelve gates off ``clk`` before the
tree was built and hung each one tree level above the leaf buffer nearest
its SRAM, with a BUFx12 behind it to the SRAM's clock pin. Its log gave, for
the first two SRAMs::

   cts: 0 SRAM clock pins and 12 SRAM clock gates taken off clk
   cts: g_bank\[0\].u_bank.u_set0.u_ram  gate g_bank\[0\].g_set\[0\].u_gate.u_icg fed from clknet_leaf_3_clk        1 levels above clkbuf_leaf_62_clk, 11.1 um off
   cts: g_bank\[0\].u_bank.u_set1.u_ram  gate g_bank\[0\].g_set\[1\].u_gate.u_icg fed from clknet_leaf_3_clk        1 levels above clkbuf_leaf_62_clk, 4.5 um off

The nearest leaf stood 3.1 to 28.4 um from the SRAM's pin. Global routing
ended with 7 gcell edges over their adjusted capacity, all with free tracks
(D0: 5), and detailed routing with 0 violations. The final DEF has SHA-256
starting 823ae5a756b0. The sign-off run ended with::

   SIGNOFF PASS kmb_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found D0's outline, pins and pin order unchanged. The
project's checks (``make e0-checks``) passed: floorplan (63.12% starting
utilization, outline and pins equal to D0's floorplan), chains and shift
through all ten chains, reset to known outputs, SLVT 8.15%, spare cells
1.92% with every cell within 22.27 um of a group, and the clock check. Each
of their failing inputs failed.

2 Power
=======

Sign-off gave 65.956 mW on the workload test at SS and 833 ps, against the
goal of at most 74.1 mW. The power by class beside D0's (release 1.2
sign-off, ``runs/power_d0.rst``) is given in the following table, from the
two runs' ``report.json`` (mW).

.. table:: Power by class, E0 against D0

   ==============================  =======  =======  ==========
   Class                           D0       E0       Difference
   ==============================  =======  =======  ==========
   SRAMs, fixed by the limits      40.500   40.500     0.000
   SRAMs, view                     40.598   14.112   -26.487
   Sequential                       4.335    4.368    +0.033
   Combinational                    4.499    4.166    -0.333
   Clock tree and gates             2.769    2.810    +0.041
   Total                           92.702   65.956   -26.746
   Internal                        45.848   19.342   -26.506
   Switching                        4.354    4.232    -0.122
   Leakage                          2.000    1.882    -0.118
   ==============================  =======  =======  ==========

E0 draws 71.1% of D0's power. Almost all of the saving is the SRAMs' clock
pins, whose internal power fell from 38.78 to 12.30 mW. The standard cells
fell by 0.26 mW, mostly in combinational cells and in SLVT leakage
(0.328 to 0.194 mW), with fewer SLVT cells (3,334 against 5,598). The tables by
unit, SRAM and Vt class were written by ``make power-e0-record`` into
``runs/power_e0_units.rst``.

Each SRAM's gated clock runs in the share of cycles given in the following
table, beside its ``ce_in`` duty. Both were read from the sign-off run's
``activity/activity.tcl``: the toggle rate of the buffer that drives the
SRAM's clock pin, over the 2.40094e9 edges a second of ``clk``, and the
static probability of ``ce_in``.

.. table:: Gated clock and enable duty of each SRAM on the workload

   ========  =====  =====  =====  =====  =====  =====
   Bank      Set 0         Set 1         Set 2
   --------  ------------  ------------  ------------
   \         Clock  ce_in  Clock  ce_in  Clock  ce_in
   ========  =====  =====  =====  =====  =====  =====
   0         0.331  0.288  0.330  0.285  0.331  0.290
   1         0.329  0.283  0.333  0.292  0.327  0.286
   2         0.300  0.231  0.309  0.240  0.301  0.238
   3         0.301  0.234  0.302  0.233  0.305  0.241
   ========  =====  =====  =====  =====  =====  =====

On the mean, the clock runs in 31.7% of cycles and ``ce_in`` is high in
26.2%, so 5.5% of cycles clock an SRAM without a read or write. These
include the reset cycles, in which the wrapper passes every edge, and the
searched set's cycles with a request whose word is on the bus. The plan's
estimate of 66.5 to 67.9 mW (section 16.2) took the searched set's gates as
open in 89% to 100% of cycles, and the measured 65.96 mW lies below it.
Section 7 splits the duty by the sets' roles: the searched set's gates were
open in 84% to 92% of cycles.

The figure rests on the SRAM's typical-only view, which charges 1.345 pJ on
every edge of the clock pin whatever ``ce_in`` is. A memory whose clock
energy followed ``ce_in`` would show almost no saving from these gates.

3 Timing
========

The worst paths of sign-off, from ``make signoff-paths SIGNOFF_NAME=kmb_e0``,
are given in the following table beside D0's.

.. table:: Worst paths of E0

   =====  =========  =========  =========  =======================  ==========================================
   Mode   Check      D0         E0         Startpoint               Endpoint
   =====  =========  =========  =========  =======================  ==========================================
   func   setup, SS  +37.9 ps   +25.9 ps   ``m_map_tready``         ``u_map_writer.fill[3]``
   func   hold, FF   +7.9 ps    +13.5 ps   ``spare_g20_flop_1``     ``g_ctx[1].u_ctx.offset_q[0]``
   shift  setup, SS  +593.8 ps  +586.3 ps  ``ring_half_reset_q``    ``u_ring_half_reset_sync.stage1_q``
   shift  hold, FF   +7.9 ps    +13.5 ps   ``spare_g20_flop_1``     ``g_ctx[1].u_ctx.offset_q[0]``
   =====  =========  =========  =========  =======================  ==========================================

Through the flow the worst setup path at SS was on cycle 2 of the bank
step: +16.9 ps after the clock tree (bank 2's ``ret_valid_q`` to set 2's
``addr_in[3]``) and +17.2 ps at global route (``g_ctx[22]`` ``index_q[5]``
to bank 2, set 2), against D0's +21.0 ps at global route on the top levels.
No path to a gate's enable was the worst at any stage, and the flow's own
extraction after routing gave +20.1 ps, so detailed routing was started on
the first global route.

The worst setup path is now the ``m_map_tready`` port path into the map
writer's fill count, which held +50.1 ps in D0. It passes through none of
the new gates or their enables. ``make path-stages`` on the routed E0 with sign-off's SS parasitics
(``LAYOUT_DIR=build/e0/layout SDC_FUNC=constraints/func_e0.sdc
STAGES_SPEF=build/signoff/kmb_e0/parasitics/SS.spef``) gave the classes of
the bank step and of the gates' enables, as given in the following table.

.. table:: Bank step and gate enables at SS, 833 ps (ps)

   ================================  ======  ======  =================================================
   Class                             D0      E0      E0's worst path
   ================================  ======  ======  =================================================
   Cycle 1, read data                +37.9   +39.7   bank 0, set 0 ``rd_out[33]`` to ``g_ctx[17]``
   Cycle 1, return address           +72.0   +77.5   ``g_ctx[6]`` ``busy_q`` to ``g_ctx[22]``
   Cycle 2, context request          +45.0   +35.1   ``g_ctx[19]`` ``index_q[7]`` to bank 2, set 2
   Cycle 2, word on the bus          +52.0   +35.9   bank 2 ``ret_addr_q[7]`` to bank 2, set 2
   Cycle 2, arbiter state            +56.2   +40.7   ``g_ctx[19]`` to bank 2 ``after_last_q[18]``
   SRAM gate enables                 n/a     +74.5   ``g_ctx[12]`` ``select_q[1]`` to bank 0, set 0
   ================================  ======  ======  =================================================

Cycle 1, launched by the SRAMs' clock, kept its slack. The SRAMs are clocked
213.1 to 237.1 ps after the clock port at SS, -14.3 to +9.6 ps from the
registers' mean (D0: 241.1 to 252.2 ps, +2.5 to +13.5 ps), from the clock
check of ``make e0-checks``. The gate's place one level up was therefore
kept and no level was added. The gates' enables, the searched set's
through the 24-input OR, keep 74.5 ps. Cycle 2 lost 9 to 16 ps against D0
with the new tree (clock skew 31.6 ps over all registers at SS, D0 17.8 ps),
and still holds 35 ps.

4 Scan Chains and Their Hold
============================

E0's chains start and end at the flops nearest the scan pins (section
16.4). The clock-tree log gives each chain's ends, for example::

   cts: chain 0  791 flops in ports order, first 3.1 um from its scan input, last 37.9 um from its scan output
   cts: chain 6  791 flops in ports order, first 41.1 um from its scan input, last 44.7 um from its scan output
   cts: chain 9  188 flops in ports order, first 97.8 um from its scan input, last 98.6 um from its scan output

The first flops stand 3.1 to 41.1 um from their pins and the last 27.2 to
44.7 um (chains 0 to 8), against 88 um for D0's chain 6. The ring chain's
flops stand in the ring node, about 98 um away. The first version of the
order cut the chains by angle alone and left chains 5 to 7 with first flops
104.7 to 113.9 um away, because their wedges held no flop near the pins.

The worst hold path of the scan-input class at FF was given by
``make port-hold`` (``flow/port_hold.tcl``, FF libraries only, the flow's
SDC with the sign-off derates) on each revision's routed netlist with its
sign-off FF parasitics, as given in the following table.

.. table:: Worst hold path from the scan inputs at FF

   ========  ========  ================  ====================================================
   Revision  Slack     Startpoint        Endpoint
   ========  ========  ================  ====================================================
   D0        +8.4 ps   ``scan_in[6]``    ``g_ctx[11].u_ctx.cand_row_q[3]``, 88 um from the pin
   E0        +23.8 ps  ``scan_in[5]``    ``g_ctx[18].u_ctx.step_q[1]``
   ========  ========  ================  ====================================================

D0's sign-off gave +7.9 ps on the same path, 0.5 ps below this script's
figure. D0's FF parasitics came from ``signoff run signoff/kmb_d0.toml --only
parasitics`` on the routed D0 of this checkout, whose DEF equals release
1.2's. ``scan_in[5]`` now reaches its first flop through two hold buffers and
an input buffer, inserted by the flow's repair, and the
class is no longer the block's worst. Before repair, at the clock-tree
stage, the worst fast hold was ``scan_in[8]`` to ``spare_g20_flop_0/SI`` at
-33.4 ps. E0's worst hold path at FF, +13.5 ps, is a chain link from a spare
flop to a context's flop. The flow's repair added 1,023 hold buffers, against
D0's 463, for the new tree's larger skew (31.6 ps at SS over all registers,
D0 17.8 ps) and the chains' links from their end flops into their wedges.
They draw 0.02 mW. Section 8 counts the endpoints of each cause ahead of
the repair and finds the chains' order the larger one.

5 Proofs, Bench and Mutants
===========================

E0's bench (the locked bench with ``e0/tb.patch``) passed on the RTL in
``make function-e0`` (6,972 cycles a tile, 1.008 cycles a probe), and
sign-off's bench, gate-level, equivalence and RTL checks passed on the
routed netlist. ``make proof-bank-arb-e0`` proved the arbiter of E0's bank
slice by induction in 74 s, with the locked proof and its file list as they
stand. No other file was needed. The proof's bench leaves the slice's new
ports (``set_clk``, ``set_active``) open, and its SRAM model is empty, so
the SRAMs' clocks play no part in it. ``make proof-sram-gate`` proved the enables,
with ``proof-sram-gate-fails`` failing rule (a) on an enable without the
claim::

   SBY  4:43:17 [../run] engine_0.basecase: ##   0:00:00  Assert failed in sram_gate_proof: sram_gate_proof.sv:109.9-109.32 (_witness_.check_839)
   the proof failed on the enable without the claim, as it must

A copy of E0's sources with each gate in ``kmb`` on the next set's enable
(``set_active[b][(s + 1) % SETS]``) was run through the bench with
``signoff run --only lock,design,bench``, which failed::

   fail run/test=directed: BENCH FAIL at 613.921 ns (cycle 737, run directed): tile 0: unexpected record offset 13 in_row 90 out_row 90

``make sram-gate-swap-fails`` now builds such a copy with two enables
swapped, bank 0's sets 0 and 1, and passes only when the bench fails on it.
All twelve runs failed, the workload first at cycle 1932::

   fail run/test=workload: BENCH FAIL at 1609.356 ns (cycle 1932, run workload): tile 0: unexpected record offset 13 in_row 123 out_row 123

``make proofs`` runs it. ``SWAP_REV`` names the revision, and a revision
with other gates names its own enable line (``f0_GATE_ENABLE`` and
``f0_GATE_SWAP`` for F0's gates per set and half).

Sign-off's mutant check passed at 93.3% of all mutants and 95.0% of the
control mutants (D0: 96.7% and 95.0%), with three survivors:

- Mutant 5 holds bit 1 of the sort's read set at 0 in one of the set
  compares of ``set_active`` in bank 0. It can only clock an idle SRAM in
  extra cycles, or none, so it changes power and no port. Rule (b) of the
  enable proof fails on it, at set 0's compare and at set 1's, which
  ``make proof-sram-gate-mutant-fails`` repeats at set 0's::

     SBY  5:12:18 [../run] engine_0.basecase: ##   0:00:00  Assert failed in sram_gate_proof: sram_gate_proof.sv:112.9-112.33 (_witness_.check_1291)
     rule (b) failed on mutant 5, as it must

- Mutant 24 is D0's mutant 6, the bank arbiter's round-robin mask bit after
  reset, drawn under a new number because the bank slice's text changed.
  ``make proof-bank-arb-fails`` applies it and the arbiter proof fails.
- Mutant 107 is the voxel input's survivor of every revision, proved unable
  to act (``tb/vox_in_proof.sby``).

Sign-off's mutant figure counts none of the proofs. Coverage reached 100.0%
of lines and 99.7% of branches.

6 Sign-off Figures
==================

The main figures of E0's sign-off are given in the following table beside
D0's (``runs/layout_d0.rst``, run 2). D0's record gives one port register
skew, the larger of its two clocks. E0's skew over all registers is the
``clock_skew_ns`` of the sign-off run of section 7 on run 1's DEF
(32.672 ps), whose ``clocks`` items give the port registers' skew by clock
at SS.

.. table:: Sign-off of E0

   ================================  ======================  ======================
   Figure                            D0                      E0
   ================================  ======================  ======================
   Power, workload at SS             92.70 mW                65.96 mW
   Setup slack, func, SS (833 ps)    +37.9 ps                +25.9 ps
   Hold slack, FF, both modes        +7.9 ps                 +13.5 ps
   Setup slack, shift, SS (10 ns)    +593.8 ps               +586.3 ps
   Clock skew, all registers         16.9 ps                 32.7 ps
   Port register skew, clk, ring     6.7 ps, not by clock    17.9 ps, 3.6 ps
   Static drop, SS                   1.04%                   0.70% (4.41 mV)
   Placed cells                      40,243                  40,903
   SLVT share                        13.91%                  8.15%
   Spare cells, farthest             1.95%, 22.28 um         1.92%, 22.27 um
   Die area                          22,737.8 um2            22,737.8 um2
   Router and DRC violations         0, 0                    0, 0
   Coverage, lines and branches      100.0%, 99.7%           100.0%, 99.7%
   Mutants, all and control          96.7%, 95.0%            93.3%, 95.0%
   ================================  ======================  ======================

7 SRAM Gate Duty by Role
========================

``flow/sram_gate_duty.py`` (``make sram-gate-duty``) reads a sign-off run's
activity of the workload test and its final netlist. It finds the SRAMs by
their cell and each one's clock gate by tracing its clock pin back through
buffers to a gate's output, and it fails on a missing or unparsed input
(``make sram-gate-duty-fails``). Sign-off keeps no waveform of the workload,
only each pin's toggle rate and share of time high over the whole run
(``activity/activity.tcl``), so the split by role is derived as follows.

- The share of the run in which each set holds each role comes from the
  flops of ``search_set_q``, ``load_set_q`` and ``other_set_q`` in the sort.
  Set 0 is searched for 0.364 of the run, which includes the first tile's
  load and sort, when no tile is searched yet, and sets 1 and 2 for 0.319
  and 0.317.
- A sort set's gate follows its ``ce_in`` exactly, and every SRAM write is
  the sort's, so in each bank the searched set's clock and reads follow from
  the twelve clock and ``ce_in`` totals, the ``we_in`` totals and the sort's
  read strobe (``read_enable_q``) without approximation.
- The load set is taken to see as many accesses as the sort writes and the
  other sort set as many as it reads, since each pass reads and writes about
  half the tile and the passes alternate between the two sets. The passes'
  mends and odd bucket starts, a few percent of the sort's accesses, are
  left out.
- Within a bank the role totals are shared out among its three SRAMs by the
  time each set holds the role, scaled so that every SRAM's own ``ce_in``
  total is met, and the clock in excess of ``ce_in`` is given to the
  searched role. The core reset, in which every gate is open, covers 0.04%
  of the run and is left in the searched figures.

Each bank's searched SRAM had its clock running in the following share of
the cycles and was read in the share after it: bank 0 0.920 and 0.791,
bank 1 0.916 and 0.788, bank 2 0.838 and 0.637, bank 3 0.835 and 0.635. The
plan took the searched set's gates as open in 89% to 100% of cycles, which
holds for the north row and not for banks 2 and 3. The load and sort roles
clock their SRAMs in 0.054 and 0.019 of their cycles in every bank. The duty
of each gate is given in the following table, over the whole run and over
the cycles of each role of its set. The run is ``signoff run -j 4
signoff/kmb_e0.toml`` on a rebuild of E0 whose final DEF (SHA-256 starting
823ae5a756b0) is run 1's. It passed, and its totals equal those of
section 2.

.. table:: SRAM gate and ce_in duty by role, workload test

   ====  ===  =====  =====  ========  ========  =====  =====
   Bank  Set  All cycles    Searched            Load   Sort
   ----  ---  ------------  ------------------  -----  -----
   \          Clock  ce_in  Clock     ce_in     Clock  Clock
   ====  ===  =====  =====  ========  ========  =====  =====
   0     0    0.331  0.288  0.851     0.735     0.050  0.017
   0     1    0.330  0.285  0.953     0.812     0.055  0.019
   0     2    0.331  0.290  0.966     0.836     0.057  0.019
   1     0    0.329  0.283  0.846     0.720     0.049  0.017
   1     1    0.333  0.292  0.960     0.831     0.057  0.020
   1     2    0.327  0.286  0.952     0.823     0.056  0.019
   2     0    0.300  0.231  0.767     0.579     0.049  0.017
   2     1    0.309  0.240  0.886     0.669     0.056  0.019
   2     2    0.301  0.238  0.870     0.671     0.056  0.019
   3     0    0.301  0.234  0.770     0.584     0.049  0.017
   3     1    0.302  0.233  0.863     0.647     0.055  0.019
   3     2    0.305  0.241  0.882     0.680     0.057  0.020
   ====  ===  =====  =====  ========  ========  =====  =====

In the load and sort roles the clock equals ``ce_in``. Set 0's searched
figures are lower because its share includes the cycles before the first
tile is ready. The gates of the searched set stop 8% of its cycles in the
north row and 16% in the south row, where the banks are read less.

8 Hold Repair by Cause
======================

The flow's repair added 1,023 hold cells to E0, against D0's 463, of which
1,019 and 462 are still hold buffers in the routed netlists (659 and 285
from the clock tree stage, by ``flow/report_hold_buffers.tcl``).
``flow/hold_causes.tcl`` counts the endpoints that the repair has to mend.
``make hold-causes HOLD_REV=d0`` and ``HOLD_REV=e0`` run a scratch copy of
the clock tree stage's own script on each revision's placed database, up to
its ``repair_timing -hold``, and the same for the global route stage, and
sort every endpoint whose hold slack lies below the 15 ps margin by cause.
A path from a port is counted as such. Any other path counts as clock skew
where capture is later than launch by more than the path falls short of
the margin, so that it would pass with the two clocks aligned, and else by
its endpoint. The skew is that of the timed clocks at the path's corner,
with the 5% derates on the parts of the two clock paths below their common
point. Each endpoint is taken at the worse of the two corners. The copies
repeat the stages' own figures after the tree (E0's worst hold -33.4 ps at
FF and hold TNS -2,002.0 ps, D0's -21.2 and -2,373.0 ps), and they count
685 and 336 endpoints ahead of the hold repair, as the repair itself
reported.

The endpoints below the margin at the clock tree stage, after the setup
repair and ahead of the hold repair, are given in the following table by
cause (count, worst slack and the sum of what each falls short of 15 ps).

.. table:: Endpoints below the hold margin before hold repair, clock tree stage (ps)

   ============================  =====  ======  =======  =====  ======  =======
   Cause                         D0                      E0
   ----------------------------  ----------------------  ----------------------
   \                             Count  Worst   Short    Count  Worst   Short
   ============================  =====  ======  =======  =====  ======  =======
   Clock skew, scan links           23    +8.1     30.9    406   -16.5  2,478.2
   Clock skew, SRAM inputs           7    +4.4     44.8     28    +1.5    140.2
   Clock skew, flop data             2   +13.4      2.2      8    +5.1     57.0
   Scan links without skew         135    +5.5    365.4     71    -5.9    188.0
   Paths from ports                169   -17.5  4,176.2    172   -34.6  3,589.7
   All                             336   -17.5  4,619.5    685   -34.6  6,453.1
   ============================  =====  ======  =======  =====  ======  =======

Below 0 ps, D0 had 132 endpoints (-1,763.6 ps in all), every one on a path
from the voxel or ring inputs, and E0 had 161 (-1,336.9 ps): 127 from ports
(124 of them voxel inputs), 32 scan links by skew and 2 other scan links. Of
E0's 406 scan links by skew, 356 end at a flop behind one of the block's
other clock gates (199 in the sort, 100 in the contexts, 51 in the top
levels, 6 in the map writer), and 50 at an ungated leaf. The SRAM gates
themselves account for the SRAM inputs, 28 against D0's 7. There the sort's
write data, address and enable registers are clocked 25.5 to 42.2 ps before
the gated SRAM on these paths, against 17.4 to 32.4 ps before the SRAM in
D0. After global route the repair met 33 endpoints in E0 (22 scan links) and
11 in D0 (6 SRAM inputs).

The scan links below the margin at the same point are given in the
following table by where their two clock paths part.

.. table:: Scan links below the hold margin by clock tree relation

   ==============================  ====  ====
   Launch and capture flops        D0    E0
   ==============================  ====  ====
   On one leaf                     133   68
   On sibling leaves               19    8
   Two levels apart                2     12
   Three levels apart              3     198
   Four or more levels apart       1     191
   ==============================  ====  ====

The difference comes from E0's chain order (specification, section 16.4),
not from its SRAM gates. The chains are cut by the angle of their leaves
seen from the scan pins, and neighbouring leaves in that order seldom share
a branch of the tree. ``flow/report_hold_buffers.tcl`` on the clock tree
stage's database finds 630 of E0's scan links between flops whose clock
paths part three or more levels up, against 29 in D0, whose chains follow
the tree depth first. The capture clock of such a link is later than its
launch by the branches' skew and by the derates on the branches (14.5 ps on
the median of E0's scan links by skew, up to 43.0 ps), where a bare QN to SI
link on one leaf keeps only 9 to 15 ps at FF. So 389 of them fell below the
margin, against 4 in D0. A scratch run of E0's clock tree stage with D0's
tree order (E0's settings with ``scan_order tree``, not kept) left 244
endpoints below the margin ahead of the hold repair, against 685, though
its first flops then stood 65 to 216 um from their scan pins.

A layout with gated SRAM clocks, such as F0 with 24, should therefore do
the following, so that its hold repair comes back toward D0's count.

1. Keep the two flops next to the scan pins as each chain's first and last
   flops, and stitch all the flops between them in the tree's depth-first
   order, cut into chains of equal length, as D0 does. Only the two end
   links of a chain then cross the tree.
2. Clock each gated SRAM no later than the sort registers that write it.
   The SRAM inputs are the part that grows with the number of gates (7 in
   D0, 28 in E0 with 12). If ``make hold-causes`` finds more than E0's 28
   on the placed F0, the gates are fed one level higher
   (``sram_gate_levels``), which also moves the launch of cycle 1 of the
   bank step earlier and costs cycle 2 (+35.1 ps in E0).
3. Run ``make hold-causes HOLD_REV=f0`` on the placed F0 before routing.
   D0 had 336 endpoints below the margin ahead of the hold repair at the
   clock tree stage.

9 Not Checked
=============

The SRAM's view is typical only, so the power, the drop and every path
through an SRAM are estimates, and the saving rests on that view's clock-pin
energy. The DRC deck ran on a sample of the die's windows, and LVS traces
metal to the pins with the SRAMs as black boxes. The bench is seen to fail
on one swap of two enables (``make sram-gate-swap-fails``), not on every
swap; the wiring of every enable in ``kmb`` is checked on the RTL by
``make sram-clock-wiring-e0`` (``checks/sram_clock_wiring.py``), which fails
on the same swap. The split of
section 7 between the three SRAMs of a bank, and between the load and sort
roles, rests on the approximations stated there, since sign-off keeps only
totals of the workload's activity. The chain order and SRAM gate feed of
section 8 were tried only as far as one scratch run of the clock tree stage
with D0's tree order. The two power levers held in reserve
(sort and load registers, SLVT swaps) were not tried, since the goal was met.
