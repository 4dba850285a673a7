.. ============================================================================
.. status.rst  Release status, sources and open items
.. ============================================================================

======================================================
Vinaros-KMB Kernel-Map Builder: Status and Open Items
======================================================

1 Release 1.7
=============

Release 1.7 is signed off. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit 1750c61 with an empty build folder in
7,051 s. It built A0, B1 and C0 to G0 with the port mends, F1 by its ECO on
its base, which is release 1.6's F0, and ran ``signoff run --release`` on
the eight configurations: ``SIGNOFF PASS`` on all eight, every project
check passed, each of the 68 failing inputs failed, the XORs of B1 and F1
were empty, all 53 judged files were unchanged after the checks and each of
the 68 stages ran once (``runs/release_1_7.rst``). A first attempt from
commit b634753 failed F0's record check, because that commit's recorded
rows were those of the layout without the mends. G0's goal of no gcell edge
over capacity at global route stays open (section 5.14).

1.1 Release 1.6
---------------

Release 1.6 is signed off. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit 87d9886 with an empty build folder in
5,521 s. It rebuilt A0 to F0 and F1 as in release 1.5, built G0 to GDS, and
ran ``signoff run --release`` on the eight configurations
(``runs/release_1_6.rst``). Its results are given in the following table.

.. table:: Release 1.6 run

   ===============================================  ==================================
   Check                                            Result
   ===============================================  ==================================
   Sign-off of the eight releases                   ``SIGNOFF PASS`` on all eight
   Project checks                                   Every check passed on all eight
   Failing inputs of the checks                     Each of the 68 failed
   XOR of the layers below M1, B1 and F1            Empty against A0 and F0
   Files judged by sign-off, after the checks       All 48 unchanged
   Stages of the run                                Each of the 59 ran once
   ===============================================  ==================================

The final DEFs of A0 to F1 equal those of release 1.5, and G0's equals that
of its recorded sign-off run (``runs/layout_g0.rst``, SHA-256
78c438d273e4). G0 draws 71.67 mW against at most 74.1 mW, with setup
+48.0 ps at 833 ps and hold +7.4 ps. Its goal of no gcell edge over
capacity at global route stays open (section 5.14). Later commits added
proof targets to ``make proofs-g0`` and changed documents and run records.

1.2 Release 1.5
---------------

Release 1.5 is signed off. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit 06e382a with an empty build folder in
5,738 s. It rebuilt A0 to F0 as in release 1.4 and built F1 from F0's
routed database by its ECO stage, and ran ``signoff run --release`` on the
seven configurations (``runs/release_1_5.rst``). Its results are given in
the following table.

.. table:: Release 1.5 run

   ===============================================  ==================================
   Check                                            Result
   ===============================================  ==================================
   Sign-off of the seven releases                   ``SIGNOFF PASS`` on all seven
   Project checks                                   Every check passed on all seven
   Failing inputs of the checks                     Each of the 60 failed
   XOR of the layers below M1, B1 and F1            Empty against A0 and F0
   Files judged by sign-off, after the checks       All 42 unchanged
   Stages of the run                                Each of the 50 ran once
   ===============================================  ==================================

The final DEFs of A0 to F0 equal those of release 1.4, and F1's equals that
of its recorded sign-off run (``runs/eco_f1.rst``, SHA-256 7e9a0cb7fa7f).
F1 draws 70.76 mW against at most 74.1 mW, with setup +20.8 ps at 833 ps
and hold +12.5 ps. Later commits gave F1's ECO script one procedure for its
repeater trees, with F1's DEF rebuilt unchanged, added proofs to
``make proofs-f1`` and changed documents and run records.

1.3 Release 1.4
---------------

Release 1.4 is signed off. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit b07e342 with an empty build folder in
5,539 s. It rebuilt A0, built B1 from A0's routed database by the ECO stage,
built C0, D0, E0 and F0, and ran ``signoff run --release`` on
``signoff/kmb.toml``, ``kmb_b1.toml`` and ``kmb_c0.toml`` to ``kmb_f0.toml``
(``runs/release_1_4.rst``). Its results are given in the following table.

