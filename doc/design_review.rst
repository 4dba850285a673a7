.. ============================================================================
.. design_review.rst  Findings against the plan and their fixes
.. ============================================================================

=============================================
Vinaros-KMB Kernel-Map Builder: Design Review
=============================================

1 Findings
==========

The architecture plan was reviewed by reading, before any design work, and
the plan was then fixed. Each finding below was shown with a concrete case
worked through the plan step by step. Cycle and rate figures in the cases come
from small reading models, not from the design, and are estimates. Findings
DR-1 to DR-21 are against the plan as a whole. Findings R2-1 to R2-3 came from
a second review of the reset scheme, after the fix of DR-4. Findings A0C-1 to
A0C-6 came from the A0 closure review, a read of the signed-off A0 (RTL,
constraints, flow, run records and layout pictures) before B1 was built on
it. Findings R10-1 to R10-4 came from a read of release 1.0 (README, run
records, constraints, flow, ECO stage, views, layout picture and one clean
release run) before revision C0 was built. Findings R11-1 to R11-4 came from
a read of release 1.1 in the same way. Findings D0P-1 to D0P-9 came from a
review of D0's floorplan plan (sections 9.6 and 12.1.2) by a reviewer who
read only the requirements and the plan and worked its figures through
before the first D0 layout. Findings R12-1 to R12-3 came from a read of
release 1.2 (README, run records, the CI lanes and D0's pictures; no flow
was run for that read). Findings E0P-1 to E0P-8 came from a review of E0's
power plan (section 16) by one reviewer, who read the requirements, the
plan, D0's power record (``runs/power_d0.rst``) and E0's RTL patch, and
worked its figures through before the first E0 layout. Findings F0P-1 to
F0P-8 came from a review of F0's plan (section 17 and interface section
6.4) by one reviewer, who read the requirements, the plan, the sections that
it relies on and E0's RTL, and ran a copy of E0's bench with the bus rules of
section 17.2 as a model, before F0 was routed. Findings F1P-1 to F1P-8 came
from a review of release F1's plan (section 18, the sections that it relies
on, interface sections 4 and 6, and F1's RTL patch) before F1's ECO stage was
written. F1's RTL ran in the review bench (``eco/f1_mark_review_tb.sv``,
``make f1-mark-review``), which flips stored bits through F0's SRAM model and
watches the reads, the rotations and the end tokens inside the design. The
mark's cells were tried on a copy of F0's routed database (the DEF of
release 1.4, SHA-256 e5381610f293, rebuilt by ``make f0-final``), rerouted
and extracted by the flow's own steps and timed as ``make path-stages``
times, with the flow's extraction and not sign-off's. That trial is not kept.
Findings G0P-1 to G0P-5 came from a review of revision G0's plan (section 19,
with sections 4, 5.3 to 5.8, 17 and 18 that it builds on, interface sections
4 to 6, and G0's RTL and bench patches over F0's sources) by one reviewer,
before G0 was synthesized. G0's RTL ran in the review bench
(``g0/review_tb.sv``, ``make g0-review``), which
flips stored bits through F0's SRAM model and watches the reads, the pad
claims, the rotations and the end tokens inside the design. The timing
arguments of sections 18.4 and 19.5 were worked through the RTL cycle by
cycle and checked against the bench's margins. The floorplan part of G0's
plan (the bank slices' regions and the mouth plan) was not written when the
review ended and was not reviewed. G0 was not synthesized or laid out, so
no path of the mark was timed, and the locked bench, the proofs and
gate-level runs were not run on G0 by the review. The fixes below were then
made, and the review bench was run again on G0's RTL with them.

Section numbers in the table refer to the specification unless the interface
is named. A test is a run of the top-level testbench, chosen with
``+test=NAME``. A run is a step of the flow, the sign-off command or one of
the project's own checks, and names its record under ``runs/``. "Planned"
means that the test or run does not exist yet. Every named test passes on the
RTL in the run recorded in ``runs/bench_a0.rst``. Figures of the routed
release A0 come from its sign-off run (``runs/signoff_a0.rst``), which passed,
and from the project's checks on the same database, recorded in section 4 of
that record. Paths through the SRAM rest on its typical-only timing view and
are estimates.

The findings are listed in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A one-voxel tile is searched in about 75 cycles, and the full tile
       behind it takes about 9,300 cycles to load and sort. Rotating the sets
       when the search ends hands a half-sorted set, without its top levels,
       to the search.
     - serious
     - The sets rotate only when the search has drained and the next sort has
       ended, padding and top-level capture included (section 4).
     - Test ``small_full``: an empty, a one-voxel and a 100-voxel tile, each
       followed by a 2,048-voxel tile.
   * - DR-2
     - No search step reads entry 2,047. In a full tile the probe of the
       largest key ends with no candidate, so that voxel misses its own record
       and every neighbour that points at it.
     - serious
     - ``top_levels`` captures entry 2,047, and every context starts with it
       as the candidate (sections 3.4 and 5.6).
     - Test ``full``: a 2,048-voxel tile whose largest-key voxel has
       neighbours, checked record by record.
   * - DR-3
     - The return bus carried one half word while sharing matched on the
       word. With a centre at rank 100, the probes that want entries 100 and
       101 both wait for word 50 and each takes the other's entry.
     - serious
     - Each bank's return bus carries the word address and all 64 bits, and
       each context selects its own half (section 5.3).
     - Tests ``full`` (centres at even ranks 36, 100 and 254 with neighbours
       at the next rank) and ``workload`` (every record checked).
   * - DR-4
     - A three-cycle ``rst_n`` pulse clears the core's toggle, and the ring
       side, sampling every 10 ns, misses it about half the time. A held
       command then runs again, or a snapshot is taken in reset.
     - serious
     - Each domain takes the other's reset pin through a ``reset_sync`` of its
       own, and a crossing half leaves reset only after the other side's copy
       has released (section 6.4).
     - Tests ``core_pulse`` (core pulses of 1, 3 and 20 cycles during ring
       traffic) and ``ring_reset`` (ring pulses of 0.5 to 9.5 ns during core
       traffic), each followed by a checked ring access.
   * - DR-5
     - With ``m_map_tready`` low from power-up, the map buffer's gated clock
       never ticks. From an all-ones start its count stays non-zero and
       ``m_map_tvalid`` is 1 after reset.
     - serious
     - The ``clock_gate`` wrapper ORs its domain's synchronized reset into the
       enable (section 6.1).
     - The reset X check (``make check-reset-x``) with ``m_map_tready`` low
       from power-up, on the RTL and the synthesized netlist: no unknown on
       any control output in 660 samples (``runs/signoff_a0.rst``). It
       failed on a map writer without the reset of ``out_last_q``
       (``runs/checks_first_runs.rst``). The sign-off gate-level runs passed
       every test from three random starts and from all ones, on the
       synthesized and the final netlists (``runs/signoff_a0.rst``).
   * - DR-6
     - Beats {A, B}, {C, -}, {D, E} with ``tlast`` gave entries A, B, C,
       stale, D, E and a count of 5, so a stale entry was sorted and E was
       lost. In a full tile one such beat overruns the set.
     - serious
     - ``vox_in`` packs present slots through a 32-bit pending register, so
       voxel n of a tile is always entry n (section 5.1).
     - Test ``slots``: empty, one-slot and mixed-``tkeep`` beats at random
       places, including a 2,048-voxel tile.
   * - DR-7
     - A core reset at beat 40 of 128 made the block take beats 41 to 128 as
       a new tile and append its records to an open output packet.
     - serious
     - The core reset is the cluster's, shared with the voxelizer and the
       gather engine, so both streams restart at a tile boundary (interface,
       section 6.1).
     - Test ``core_reset``: resets in mid-tile, during a search with the next
       tile sorting, and in mid-output, with the bench's source and sink reset
       alongside, and a beat offered in the first cycle after reset.
   * - DR-8
     - A 35 um grid over the outline gives 24 spare groups, 7 of them on
       SRAMs or the keep-out. That is 480 to 670 spare cells, 1.0% to 1.5% of
       the instances.
     - serious
     - 36 groups of 28 cells (section 11).
     - The spare check (``make check-spares``) on the routed A0: 37 groups
       and 1,038 spare cells, 2.42% of the 42,965 instances
       (``runs/signoff_a0.rst``).
   * - DR-9
     - Pin channels about 43 um apart get no grid point, so a cell at a
       channel's end lies about 50 um from a group. The centre of a 35 um
       square is 24.75 um from its corners, with no margin.
     - serious
     - One group in the middle of each pin channel, and the rest on a grid of
       at most 28 um (section 11).
     - The spare check on the routed A0: every cell within 20.58 um of a
       group (``runs/signoff_a0.rst``). With group g12 removed it failed, the
       farthest cell then 39.65 um away and 13 cells beyond 25 um
       (``runs/checks_first_runs.rst``).
   * - DR-10
     - In a 256-voxel tile every probe's first bank step reads entry 63 or
       191, which lie in two banks. Without sharing those banks carry two
       reads a probe and cap the rate at exactly one probe every two cycles.
       Spreading probes over distant centres raised the reads a probe from
       about 4.7 to 5.8.
     - serious
     - Read sharing is required, and the probes of one centre are issued
       together. Bank fold and probe order are no longer remedies (sections
       5.3, 5.5 and 7).
     - The bank-occupancy model with sharing on and off
       (``runs/model_bank_occupancy.rst``), and test ``workload`` with both
       throughput figures.
   * - DR-11
     - The bank map was said to spread any four consecutive words over four
       banks, but words 3 to 6 fall in banks 3, 1, 0 and 3.
     - minor
     - The claim is limited to aligned groups of four words, which the
       padding writes use (section 3.3).
     - Tests ``slots`` and ``small_full`` (tiles of odd voxel count,
       padded).
   * - DR-12
     - The SRAM of each position that stands in a row's middle channel
       reaches its slice across the neighbouring macros, and the step budget
       had no line for that hop.
     - minor
     - The role multiplexer line of the bank-step budget includes the hop
       (section 12.1).
     - Placed timing at SS reports each step cycle as a class: bank step 1
       +52.3 ps and bank step 2 +26.6 ps with ideal clocks
       (``runs/place_select_fanout_a0.rst``). After routing, the worst setup
       path of the block is a step-1 path, SRAM to context, at +42.4 ps
       (``runs/signoff_a0.rst``). The sign-off run gives no separate figure
       for step 2.
   * - DR-13
     - The ring has no ready signal, and the node is held for two ring edges
       after its reset releases, so a packet in those cycles was lost
       silently.
     - minor
     - The ring master sends nothing in the first three ``ring_clk`` cycles
       after ``ring_rst_n`` rises (interface, section 6.2).
     - Test ``ring``: an access in the fourth ``ring_clk`` cycle after a ring
       reset.
   * - DR-14
     - The scan ports of the ring-domain chain were timed against ``clk``,
       which made an unbounded crossing.
     - minor
     - Those ports are timed against ``ring_clk``.
     - The sign-off sdc and constrained checks passed in ``func`` and
       ``shift``, with every port delayed and every path between the clocks
       timed or bounded in both modes, and the crossings check passed in
       ``func`` (``runs/signoff_a0.rst``). The crossings check does not
       search ``shift``.
   * - DR-15
     - B1's sticky overflow flag had no reset term, and the route from
       ``vox_in`` to the status register was left out of the gate count.
     - minor
     - The flag clears on the clear pulse or the core reset (NOR2 and OAI21),
       uses a spare flop on an ungated leaf, and takes spare buffers on the
       route, about ten cells in all (section 13).
     - Planned: the B1 gate count, and gate-level simulation of B1 from all
       ones. Release B1 has not been started. The hooks that it needs are
       present in the routed A0 (hook check, ``runs/signoff_a0.rst``).
   * - DR-16
     - The bank-step budget under-counted flop clock to output, setup, the
       SRAM hold buffers and the 180 um return bus.
     - minor
     - The budget uses library figures: 690 ps and 755 ps of 937 ps (section
       12.1).
     - Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps
       of uncertainty, ideal clocks: bank step 1 +52.3 ps, bank step 2
       +26.6 ps (``runs/place_select_fanout_a0.rst``). Sign-off of the routed
       A0: +42.4 ps setup at SS (``runs/signoff_a0.rst``). Both are estimates
       on the SRAM's typical-only view.
   * - DR-17
     - The spare groups listed a MUX2, which ASAP7 does not have.
     - minor
     - The groups carry AO22 in its place (section 11).
     - The placement step creates every spare cell from the kit by its cell
       name, AO22 among them, so a name that the kit lacks fails the cell's
       creation and stops the step. The routed A0 holds all 37 groups
       (``runs/signoff_a0.rst``). No run record shows the step stopped on a
       missing cell.
   * - DR-18
     - The plan abutted the backs of macro pairs for a reason that holds in
       another kit, not in ASAP7.
     - minor
     - No row between macros is narrower than 14 um, and every pin channel is
       at least 14 um wide, because the tap step can leave a narrower row
       without taps (section 9.2).
     - The sign-off placement check passed on the routed A0, with every
       cell within 9.94 um of a tap against a limit of 30 um
       (``runs/signoff_a0.rst``). The early sign-off run that ``make ci``
       makes on the placed design checks the taps too, but no run record
       keeps its result.
   * - DR-19
     - The outline was sized from the placed area, while the 53% starting
       utilization counts the synthesized cells and the SRAMs.
     - minor
     - A core of about 25,900 um2, about 197 x 131 um, fixed at RTL freeze
       from the synthesized area (section 9.1).
     - The floorplan check on the routed A0: starting utilization 53.15%,
       die 200.88 x 133.92 um (``runs/signoff_a0.rst``). The check failed on
       a moved pin and a cell in the keep-out (``runs/layout_place_a0.rst``).
   * - DR-20
     - The throughput goals scale with ``NUM_CONTEXTS``. A count near 22 asks
       for 1.45 cycles a probe, beyond the unshared bank bound, and the
       locked goals did not follow the count.
     - minor
     - Read sharing makes the rate reachable, and the goals are rescaled by
       16/``NUM_CONTEXTS`` when the count is set (section 7).
     - Test ``workload`` at 24 contexts, against goals of 1.333 cycles a
       probe and 10,667 cycles a tile.
   * - DR-21
     - A front end that issues one probe every two cycles cannot average 2.0
       cycles a probe once fill and drain are counted.
     - minor
     - ``probe_gen`` and ``top_levels`` issue up to one probe a cycle
       (sections 5.4 and 5.5).
     - Test ``workload``.
   * - R2-1
     - With the ring alone in reset, the core's synchronized request toggle
       and its previous value are both 1. If ``ring_rst_n`` falls just before
       a ``clk`` edge, a ``reset_sync`` output used directly as a synchronous
       reset can clear the previous-value flop while the toggle's second
       stage misses it. The core then executes the held command again or goes
       metastable.
     - serious
     - The other domain's ``reset_sync`` output passes through a
       ``sync_cell`` of the receiving domain, and only that drives the
       crossing half's synchronous reset (section 6.4).
     - Test ``ring_reset`` (three clears, then a ring reset while the core
       maps: no clear runs again), and the sign-off crossing check, which
       passed in ``func`` (``runs/signoff_a0.rst``).
   * - R2-2
     - A ring access that met a core reset was lost, and a status read was
       never answered.
     - serious
     - The ring side answers every core access met by a core reset with the
       response code ``RESET`` (interface, sections 5.2 and 6).
     - Test ``core_pulse``: accesses while ``rst_n`` is low answered
       ``RESET``, and six accesses in flight when it falls all answered.
   * - R2-3
     - After a short ring reset the core half left reset before the ring half
       had been reset, and executed the old command again.
     - serious
     - Each crossing half is held in reset until the other domain's own reset
       synchronizer has released, seen through a ``sync_cell``. The ring
       half's reset is a register, and the core half holds its reset until it
       has seen that register rise and fall (section 6.4).
     - Test ``ring_reset``: ring pulses of 1, 2 and 3 ns just after a
       ``ring_clk`` edge, with no command and with a clear pending.
   * - A0C-1
     - The sign-off limits now carry the throughput goals at 24 contexts and
       the die area. The configuration's own copies of those goals could
       drift from the limits without a failing check.
     - minor
     - The limits are copied in unchanged, and the configuration's copies of
       the goals are removed.
     - The sign-off lock and goals checks (``runs/signoff_a0.rst``,
       section 6).
   * - A0C-2
     - The chains were stitched by location before the clock tree existed,
       so 2,863 scan links joined flops whose clock paths part four or more
       cells up. The 5% derate on their unshared latency made those links
       miss hold at FF, and the flow added 3,111 hold buffers on scan inputs,
       about 7% of the instances.
     - moderate
     - The chains are stitched again after the clock tree, in tree order, so
       that a link stays on one leaf. The flow's hold margin of 15 ps is
       derived from global route against sign-off (section 12.4).
     - ``runs/hold_buffers_a0.rst``: 38 hold buffers on scan inputs. The
       chain and shift checks and sign-off hold at FF (+14.1 ps) in
       ``runs/signoff_a0.rst``, section 6.
   * - A0C-3
     - A core reset that falls in the setup window of the ring side's copy of
       a status snapshot clears part of the snapshot under the copy. The copy
       mixes values from before the reset with zeros, and a read before the
       ring side sees the reset, about two ``ring_clk`` cycles, is answered
       ``OK`` with it.
     - serious
     - The snapshot registers take no reset and change only at a capture, and
       no capture happens while the core half is in reset, so every copy holds
       the values of one capture. ``RESET`` answers still come from the
       synchronized reset state (section 6.4, interface section 5.2).
     - Test ``snapshot_reset``: core resets placed across the ring side's copy
       edge during status reads, each answer ``OK`` with one consistent
       snapshot or ``RESET`` with data 0.
   * - A0C-4a
     - An inverted snapshot request (mutant 8) survived the bench. The core
       captured again before the ring's copy, which the 60 ns bound alone
       allowed.
     - minor
     - Reads in traffic must see a snapshot more than 10 ns old, from the
       two-flop return of the crossing (section 6.3).
     - Tests ``ring_reset`` and ``snapshot_reset`` (``runs/bench_a0.rst``,
       section 4.3).
   * - A0C-4b
     - The core domain's copy of the ring reset pin, stuck inactive with
       ``test_mode`` at 1 (mutant 102, now 101), survived because no run used
       test mode.
     - minor
     - A clear met by a ring reset 20 ps after its request toggle must be
       dropped with ``test_mode`` at 0 and at 1.
     - Test ``directed`` (``runs/bench_a0.rst``, section 4.3).
   * - A0C-4c
     - ``out_free`` of the voxel input with ``out_valid_q`` inverted (mutant
       108, now 107) survived, and its proof had not finished.
     - minor
     - None needed. The mutant differs only while ``load_ready`` is 0, when
       the voxel input holds no word, flush or beat.
     - Proof ``tb/vox_in_proof.sby`` by k-induction, which passes with the
       mutant and fails on an input left open after ``tlast``
       (``make proof-vox-in proof-vox-in-fails``; ``runs/bench_a0.rst``,
       section 4.4).
   * - A0C-4d
     - Bit 0 of bank 2's round-robin mask held at 0 in its subtraction
       (mutant 6) survived. After a reset a lone request of context 0 waits
       a cycle, and a pair with context 0 is served in the other order.
     - minor
     - None. No port shows it, because the word is taken by address and the
       record order is free, and the sign-off bench does not reach inside
       the design.
     - Listed survivor. A one-voxel tile after a core reset and later was
       tried, 479 cycles both times (``runs/bench_a0.rst``, section 4.3).
   * - A0C-4e
     - In B1, a candidate's valid flag held at 1 in context 3 (B1 mutant 17)
       survived, because no far-corner probe passed that context.
     - minor
     - 24 far-corner tiles behind dense clusters of 20 to 120 voxels.
     - Test ``directed``. Copies with the flag held in 9 contexts each failed
       (``runs/bench_b1.rst``, section 3).
   * - A0C-4f
     - In B1, the order of a set and a clear of the overflow flag in one cycle
       cannot be seen at the ports, because both reach the core through
       two-flop synchronizers.
     - minor
     - A proof of the flag's next state on the patched ring node.
     - ``tb/overflow_flag_proof.sby``: prove and cover pass, and it fails with
       the clear first (``make proof-b1-flag``; ``runs/bench_b1.rst``,
       section 4).
   * - A0C-5
     - The specification stated about 50,000 placed cells, and the block
       places 39,532 at the largest context count allowed.
     - minor
     - Section 2.1 gives the measured size by unit as the planned size.
       Nothing is added to reach the estimate.
     - ``flow/cells_by_class.py`` on the routed A0 (``runs/signoff_a0.rst``,
       section 6).
   * - A0C-6
     - The README named the RTL commit of its figures but not the commit of
       the signed-off build, and its targets table mixed planned and measured
       figures.
     - minor
     - The README names the commit of each sign-off run, and its table holds
       measured figures with their run.
     - The release run (``runs/release_1_0.rst``).
   * - R10-1
     - Continuous integration ran its 18 steps one after another and took
       1,941 s on a clean clone, against the 20 minutes that it aims at, and
       C0's steps were still to come.
     - minor
     - The steps run side by side in five lanes of 4, 4, 4, 2 and 1 cores,
       each in its own output folder and with a pinned thread count, and a
       step waits only for the steps whose output it reads. C0's bench,
       placement, floorplan check, equivalence and early sign-off joined, and
       no step was dropped.
     - ``make ci`` on a clean clone: 26 steps passed in 767 s
       (``runs/ci_parallel.rst``).
   * - R10-2
     - The failing inputs of the view checks (``make views-check-fails``)
       ran in neither CI nor ``make signoff``, so a view check that had
       stopped failing would not have been seen.
     - minor
     - ``make signoff`` runs them on the views of every release, after the
       read-back of those views.
     - ``make views-check-fails`` on copies of A0's and B1's views, seven
       bad inputs failing each (``runs/ci_parallel.rst``), and on C0's
       views (``runs/layout_c0.rst``); the release run
       (``runs/release_1_1.rst``).
   * - R10-3
     - The sign-off records quoted verdicts and figures but no path, so a
       reader could not see which path set the slack of a release.
     - minor
     - ``flow/signoff_paths.py`` writes, from a sign-off run's own reports,
       the worst setup path of each mode at SS and the worst hold path at FF
       with their start and end points, checks each slack against the run's
       figures, and fails on a missing report, an unparsed path or a slack
       that disagrees. ``make signoff`` writes it for every release.
     - ``make signoff-paths-fails``: five bad inputs fail. Excerpts in
       ``runs/signoff_a0.rst`` (section 7), ``runs/eco_b1.rst`` (section 9)
       and ``runs/layout_c0.rst``.
   * - R10-4
     - Section 12.1 budgeted the bank step with 247 and 182 ps of margin in
       its two cycles, while the measured slacks were +42 and +27 ps, and no
       run broke a path into the stages of the table.
     - serious for C0
     - ``flow/path_stages.tcl`` breaks the worst path of each bank-step
       cycle, the radix sort and each port class into stages on the routed
       A0 with sign-off's parasitics. Section 12.1 now gives the measured
       stages (key compare 380.5 ps and arbiter 382.7 ps against 150 ps
       each planned) and derives C0's budget at 833 ps from them, with the
       Vt mix as the lever it counts.
     - ``make path-stages`` on A0 (``runs/budget_a0.rst``) and on the routed
       C0, whose worst class is cycle 1 of the bank step at +33.3 ps
       (``runs/layout_c0.rst``); ``make path-stages-fails``.
   * - R11-1
     - The release 1.1 run made B1's ECO stage run twice. The check phase
       reached B1's spare-gate check through a make inside a make, and B1's
       reference netlist was made by a rule that always ran, so the stage ran
       again after sign-off and overwrote the GDS that sign-off had judged.
     - major
     - Every layout stage, the ECO stage and the source copies are redone
       only when the content of what they read changes, by a stamp of
       checksums that is rewritten only on a change. ``make signoff`` records
       the checksums of the files each sign-off judges and checks them after
       the project's checks, logs every stage that runs and fails if one ran
       twice. A layout folder refuses a make with other settings.
     - The release 1.2 run lists the stages that ran, each once
       (``runs/release_1_2.rst``). A0 rebuilt with the new rules gave release
       1.0's DEF.
   * - R11-2
     - C0's revision field read ``8'hB1``, so software and production test
       could not tell C0 from B1 through the ring.
     - major
     - C0's revision ties read ``8'hC0`` (``c0/rtl.patch``) and D0's
       ``8'hD0`` (``d0/rtl.patch``). Each bench patch sets only the revision
       that the ``ID`` register must read. C0 was laid out and signed off
       again in A0's die with A0's pins.
     - ``make function-c0`` and ``function-d0`` in CI; C0's sign-off
       (``runs/layout_c0.rst``, run 5) and the release 1.2 run.
   * - R11-3
     - Mutant 6, bit 0 of bank 2's round-robin mask after reset, survived
       every release with no test, because record order is free at the ports.
     - minor
     - A proof of the bank arbiter (``tb/bank_arb_proof.sby``): a lone
       request is granted in the cycle in which it is raised, and a waiting
       request within 2 x ``NUM_CONTEXTS`` cycles (section 5.3). It runs in
       ``make proofs`` and CI. Sign-off's mutant figure is unchanged, since
       its bench cannot see the mutant.
     - ``make proof-bank-arb`` passes by induction, and
       ``make proof-bank-arb-fails`` fails on mutant 6
       (``runs/bench_a0.rst``, section 4.5).
   * - R11-4
     - The README gave 767 s for CI while the last clean CI run took 648 s.
     - minor
     - Every figure of the README names the run that made it, and the CI
       figure is the latest clean run's.
     - README and ``runs/ci_d0.rst``.
   * - D0P-1
     - The plan put 12 contexts and the bank slices in the SRAM channels. A
       context in the south-west channel is 133.9 um from the north-east
       slice, and cycle 2 then takes 904.5 ps of 833. Every context uses all
       four banks, so no channel is near all of its slices.
     - serious
     - Every context and the slices stay in the band, as the placed C0 had
       them (section 9.6). The sort, the top levels and the map writer move
       out instead.
     - D0 placement runs, distances and paths of the bank step by class
       (``runs/layout_d0.rst``).
   * - D0P-2
     - With the contexts in the middle of the band the placer would put
       4,955 of 6,372 um2 in it (78% before repair, 84% after), above the
       70% target and the 75% limit of the plan.
     - major
     - Top levels and map writer planned in the east column, 70% of the sort
       in the channels; the band is planned at 66%. Regions are measured at
       each placement, and soft guides follow if the placer does not move
       the units.
     - ``flow/region_report.py`` on each D0 placement
       (``runs/layout_d0.rst``).
   * - D0P-3
     - Section 9.6 relied on a tap at each end of every row for 13 um
       channel rows, while section 9.2 says rows under 14 um can lose their
       tap, and the plan named no setting.
     - major
     - The floorplan gives the tap cell as end cap (``tapcell
       -endcap_master``), stated in section 9.6. Every channel row of the
       placed A0 has a tap at each end.
     - The early sign-off's tap check on D0's placed DEF in CI; the full
       sign-off of D0.
   * - D0P-4
     - The channel area counted 504 um2 of halo, so a planned 43% was 49%
       on the rows.
     - minor
     - Channel areas count only the rows inside the halos (3,289 um2).
     - Section 9.6.
   * - D0P-5
     - Section 9.4 put the keep-out at the core's corner and section 9.6 at
       the die's. At the core's corner the strip for the south pins would
       be 6.06 um and the pin span would reach into the keep-out.
     - minor
     - The floorplan and its check place the keep-out at the die's corner.
       Section 9.4 says so.
     - Floorplan check of D0 (keep-out item).
   * - D0P-6
     - The channel width was argued from the SRAM pin pitch, which does not
       depend on it. What it sets is the M5 tracks across a channel's
       mouth, 965, which the planned contexts in the channels would have
       used for about 697 nets.
     - minor
     - Section 9.6 states the mouth's tracks as what the width sets. With
       the contexts in the band the crossing is about A0's.
     - Global-route overflow of each D0 run.
   * - D0P-7
     - The plan said D0 runs C0's netlist (5,522.9 um2) but used 5,524.1 um2.
     - minor
     - D0's netlist differs from C0's in its revision ties. Section 9.6 says
       so.
     - Section 9.6.
   * - D0P-8
     - The 70 um return bus comes from the lower band, not from the
       narrower die, and scaling by distance also shrinks the cells' fixed
       delays, so the 6 and 1 ps gains are upper bounds.
     - minor
     - Section 12.1.2 says so and keeps the 20 ps reserve.
     - Paths by class of D0 (``runs/layout_d0.rst``).
   * - D0P-9
     - The south pins' mean step is 0.223 um, not 0.21. Section 9.2 gave the
       channel pitch as 47.4 um, leaving out the halos (49.4 um). The south
       row ends 8.1 um from the keep-out, against the 14 um of section 9.2,
       which section 9.6 did not replace.
     - minor
     - Corrected in sections 9.2 and 9.6.
     - Section 9.6.
   * - R12-1
     - CI's lanes added up to 16 cores on a 15-core machine, so CI
       oversubscribed its machine, and more so on a smaller one.
     - major
     - Each lane takes a share of the cores that ``nproc`` counts when CI
       starts, in fifteenths (4, 4, 4, 2 and 1), at least one, and no more
       lanes run at once than there are cores. CI prints the core count and
       the lanes' cores. C0's and D0's layout steps left CI for
       ``make signoff``, and E0's came in.
     - CI record ``runs/ci_e0.rst``: 15 cores in lanes of 4, 4, 4, 2 and 1,
       32 steps passed in 593 s on a clean clone of 87e4413; 709 s with
       ``CI_CORES=8``.
   * - R12-2
     - D0's worst hold path at FF (+7.9 ps) was the scan input of chain 6
       to its first flop, 88 um from the pin, met by wire and buffer delay.
     - minor
     - In E0 the two flops nearest the scan pins of each chain are its
       first and last flops, and the rest of the chain runs out and back
       through a wedge of leaves seen from the pins (section 16.4). D0 stays
       as released.
     - ``make port-hold`` on D0 and E0 with their sign-off parasitics at FF
       (``runs/layout_e0.rst``): the worst scan-input hold path went from
       +8.4 ps (``scan_in[6]``, D0) to +23.8 ps (``scan_in[5]``, E0).
   * - R12-3
     - The arbiter proof's waiting bound, assertion (b), was seen to fail
       once on a lowest-first arbiter, with no target that repeats it.
     - minor
     - ``make proof-bank-arb-lowest-fails`` makes that arbiter in a copy,
       leaves out the induction aids and runs a bounded check of depth 52,
       which must fail assertion (b) at its own line. It runs in
       ``make proofs`` and CI.
     - ``runs/bench_a0.rst``, section 4.5: (b) failed at step 48 in 25 s.
   * - E0P-1
     - The searched set's enable holds each waiting request, in its grant
       cycle, in the compare cycle after it and in every cycle that it
       waits, so the set's gates are open in 89% to 100% of search cycles
       rather than at most 85%. About 95% of the saving comes from the sort
       sets.
     - major
     - Section 16.2 gives the searched set's gates 0 to 1.4 mW and E0
       between 66.5 and 67.9 mW. The enable is kept, because it is proved
       and its path meets timing, and the measured duty is recorded.
     - E0's sign-off power (``runs/power_e0_units.rst``, ``runs/layout_e0.rst``).
   * - E0P-2
     - The plan claimed no change to the bank step, but the gate in place
       of a tree buffer moves the SRAM's clock, which launches cycle 1, the
       worst path of D0 (+37.9 ps).
     - major
     - Section 16.3 states the shift and names the fallback (the gate one
       level higher). The layout record gives the SRAMs' clock arrival and
       the slack of cycle 1.
     - ``make e0-checks`` (clock check) and ``make path-stages`` on E0
       (``runs/layout_e0.rst``).
   * - E0P-3
     - The enable path's 250 ps left out the request wire, the claim, the set
       select and the wrapper's reset OR (about 420 ps), and the sort's
       enables were not budgeted.
     - minor
     - Section 16.3 restates the path with those terms, about 420 ps against
       730 ps, and names the sort's enables. Sign-off's clock-gating check
       holds both.
     - Class ``sram_gate`` of ``make path-stages`` on E0.
   * - E0P-4
     - The README and section 16.2 did not say plainly how far the saving
       rests on the SRAM's view. With clock energy that followed ``ce_in``,
       D0 would draw about 64.1 mW and the gates would save almost nothing.
     - major
     - Section 16.2 gives the 64.1 mW case, and the README's power row says
       that E0's figure rests on the view.
     - Section 16.2 and the README.
   * - E0P-5
     - Section 16.3 said that the gates pass the clock in capture. In
       capture ``scan_en`` is low and each gate follows its enable.
     - minor
     - Section 16.3 now says so, and that the enable faults cannot be seen
       at the ports while sign-off sets aside a mutant that changes only an
       idle RAM's pins.
     - Section 16.3.
   * - E0P-6
     - The enable proof's rule (b) restates the RTL, no run showed it failing
       with the claim left out, and it does not cover the wiring of each
       enable to its gate in ``kmb``.
     - minor
     - ``make proof-sram-gate-fails`` removes the claim and must see rule
       (a) fail. A copy of E0 with each gate on the next set's enable was
       run through the bench, which failed.
     - ``runs/layout_e0.rst``, section on proofs and bench.
   * - E0P-7
     - "No unit takes the output in such a cycle" was inexact, since a read
       word is taken in the cycle after its read, whose gate may be closed.
     - minor
     - Section 16.3 says that no unit takes the output after an edge that
       the gate stopped.
     - Section 16.3.
   * - E0P-8
     - The gates' own power is about 44 uW, not 15 uW, the enable logic about
       70 cells, not 40, and there is one enable for each SRAM, not for each
       set.
     - minor
     - Corrected in section 16.2 and 16.3.
     - Section 16.2.
   * - F0P-1
     - D0's floorplan cannot hold 24 SRAMs. Two rows of twelve with one pair
       of halves a pin channel need six channels a row. With D0's 15 um
       channels a row is 197.2 um against a core of 182.52 um, and the south
       row, which must end at 146.54 um beside the pins at the keep-out,
       leaves channels of about 6.3 um. The plan gave no floorplan, and the
       M5 straps at 5.4 um may cross an 8.93 um SRAM only once a supply.
     - serious
     - Section 17.6 gives F0's floorplan: north channels of 12.54 um and
       south channels of 6.38 um, the south row turned over so that both
       rows' read data face the band, with the channel mouths' tracks
       against about 150 nets a pair. The grid and drop are judged by the
       early run and sign-off.
     - Region densities at placement, global route overflow and the
       early run (``runs/layout_f0.rst``); sign-off's grid and drop checks.
   * - F0P-2
     - The search halves' gate enable adds the eligible test's address
       compare (149 ps in RVT in A0's budget, about 86 ps in SLVT) to E0's
       enable path, which kept +74.5 ps at SS, so it may miss. Both
       fallbacks (E0's enable per half at about 75.6 mW, valid and not
       granted last cycle at about 74.5 mW) miss the power goal.
     - serious
     - Section 17.4 states that no fallback meets the goal. The enable
       shares the arbiter's eligible nets and is closed by the layout, with
       the gate's clock level chosen from the path.
     - Sign-off's clock-gating check at SS and the class of the enable in
       ``make path-stages`` (``runs/layout_f0.rst``).
   * - F0P-3
     - The power estimate left out the SRAMs' leakage, 128.9 uW each in both
       views, 3.1 mW for 24 against E0's 1.5 mW, so the total is about
       71.7 mW and up to 73.2 mW, not 68.2 to 71.8 mW.
     - serious
     - Section 17.4 corrected, with the model's 0.883 gate cycles a bank a
       cycle for the searched set.
     - Sign-off's power on the workload test and F0's power by unit
       (``runs/power_f0_units.rst``).
   * - F0P-4
     - With read sharing by half, a context whose word is on the bus with
       the other half loses its place in the round robin. In the model the
       longest wait for one step rose from 12 to 21 cycles, and the arbiter
       proof's bound (b) counts no wait while the word is on the bus.
     - minor
     - None in the RTL: an arbiter that took the half into its eligibility
       would grant a request whose word is on the bus, which the locked
       proof forbids. Section 17.2 states the wait and that the proof does
       not bound it.
     - The bench's watchdog and throughput figures (7,062 cycles a tile,
       1.018 cycles a probe against 10,667 and 1.333).
   * - F0P-5
     - With N odd the probe generator's last claim reads and checks the
       high entry of word (N-1)/2, which is padding and is not used.
     - minor
     - None in the RTL, since the entry is stored data and an error in it is
       a real one. Section 17.3 and the interface state that this check can
       set the flag without a wrong record.
     - Section 17.3.
   * - F0P-6
     - If the read strobe and error registers had no reset, a reset of two
       edges after power-up could leave a check of a word read at random
       during it and set the flag.
     - minor
     - The strobes, the error registers and the flag are cleared by the
       core reset, and section 17.3 says so.
     - Gate-level runs of sign-off from random starts with the locked bench,
       which reads ``STATUS`` exactly.
   * - F0P-7
     - Section 5.2 let the mend of entry N-1 skip its read only in the fourth
       pass, while the claim that every read word was written needs it in
       every pass.
     - minor
     - Section 5.2 now says every pass, as the RTL does.
     - Gate-level runs from random SRAM contents with odd tiles.
   * - F0P-8
     - The test plan had gaps: rule (b) of the enable proof as first worded
       failed on the plan's own enable, no proof covered the parity flag's
       order against a clear, the crossing list lacked the parity snapshot,
       and the fault cases left out the mend read.
     - minor
     - Rule (b) states the enable's definition. ``make proof-parity-flag``
       proves the flag's order and snapshot and fails on a flag whose clear
       comes first (``make proof-parity-flag-fails``). The parity snapshot
       is in the qualified crossing. The mend read is a case of the fault
       bench.
     - ``make proofs``; the fault bench (``runs/layout_f0.rst``).
   * - F1P-1
     - A tile of one voxel whose entry loses its valid flag in the SRAM of
       the searched set. The probe generator's claim and step 0 of each probe
       read the entry and fail the row parity check, the flag is set, and the
       hit test finds no record. The packet is then a null beat, and bit 31
       is ``out_mark_q`` ANDed with ``out_keep_q``, so it leaves as 0. The
       gather engine takes it as a tile without records. Any tile whose
       error removes every record does the same, against section 18.1.
     - serious
     - Bit 31 is ``out_mark_q`` alone, through an inverter from its QN in
       place of the NOR2, so a null beat carries the mark with ``tkeep`` 0.
       Section 18.1 and interface section 4.2 say that a null beat may carry
       bit 31 and nothing else, that without an error it stays all zero, and
       that an empty tile's null beat may be marked in the cases of section
       18.3.
     - ``make f1-mark-review``, case ``null_beat``: fails on the plan's RTL
       (null beat, mark 0, flag 1, entry read 8 times). A copy with the fix
       passed it and the ``margins`` and ``tokens`` cases, and the locked
       bench's ``small_full`` and ``directed`` tests passed on that copy.
   * - F1P-2
     - ``out_mark_q`` loads with the output beat, so its select is on the
       ``m_map_tready`` input path, which F0 meets with +54.1 ps at
       ``out_last_q`` and +35.8 ps at ``out_valid_q``. The cells of section
       18.6 give no reset term for ``out_mark_q``, which the RTL has. With the
       reset as an AND2 after the AO22, the trial with the spares of group
       g24 (7.2 um away) missed by 22.4 ps. The spares of the retire stage's
       change are also nearest g24 (11.9 um from ``end_q``), which holds two
       flops, two AO22 and two AND2 of the three flops, three AO22 and four
       AND2 that the two units need, so a nearest-first choice in the wrong
       order sends the mark elsewhere: with g23 (18.5 um) the trial kept
       +0.2 ps, with g5 (21.5 um) it missed by 8.4 ps and bit 31 by 0.7 ps.
     - serious
     - ``out_mark_q`` takes five cells: the flop, an inverter, an AND2 of the
       head end and bit 0, an AND2 of the core reset on that side, and the
       AO22 last into the D pin, so the input path passes one spare gate. Its
       cells come from g24 before any other change takes a spare, and the
       retire stage's from g23 and g21. The AO22 takes the load select from
       a spare inverter of the hold select's buffer rather than loading the
       inverter of ``out_last_q``, whose slack fell to +37.9 ps in the trial.
       The path is a class of ``make path-stages`` on F1, and sign-off at SS
       decides it. Section 18.6 counts the reset's AND2 and the select's
       inverter, less ``tile_error_q``'s AND2 (F1P-6), 17 to 21 cells.
     - Trial, g24, reset on the head side: +10.9 ps at the spare flop, bit 31
       +36.7 ps, hold at FF +44.0 ps in the router's own report. The
       inverter for the select was not tried.
   * - F1P-3
     - The interface document, from which the gather engine is built, has no
       word of F1: its record format gives bits 31:27 as 0, the revision
       table ends at ``8'hF0``, and section 6.4 tells software to drop the
       tiles in flight on the flag, with no mark and no list of the packets
       that may be marked for the other tile.
     - major
     - Interface section 4.1 gives bit 31 of the ``tlast`` beat as the mark,
       4.2 the null beat's mark (F1P-1), a new section 4.5 the rule and the
       packets that may also be marked (sections 18.1 and 18.3 seen from the
       port, F1P-4 included), 5.3 the row ``8'hF1``, and 6.1 and 6.4 the
       mark under a core reset, a ring reset and the clear.
     - Planned: F1's fault bench checks every packet against the
       interface's rule as written there.
   * - F1P-4
     - A tile of 255 voxels with a parity bit of entry 255 flipped. That entry
       is padding and a top-level entry, so no search step reads it, and the
       probe generator's last claim of word 127 reads it whole and fails. The
       tile's records are exact, and its packet is marked, a case that
       neither section 18.1 nor section 18.3 names (the flag's case of
       F0P-5).
     - minor
     - None in the RTL, since masking the claim's high half needs logic in
       F0's slices. Section 18.3 adds the case: with N odd, the packet of
       tile N may be marked for an error in entry N, which its probe
       generator reads.
     - ``make f1-mark-review``, case ``pad_read``: fails on the plan's RTL
       (951 exact records, mark 1, one read of the entry).
   * - F1P-5
     - Case 3 of section 18.3 and the first row of section 18.5 cannot
       occur. An event in the rotation cycle needs a read two cycles before
       it. The sort's last read is a mend read, followed by its write, the
       next pick, the padding state and the ready state before the rotation,
       and the search's last read comes before its end token, which the
       rotation waits for.
     - minor
     - Section 18.3 replaces case 3 by the statement that no event falls in
       a rotation cycle, and the fault bench asserts it, as the review
       bench does.
     - ``make f1-mark-review``, case ``margins``: 18 rotations of empty,
       1-, 3-, 255-, 256-, 2,047-, 2,048- and 2,049-voxel tiles under 30%
       back-pressure, the nearest read strobe 9 cycles before a rotation and
       no event in a rotation cycle.
   * - F1P-6
     - Only ``sort_error_q``'s reset can be seen at the ports. ``tile_error_q``
       is written at the rotation before any end token reads it, and
       ``out_mark_q`` counts only with ``out_keep_q``, which the reset clears
       and which loads with it. Copies without either reset passed the review
       bench's ``reset`` case, so mutants there survive, and section 18.7's
       failing input for a reset holds for one register of three.
     - minor
     - ``tile_error_q`` loses its reset in the patch, which saves its AND2,
       and section 18.5 says that it is written at the first rotation after
       the reset. ``out_mark_q`` keeps its reset, which F0's select nets
       carry anyway (F1P-2), and is listed as a survivor with that reason.
     - ``make f1-mark-review-fails``: the ``reset`` case fails on a copy
       without ``sort_error_q``'s reset. The copies without the other two
       resets passed it.
   * - F1P-7
     - The fault model flips a bit at once, after the next write of the
       word, or until the first read, so it cannot aim at a tile's last
       read, and section 18.7 asks the bench to fail on a mark that misses
       that read. The margin is also wider than the ``tlast`` argument of
       section 18.4 needs: with a one-voxel tile the end token entered the
       buffer 6 cycles after the last read strobe, and a copy with the
       parity event 4 cycles late to the retire stage still marked the tile.
     - minor
     - The fault bench aims a flip as the review bench does: a first run
       names the tile's last searched-set read, and a second run with the
       same seed flips a parity bit in the cycle of that read until it is
       read. Its failing input delays the event five cycles.
     - ``make f1-mark-review``, case ``last_read`` (one read flipped, tile
       marked), and ``make f1-mark-review-fails`` (the same case fails with
       the event five cycles late).
   * - F1P-8
     - The end token's AO22 replaces offset bit 0 on its way to the buffer,
       but the net that carries that bit in F0 also feeds ``offset_q[0]``'s
       own hold gate. Moving every load changes that register's next state
       while ``end_q`` is 1, which the RTL does not, and the equivalence check
       fails.
     - minor
     - The ECO stage moves only the 16 loads that reach the buffer's
       registers, and keeps the register's own hold gate and its scan
       neighbour on the plain bit, as B1's hit test did with the equal flag
       (section 13).
     - Planned: sign-off's equivalence check on the routed F1.
   * - G0P-1
     - A tile of 191 voxels, all with y of 64 or more, so that every key
       has bit 19 set. Entry 191, the padding beside the last voxel, is the
       high half of word 95 (bank 0, address 23), and step 6 of every probe
       above the 128th entry reads it. When the probe generator's last claim
       reads word 95, contexts waiting for that word take the high half from
       the return bus, since the claim drives ``ret_half`` as both halves.
       The check of that half is kept from the tile window by
       ``read_pad_q``. With key bit 19 of entry 191 flipped for that read
       alone, contexts 17 and 18 took the key ``20'h7FFFF``, one of them
       passed every voxel, and a record was lost: 1,570 of 1,571 records,
       flag 1, mark 0. Section 19.1 requires the mark for an error in a
       read that a search step uses. In 24 seeds the claim's high half was
       taken by 1 to 4 contexts every time, and the flip lost a record in 2
       of them, all 24 unmarked (seeds 1 to 24, run by hand).
     - serious
     - The pad claim puts only its low half on the bus:
       ``ret_half_q <= search_half & ~{claim_here && claim_pad, 1'b0}``, one
       gate in each slice. The SRAMs still read both halves, so the
       enables of section 17.2 and their proof stand, and the arbiter does
       not look at the halves. A context waiting for entry N is then
       granted a read of its own, which is checked, as in the wait of
       section 17.2. Section 19.2 says so.
     - ``make g0-review``, case ``pad_share`` with seed 4: on G0's RTL
       with the fix, 1,571 exact records, no mark and flag 1. Case
       ``pad_share_unfixed``, the same flip on a copy without the fix,
       fails as it must (one record missing, no mark).
   * - G0P-2
     - Sections 19.1 and 19.6 say that an error in the padding entry beside
       an odd tile's last voxel marks no tile, but search steps read that
       entry too. Entry N lies on the search path at step b, b being the
       number of trailing ones of N, so only N = 128k - 1 (the top-level entries, the case of
       F1P-4) keeps it from the bank steps. In a one-voxel tile step 1 of
       every probe reads entry 1. With its key parity bit flipped the tile's
       one record is exact and the packet is marked, and with 101 voxels the
       entry was read 58 times and 507 exact records were marked. The RTL is
       right to mark: with the voxel at (126, 127, 63) and entry 1's valid
       flag flipped, the far-corner probe hits the padding entry and the
       record ``27'h000000E`` (offset 14, in_row 0), which the tile does not
       hold, leaves in a marked packet.
     - major
     - None in the RTL. Sections 19.1 and 19.6 limit the exclusion to the
       probe generator's read of that entry: an error there sets the flag,
       and marks the tile when a search step of the tile reads the entry
       as well, which happens in every odd tile with N other than 128k - 1
       whose probes pass its last key.
     - ``g0-review`` cases ``pad_search``, ``pad_search_wide`` and
       ``pad_search_corner`` failed against the rule as first written. They
       now expect the fixed rule (marked, and for the far corner a record
       that the tile does not hold) and pass on G0's RTL. ``pad_read``
       (255 voxels, entry 255) passes unmarked.
   * - G0P-3
     - Section 19.5 has G0's fault bench assert that no SRAM is read from two
       cycles before an end token enters the buffer until the next rotation.
       The sort of the next tile reads the sort sets in that window whenever
       the search ends first, as for a one-voxel tile before a 2,048-voxel
       tile (DR-1). In 17 rotations of fault-free traffic under 30%
       back-pressure, 20,780 sort-set read strobes fell in it, and none of
       the searched set.
     - minor
     - The assertion names the searched set, as section 18.4 does. The rest
       of the margin claim holds: the nearest read strobe came 9 cycles
       before a rotation, no event came one or two cycles after one, and the
       end token left at least 6 cycles after the last searched-set strobe.
     - ``g0-review`` case ``margins_as_written`` (the assertion as first
       worded) fails as it must, and case ``margins`` passes with the
       searched-set assertion, which section 19.5 now gives.
   * - G0P-4
     - The interface document, from which the gather engine is built, has no
       word of G0. Section 4.1 gives every beat ``m_map_tkeep`` ``8'h0F``,
       4.2 sends a tile without records as the all-zero null beat, 5.3 ends
       the revision table at ``8'hF1`` and gives ``TILES`` as tiles whose
       last record has left, and 6.5 keeps F1's rule (a lost tile unmarked,
       marks for the other tile and for padding). A sink written from it,
       F1's review bench on G0's RTL, took the lost-tile beat as
       ``malformed record beat 0000000080000000`` and counted a record.
     - major
     - Interface sections 4.1 and 4.2 give the lost-tile beat (``tkeep``
       ``8'h08``, bit 31 alone) beside the null beat, 5.3 the row ``8'h10``
       and ``TILES`` counting every ``tlast`` beat, and 6.1, 6.4 and 6.5
       G0's exact rule with the padding case of G0P-2.
     - The interface sections were brought to G0. ``g0-review`` case
       ``f1_sink_lost_tile``, F1's sink on G0's lost-tile beat, fails as it
       must. G0's fault bench checks every packet against the interface's
       rule (``make g0-mark-bench``).
   * - G0P-5
     - Section 19 has no tests and proofs, where sections 17.5 and 18.7 have.
       The fault bench that section 19.5 names does not exist, no failing
       input is named, F1's fault bench checks F1's rule (null beat all
       zero, marks for the other tile) and cannot run on G0 unchanged, and
       the proofs of the bank arbiter, the SRAM enables, the parity flag and
       the SRAM clock wiring are not named on G0's sources, though
       ``bank_slice`` gains a port and four registers.
     - minor
     - A section 19.8 lists G0's fault bench (lost tile, both directions of
       the other tile, the padding read by the claim alone and by search
       steps, the shared pad claim of G0P-1, the last read, end tokens
       behind a held sink, a core reset in mid-packet, a ring reset and a
       clear), its failing inputs (the search and sort events swapped, the
       pad mask on both halves, a mark without ``tlast``) and the proofs
       rerun on G0's sources with theirs.
     - Section 19.8 was added. ``make g0-mark-bench`` and
       ``make g0-mark-bench-fails`` (G0's fault bench and its bad copies),
       ``make proofs-g0``.

The review of F1's plan found no fault in the following, worked through the
RTL and the runs named. The two windows bound every read of a tile: the
sort's reads end at least 9 cycles before their rotation, no searched-set read
came between an end token and the next rotation, and the end token entered
the buffer at least 6 cycles after the last read strobe of its tile, where 2
are needed (case ``margins``). The probe generator claims only words 0 to
ceil(N/2)-1, no grant goes to a word on the bus, and the top-level entries
come from the sort's writes. Several end tokens behind a held sink, a ring
reset and a clear in between kept each tile's mark (case ``tokens``), and a
core reset in mid-packet left the next tiles unmarked with exact records
(case ``reset``). The mark never appeared on a beat without ``tlast``, and no
tile was marked in fault-free traffic of every size, 2,049 voxels included.
The end token's offset bit 0 reaches no output and no counter, since the hold
register that takes it is not valid. F1's reference synthesis keeps the three
registers apart from every other. In F0's netlist the equations of
``sort_error_q`` and ``tile_error_q`` find their nets: the complement of the
parity event at the AND4 of the four slices, at the south edge, both
polarities of ``rotate``, ``end_q`` and ``offset_q[0]`` at the retire stage,
and a port buffer on the tie of ``m_map_tdata[31]``. Their paths leave wide
margins on F0's routed database: parity event to the flag +346.1 ps, rotation
to the retire stage +261.5 ps, ``offset_q[0]`` to the buffer +532.2 ps and
``end_q`` to the buffer +199.8 ps. The spare flop of the trial was clocked at
``out_last_q``'s arrival, so the port registers' skew stays F0's.

The findings were resolved as follows when F1's ECO stage was written. The
figures are from F1's sign-off with ``--only equiv,rtl,frozen,slack`` on the
routed F1 and from ``make f1-mark-review`` on F1's sources
(``runs/eco_f1.rst``).

* F1P-1 was not taken. The statement of work keeps an empty tile's null beat
  all zero, and the interface calls a tile without records empty (section
  4.2), so bit 31 of a null beat stays 0. Section 18.1 and interface section
  6.5 state that a tile whose error leaves it without a record is not marked
  and only the flag reports it. Case ``null_beat`` of the review bench still
  fails and stands as a listed miss.
* F1P-2 was met otherwise. The mark reads the held record in the cycle after
  the load, which then holds the end token, so neither the load's select
  nor the head's multiplexer feeds a new gate. The only new load on the
  ``m_map_tready`` path is a spare flop on the hold term, and every gate of
  bit 31 takes its inputs from a QN. Sign-off gave +20.8 ps at SS, at
  ``out_last_q`` to ``tiles_count``, and +28.3 ps at ``m_map_tdata[31]``.
* F1P-3 was taken in interface sections 4.1, 5.3, 6.1 and 6.4 and a new
  section 6.5.
* F1P-4 was taken as case 3 of section 18.3. Case ``pad_read`` of the review
  bench counts that mark as an error and still fails, a listed miss.
* F1P-5 was taken in sections 18.3 and 18.5.
* F1P-6 was not taken. The resets of ``tile_error_q`` and ``out_mark_q``
  stay, because the core reset clears the core's state, and a surviving
  mutant is met by a test, not by a change of the design.
* F1P-7 is met by the review bench's case ``last_read``, which passes on
  F1, and by ``make f1-mark-review-fails``, which fails on a parity event
  five cycles late.
* F1P-8 was taken: the ECO stage moves only the 16 loads that reach the
  record buffer's bit 0.

The review of G0's plan found no fault in the following, worked through the
RTL and the review bench. Each slice takes a read's role from
``search_set`` in the cycle of the read, and the roles change at the edge
that raises ``rotate``, so no read is tagged with the other role. A search
read granted in cycle c is held in ``tile_error_q`` from cycle c+3, and
``end_q`` rises in cycle c+5 at the earliest and the rotation comes in
cycle c+7 at the earliest.
The sort's last read of a full tile is a mend read at least five cycles
before the rotation. A search read of tile 0 while tile 1 (2,048 voxels) was
sorted marked tile 0 alone, and a sort read of tile 3 while tile 2 waited
behind the held sink marked tile 3 alone (case ``other_tile``). The lost-tile
beat left as ``tkeep`` ``8'h08`` and data ``64'h80000000``, and ``TILES`` (3)
and ``RECORDS`` (1,224) matched the beats transferred (case ``lost_tile``).
A flip that only a one-voxel tile's last read saw marked that tile (case
``last_read``), and a core reset in mid-packet left the next tiles unmarked
with exact records (case ``reset``). Fault-free traffic of every size, 2,049
voxels included, marked no packet and set no flag (case ``margins``).