.. table:: Release 1.4 run

   ===============================================  ==================================
   Check                                            Result
   ===============================================  ==================================
   Sign-off of the six revisions                    ``SIGNOFF PASS`` on all six
   Project checks                                   Every check passed on all six
   Failing inputs of the checks                     Each of the 50 failed
   Hand-off views                                   All six read back
   XOR of the layers below M1, A0 against B1        Empty
   Files judged by sign-off, after the checks       All 36 unchanged
   Stages of the run                                Each of the 47 ran once
   ===============================================  ==================================

The final DEFs of A0 to E0 equal those of release 1.3, and F0's equals that
of its recorded sign-off run (``runs/layout_f0.rst``, run 4). F0 meets its
power target, 70.76 mW in the release run (71.02 mW in its record run)
against at most 74.1 mW, at 833 ps in D0's die and pins. F0's frozen check
compares with D0's final DEF with D0's SRAMs and nets left out
(``flow/boundary_def.py``), since F0's views do not hold D0's SRAM. The
outline, pins and pin order that it judges are D0's.

Later commits added the SRAM clock wiring check to ``make proofs`` (with the
swap command that ``make sram-gate-swap-fails`` shares, and ``yosys`` among
the commands that CI looks for) and changed documents and run records.
``make signoff`` runs none of them.

Release F1 came later and is not part of release 1.4. Its own sign-off,
``signoff run -j 8 signoff/kmb_f1.toml --record``, gave ``SIGNOFF PASS``
with 29 checks passed in 1,175 s, and the project's checks, the XOR and the
views passed on it (``runs/eco_f1.rst``).

2 Revisions and Sources
=======================

Release A0 is the database that masks go out from, and release B1 is its
metal-only respin with two fixes made from spare cells. C0 to F0 are new
tapeouts on all layers, timed at 833 ps (1.2 GHz), and release F1 is F0's
metal-only respin with a tile error mark made from spare cells. G0 is the
next stepping of F0 on all layers, with the mark made exact. B1 and every
later revision also carry the mends of two faults at the ports, one beat a
cycle past the 2,048th voxel and ``STATUS.busy`` at a rotation, which A0
keeps as errata (``runs/port_mends.rst``). The sources, layout and power of
each revision are given in the following table.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 8 46 46

   * - Revision
     - Sources
     - Layout and power
   * - A0
     - The RTL of commit 5a77037. The RTL was frozen at 1a2ffdb and changed
       once after the A0 closure review (the status snapshot under a core
       reset and the overflow flag's tie, review rows A0C-1 to A0C-6).
     - The released database.
   * - B1
     - A0 with the patches of ``eco/``. A hit needs the entry's valid
       flag, a sticky overflow flag reads in ``STATUS`` bit 1
       (``eco/b1_rtl.patch``), and the two port mends
       (``eco/b1_port_rtl.patch``) with their bench runs
       (``eco/b1_port_tb.patch``).
     - A0's database. It uses ten spare cells and changes no cell, place
       or layer below M1.
   * - C0
     - B1's RTL with ``c0/rtl.patch``, which removes the tie that B1 keeps
       unloaded and sets the revision ties to ``8'hC0``.
     - B1's function at 833 ps in A0's die, with A0's pins, laid out with
       its own settings (``flow/settings_c0.tcl``).
   * - D0
     - C0's RTL with ``d0/rtl.patch``, which sets the revision ties to
       ``8'hD0``.
     - C0's function at 833 ps in a die 15% smaller, 184.68 x 123.12 um,
       with A0's pins in A0's order along each edge, in the floorplan of the
       specification, section 9.6 (``flow/settings_d0.tcl``). It draws
       93.03 mW on the workload test at SS.
   * - E0
     - D0's RTL with ``e0/rtl.patch``, which clocks each SRAM through a clock
       gate of its own, open in cycles where its set may be read or written,
       and sets the revision ties to ``8'hE0`` (specification, section 16).
     - D0's die and pins. It meets the power goal of at most 74.1 mW with
       66.40 mW, against D0's 93.03 mW.
   * - F0
     - E0's RTL with ``f0/rtl.patch``, which stores each entry with a parity
       bit over its key and one over its row and valid flag in two
       ``fakeram7_256x34`` SRAMs a bank word (24 in all), clocks each half
       through a gate of its own, sets a sticky parity flag in ``STATUS``
       bit 2, and sets the revision ties to ``8'hF0`` (specification,
       section 17).
     - D0's die and pins, in the floorplan of the specification, section
       17.6 (``flow/settings_f0.tcl``). It draws 71.44 mW.
   * - F1
     - F0's sources with ``eco/f1_rtl.patch``, which adds the tile error
       mark in bit 31 of a packet's ``tlast`` beat and sets the revision
       ties to ``8'hF1``, and ``eco/f1_tb.patch``, which sets the revision
       that the bench expects (specification, section 18).
     - The routed database of F0 laid out without the port mends
       (``make f1base-final``, whose DEF is release 1.6's F0), edited by the
       ECO stage ``flow/eco_f1.tcl``, which also makes the port mends. It
       uses 19 spare cells, changes no cell, place or layer below M1, and
       draws 70.76 mW.
   * - G0
     - F0's sources with ``g0/rtl.patch``, which reports each bank slice's
       parity checks by the role of the set read, makes the tile error mark
       exact, sends a marked tile without a record as the lost-tile beat and
       sets the revision ties to ``8'h10``, and ``g0/tb.patch``, which sets
       the revision that the bench expects (specification, section 19).
     - F0's die and pins, with every SRAM channel closed to global
       placement, both rows at 6.35 um channels and the north row at the
       core's east edge (specification, section 19.9,
       ``flow/settings_g0.tcl``). It draws 71.44 mW with setup +48.0 ps
       (``runs/port_mends.rst``).

The timing repair of the flow met every path class of C0 and D0 at 833 ps,
so neither has a change of the microarchitecture (``runs/layout_c0.rst``,
``runs/layout_d0.rst``). F0's floorplan holds two rows of six low and high
pairs, one pair a pin channel, with the south row upside down so that the
read data of both rows face the band.

The folders of the repository are given in the following table.

.. table:: Folders

   ============================  ========================================================================
   Folder                        Contents
   ============================  ========================================================================
   ``rtl/``                      SystemVerilog of the block, one module a file
   ``model/``                    Reference model, with the release switch, and the bank-occupancy
                                 estimate
   ``tb/``, ``tests/cases/``     Self-checking testbench, its directed inputs and three proofs
   ``eco/``                      The RTL and testbench changes of releases B1 and F1 as patches, their
                                 design descriptions, and F1's fault bench and review bench of the mark
   ``c0/`` to ``g0/``            The RTL and testbench changes of revisions C0 (over B1), D0 (over C0),
                                 E0 (over D0), F0 (over E0) and G0 (over F0) as patches, their design
                                 descriptions, E0's and F0's proofs of their SRAM clock enables, F0's
                                 parity flag proof, empty SRAM models of E0 and F0 for the proofs and
                                 the wiring check, F0's fault bench with its SRAM model, and G0's fault
                                 bench and review bench with their make rules
   ``constraints/``              Constraints by mode (``func.sdc``, ``shift.sdc``, and those of C0 to G0)
   ``flow/``                     Floorplan, power grid, placement, clock tree, routing, ECO and hand-off
                                 scripts
   ``checks/``                   The project's own checks of the layout, scan, reset, base layers, views
                                 and SRAM clock gate wiring
   ``signoff/``                  Sign-off configurations of A0, B1, C0 to F0, F1 and G0, the locked
                                 limits, and the open goal of G0 (``pending``)
   ``tools/``                    Everything that names the design tools
   ``doc/``                      Specification, interface, review and integration notes, the commands
                                 and continuous integration, and this document
   ``runs/``                     Run records, the run table and layout pictures
   ============================  ========================================================================

3 Power of E0 and F0
====================

E0's saving rests on the SRAM's typical-only view, which charges 1.345 pJ on
every edge of its clock pin whatever ``ce_in`` is. A memory whose clock
energy followed ``ce_in`` would show almost no saving from these gates. With
such a memory D0 itself would draw about 64.1 mW (specification, section
16.2). F0's power rests on the same view in the same way. Its 24 SRAMs count
43.2 mW fixed (1.8 mW each), and its gates, open only for the half that is
read or written, keep the clock pins' share near E0's.

4 Continuous Integration
========================

The steps of ``make ci`` run side by side in five lanes, each in its own
folder, which take 4, 4, 4, 2 and 1 fifteenths of the cores that ``nproc``
counts when CI starts, at least one each, with no more lanes at once than
cores. ``make ci`` sets each step's thread count from its lane. The steps
themselves are given in Commands and Continuous Integration, section 2. The
clean clones that were timed are given in the following table.

.. table:: CI on clean clones, 15 cores

   ========  ======  =====  ===================================  ======================
   Commit    Steps   Time   With                                 Record
   ========  ======  =====  ===================================  ======================
   87e4413   32      593 s  E0's steps                           ``runs/ci_e0.rst``
   e93928f   39      829 s  F0's steps                           ``runs/ci_f0.rst``
   65f0aa6   39      992 s  The proof of mutant 96               ``runs/ci_f0.rst``
   41a3243   39      861 s  The SRAM clock wiring check          ``runs/ci_f0.rst``
   52cadb5   44      930 s  F1's steps                           ``runs/ci_f1.rst``
   69eca43   55      831 s  G0's steps                           ``runs/ci_g0.rst``
   ========  ======  =====  ===================================  ======================

A clean clone of commit b634753, which adds the port bench's two steps,
passed all 57 steps in 1,770 s with ``CI_CORES=6`` while a release run
shared the machine, so that time is not a figure of 15 cores
(``runs/port_mends.rst``, section 6). The proof targets of F0's surviving
mutants joined ``make proofs`` after that commit and were run on their own.

5 Open Items
============

Every revision passed sign-off with the items below, F1 in its own
sign-off run. Each is given with its reason and the record or proof that
bears on it.

5.1 Surviving Mutants
---------------------

Each revision's mutants are drawn from its own RTL, so the port mends gave
B1 to G0 new draws (``runs/port_mends.rst``, section 4). The mutants that
survive sign-off's benches in those draws are given in the following table.
Sign-off's mutant figure does not count the proofs.

.. list-table:: Mutants that survive sign-off's benches
   :header-rows: 1
   :widths: 12 10 28 24 26

   * - Mutant
     - Revisions
     - Change
     - Why the bench cannot see it
     - Proof or record
   * - 6 (24 in E0, 26 in F0 and F1, 27 in G0)
     - All
     - A bit of a bank arbiter's round-robin mask after reset
     - Record order is free at the ports.
     - The proof of the bank arbiter catches it (``make proofs``,
       ``runs/bench_a0.rst``, section 4.5; ``make
       proof-bank-arb-g0-mutant27-fails``).
   * - 107, control
     - A0 to E0
     - The voxel input's ``out_free`` changed while ``load_ready`` is 0
     - It is proved unable to act.
     - ``tb/vox_in_proof.sby`` (``runs/bench_a0.rst``, section 4.4).
   * - 109, control
     - B1 to E0
     - ``load`` inverted in the state update of context 11, which then
       stays busy and is never given a probe
     - The other 23 contexts carry every probe. Only the rate, which stays
       within its goal, and the clock of that group of contexts change.
     - None. No port-level figure of the specification tells 23 working
       contexts from 24, so no test was added. It stays open.
   * - 19 (20 in G0)
     - F0, G0
     - Bank 0's comparison of the sort read set with set 1 in
       ``set_active``, with bit 1 of the read set held at 0, true for read
       sets 1 and 3
     - It adds a clock only for a sort read of set 3, which the sort never
       makes, so it cannot act.
     - ``make proof-sort-roles-f0`` and ``make proof-sort-roles-g0`` prove
       by induction that the sort uses sets 0 to 2 only, and their
       ``-fails`` targets fail on two bad copies. The report names the line,
       not the set, and the comparison with set 2 would stop the sort's
       reads of set 2, which the records would show.
   * - 96, control
     - F0, F1, G0
     - Bank 1's word-on-the-bus term of the arbiter's eligibility held at 1,
       which grants a word already on the bus again
     - It only costs reads. The arbiter proof checks that term on bank 2's
       copy only.
     - Rule (b) of F0's SRAM enable proof fails on a copy with this change
       in bank 1 alone (``make proof-sram-gate-f0-mutant-fails`` and its F1
       and G0 forms).
   * - 98, control
     - F0, F1, G0
     - Bank 0's search request for the low half held at 1, which runs the
       searched set's low gate in every cycle
     - It adds clock edges while ``ce_in`` is low, which changes power and
       no port.
     - Rule (b) of F0's SRAM enable proof fails on a copy with this change
       in bank 0 (``make proof-sram-gate-f0-mutant98-fails`` and its F1 and
       G0 forms).
   * - 109, control
     - F0, F1, G0
     - The voxel input's ``out_free`` taken from ``out_valid_q`` in place
       of its complement, which acts only while ``load_ready`` is 0
     - In that state ``out_free`` has no effect, as mutant 107's proof
       shows.
     - The voxel input's hold proof passes on a copy with this change and
       fails on one whose ``out_free`` ignores ``load_ready``
       (``make proof-vox-in-f0-mutant109`` and its F1 and G0 forms).

The figures are 96.7% of all and 90.0% of control mutants in B1 to E0,
93.3% and 85.0% in F0, 96.7% and 85.0% in F1 and 93.3% and 85.0% in G0,
with F0's, F1's and G0's fault benches. On the design's own bench alone G0
gives 90.0% and 85.0%. The fault benches kill every mutant drawn in the
parity logic and in the mark.

5.2 Rules Left to Proofs
------------------------

Two rules of the flags cannot be timed from the ports, and rest on a proof,
as given in the following table.

.. list-table:: Rules that rest on a proof
   :header-rows: 1
   :widths: 10 45 45

   * - Revision
     - Rule
     - Proof
   * - B1
     - The set and clear of the overflow flag in one cycle. It cannot be
       seen at the ports.
     - ``make proof-b1-flag`` (``tb/overflow_flag_proof.sby``,
       ``runs/bench_b1.rst``, section 4), in ``make proofs``.
   * - F0
     - A parity error in the same cycle as a clear from the ports. The
       fault bench cannot time it.
     - ``make proof-parity-flag`` (specification, section 17.5), in
       ``make proofs``.

5.3 Equivalence of B1's Routed Netlist
--------------------------------------

The project's equivalence tool gives no answer on B1's routed netlist,
which the sign-off command's equivalence and RTL checks prove
(``runs/eco_b1.rst``). The project's tool runs on the placed netlists only.

5.4 Hold Margin at FF
---------------------

The hold margins at FF are given in the following table. D0's and F0's are
on a scan input's path.

.. table:: Hold margin at FF

   ========  ========  ===============================
   Revision  Margin    Record
   ========  ========  ===============================
   A0        14.1 ps   ``runs/release_1_1.rst``
   B1        14.1 ps   ``runs/release_1_1.rst``
   C0        14.8 ps   ``runs/layout_c0.rst``, run 5
   D0        7.9 ps    ``runs/layout_d0.rst``, run 2
   E0        13.5 ps   ``runs/layout_e0.rst``, run 1
   F0        12.5 ps   ``runs/layout_f0.rst``, run 4
   F1        12.5 ps   ``runs/eco_f1.rst``
   ========  ========  ===============================

5.5 SRAM Clock Gate Wiring
--------------------------

The wiring of each enable to its gate in ``kmb`` is checked on the RTL
elaborated flat, for every SRAM of E0 and F0 (``make sram-clock-wiring-e0``,
``make sram-clock-wiring-f0``, ``checks/sram_clock_wiring.py``). Each SRAM's
clock pin must be driven by one gate of its own on ``clk`` and ``scan_en``,
enabled by the OR of its bank slice's enable for its set and half and the
core reset, and its ``ce_in`` must be its bank's chip enable for it. The
check reads the RTL only. The synthesized and routed netlists are held to
the RTL by sign-off's equivalence check.

The check fails on a copy with two enables swapped
(``make sram-clock-wiring-e0-fails``, ``make sram-clock-wiring-f0-fails``),
as does the bench. ``make sram-gate-swap-fails`` and
``make sram-gate-swap-f0-fails`` pass only when the bench fails on such a
copy, which every run did.

5.6 SRAM Gate Duty by Role
--------------------------

``make sram-gate-duty`` gives each SRAM gate's duty by the role of its set
from a sign-off run's activity. Sign-off keeps totals only, so the split
between the load and sort roles and among a bank's three sets is derived,
as E0's record states (``runs/layout_e0.rst``, section 7).

5.7 Hold Buffers on Scan Links
------------------------------

Counted ahead of the repair, most of E0's extra hold buffers came from scan
links between leaves far apart in the clock tree, 406 of E0's 685 endpoints
against D0's 336 (``make hold-causes``, ``runs/layout_e0.rst``, section 8).
F0, with its chains in tree order between end flops beside the ports and
each SRAM gate fed by a buffer of its own, has 400 hold buffers
(``runs/layout_f0.rst``, section 3).

5.8 Key Bits of the Fault Bench in Sort Reads
---------------------------------------------

A flipped key bit 4 to 0 in a sort read sends the entry to the wrong bucket
and then leads the sort to read a word that no entry filled, which a
four-state simulation shows as unknown. The fault bench therefore flips only
higher key bits in sort reads (``runs/bench_f0_faults.rst``).

5.9 Wait Behind the Other Half
------------------------------

In F0 a context whose word is on the bus with the other half waits for its
next grant, up to 21 cycles in a model run against E0's 12. The arbiter
proof does not bound this wait (specification, section 17.2).

5.10 Placed Size
----------------

The placed size is about 40,000 cells against the plan's estimate of about
50,000. The specification replaces the estimate with the measured size
(section 2.1).

5.11 Review Bench Cases of F1
-----------------------------

Two cases of the review bench of F1's mark (``make f1-mark-review``) fail
on F1's sources and stay in as listed misses, so the target ends in
failure. It stands in neither ``make ci`` nor ``make signoff``. The cases
are given in the following table.

.. list-table:: Failing cases of the review bench
   :header-rows: 1
   :widths: 14 58 28

   * - Case
     - Why it fails
     - Design review
   * - ``null_beat``
     - The bench expects a tile whose error removed every record to be
       marked. The interface keeps a null beat all zero (section 4.2), so
       such a tile leaves unmarked and only the flag reports it.
     - Row F1P-1, not taken
   * - ``pad_read``
     - The bench counts as an error the mark of a tile with an odd number
       of voxels whose padding entry, read with the last voxel, failed its
       check. The specification allows that mark (section 18.3, case 3).
     - Row F1P-4, taken as case 3 of section 18.3

The cases ``margins``, ``tokens``, ``reset`` and ``last_read`` pass on
F1's sources, and the bench fails on both bad copies of
``make f1-mark-review-fails``, as it must (design review, resolution of
rows F1P-1 to F1P-8).

5.12 Setup Slack of F1
----------------------

F1's setup slack in ``func`` at SS fell from F0's +30.4 ps to +20.8 ps. The
worst path runs from the QN of ``u_map_writer.out_last_q`` to
``tiles_count[31]``, and that QN now also drives the mark's OR2
(``spare_g23_or2x2_0``). The mark takes every input of its gates before the
port from a QN (specification, section 18.6), and this load is its cost.
The output path to ``m_map_tdata[31]`` keeps +28.3 ps (``runs/eco_f1.rst``).

5.13 Packet Cut by a Core Reset in F1
-------------------------------------

A packet cut by a core reset in mid-packet sends no ``tlast`` beat, so no
mark is sent for its tile, and the core reset clears the parity flag too.
The gather engine shares the core reset and drops the cut packet with its
own state (interface, sections 6.1 and 6.5). F1's fault bench resets the
core in mid-packet and checks the first packet after it (specification,
section 18.7).

5.14 Gcell Edges Over Capacity in G0
------------------------------------

G0's goal of no gcell edge over capacity at global route is missed. The
layout with the port mends leaves 15 edges over their adjusted capacity by
one track each, all horizontal M2 and M4 edges in the band where the
contexts' broadcast nets run, and detailed routing ends with 0 violations
(``runs/port_mends.rst``, section 5). On the earlier layout
routability-driven placement, 100 rounds of congestion removal, a coarser
M5 pitch, interleaved straps and fences for the slices left 2 to 351 edges,
and the count moved between 2 and 11 from run to run with F0's straps
(``runs/layout_g0.rst``, section 6). The goal stands open in
``signoff/pending`` as ``g0_gcell_edges_over_capacity``. Every other goal
of the floorplan is met: no mouth carries more than 95 nets (33% of its
free tracks).

5.15 Hold Slack and Clocks of G0
--------------------------------

G0's hold slack at FF is +7.6 ps, against F0's +14.5 ps. On the earlier
layout it had 214 hold buffers against F0's 400. The skew between the clock gates of the two top
levels' copies is not bounded by a setting, and one trial run's tree
clocked them 41 ps apart, which took 518 hold buffers there
(``runs/layout_g0.rst``, section 5). G0's SLVT share is 21.92% against F0's
17.78%, within the limit of 32% and within the power goal.

