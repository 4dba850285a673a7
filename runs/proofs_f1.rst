.. ============================================================================
.. proofs_f1.rst  Proofs, wiring check and mutants of release F1
.. ============================================================================

=====================================================
Run: Proofs and SRAM Clock Wiring of Release F1
=====================================================

1 Proofs
========

Release F1 is F0's sources with ``eco/f1_rtl.patch`` and ``eco/f1_tb.patch``
(specification, section 18.6). The RTL patch changes ``search_retire``,
``map_writer``, ``kmb`` and, in ``ring_node``, only revision tie 0. The
bank slice, the SRAM pair and the parity flag's logic are F0's, so F0's
proof files are taken unchanged on F1's sources, as the specification,
section 18.7, asks.

Each F1 target copies F1's patched sources (``make f1-sources``,
``build/f1/src``) into a folder of its own, ``build/proof/*_f1`` or
``build/f1/wiring*``, and applies the same bad input as F0's target of the
same rule. The rules are F0's, which take the revision as their stem (or,
for the parity flag, by target), so that F0's targets keep their names,
folders and commands. ``make proofs-f1`` runs the eight targets, and ``make
proofs`` holds none of them. The targets and what each must show are given
in the following table.

.. table:: F1 targets

   ================================  ===============================================================
   Target                            Must show
   ================================  ===============================================================
   proof-bank-arb-f1                 Arbiter proof passes by induction on F1's slice, cover passes
   proof-sram-gate-f1                The 24 enables meet rules (a) to (c), cover passes
   proof-sram-gate-f1-fails          Rules (a) and (b) each fail with the high half enabled by low
                                     requests
   proof-sram-gate-f1-mutant-fails   Rule (b) fails on mutant 96 in bank 1
   proof-parity-flag-f1              Parity flag's next state and snapshot proved, cover passes
   proof-parity-flag-f1-fails        Proof fails on a flag whose clear comes before its set
   sram-clock-wiring-f1              Each of the 24 SRAMs on a gate of its own with its enable
   sram-clock-wiring-f1-fails        Check fails with bank 0's sets 0 and 1 swapped at the gates
   ================================  ===============================================================

2 Results
=========

Every target ran once with the Makefile of commit 9f4fb9f, one make at a
time on the 15-core machine with ``THREADS=4``, after ``make f0-sources
f1-sources``. Times are the wall-clock time of each make, copies included.
Each F1 target gave the verdict that it must, as given in the following
table.

.. table:: F1 results

   ================================  =======  ====================================================  ======
   Target                            Verdict  Key line                                              Time
                                                                                                    (s)
   ================================  =======  ====================================================  ======
   proof-bank-arb-f1                 Pass     ``[../prove] DONE (PASS, rc=0)``, cover the same      75.9
   proof-sram-gate-f1                Pass     ``engine_0 (abc pdr) returned PASS``, cover passes    2.9
   proof-sram-gate-f1-fails          Fails    Rule (a) at line 144, rule (b) at line 154            5.6
   proof-sram-gate-f1-mutant-fails   Fails    Rule (b) at line 155                                  3.3
   proof-parity-flag-f1              Pass     ``[../run_prove] DONE (PASS, rc=0)``, cover passes    1.1
   proof-parity-flag-f1-fails        Fails    ``parity_flag_proof.sv:73``, the set's assertion      1.3
   sram-clock-wiring-f1              Pass     ``PASS sram-clock-wiring     24 SRAMs``               2.2
   sram-clock-wiring-f1-fails        Fails    ``4 of 24 SRAMs wired wrong``                         2.2
   ================================  =======  ====================================================  ======

``make proofs-f1`` then ran the eight again in 94.6 s with the same
verdicts. The lines of the failing inputs were::

   rule (a) failed on the high enable taken from low requests, as it must
   rule (b) failed on the high enable taken from low requests, as it must
   rule (b) failed on mutant 96, as it must
   SBY  1:11:09 [../run] engine_0.induction: ##   0:00:00  Assert failed in parity_flag_proof: parity_flag_proof.sv:73.9-73.23 (_witness_.check_281)
   the proof failed with the clear first, as it must
   FAIL sram-clock-wiring     4 of 24 SRAMs wired wrong: g_bank[0].u_bank.u_set0.u_low: gate g_bank[0].g_set[0].g_half[0].u_gate.u_icg is not enabled by set_active[0] of bank 0 or rst; ...
   the wiring check failed on f1 with two SRAM gate enables swapped, as it must

The assertion lines are those of F0's runs, because the proof files and
the bad inputs are the same.

3 F0's Targets
==============

Before the change and after it, ``make -n`` printed the same commands for
each of F0's targets, for E0's wiring targets, ``sram-gate-swap-fails`` and
``make proofs``, but for the process number in the names of temporary
stamps. F0's targets then ran once each with the same verdicts as before,
as given in the following table.

.. table:: F0 results after the change

   ================================  =======  ======
   Target                            Verdict  Time
                                              (s)
   ================================  =======  ======
   proof-bank-arb-f0                 Pass     77.0
   proof-sram-gate-f0                Pass     2.6
   proof-sram-gate-f0-fails          Fails    5.2
   proof-sram-gate-f0-mutant-fails   Fails    3.0
   proof-parity-flag                 Pass     0.9
   proof-parity-flag-fails           Fails    1.0
   sram-clock-wiring-f0              Pass     1.9
   sram-clock-wiring-f0-fails        Fails    2.2
   sram-gate-swap-f0-fails           Fails    134.6
   ================================  =======  ======

The swapped copy of F0 passed the design group (14 of 14 items) and failed
the bench (0 of 12 items, 132 s), the first failure being ``tile 0:
unexpected record offset 13 in_row 1050 out_row 1050`` in the workload run,
as in ``runs/ci_f0.rst``.

4 Surviving Mutants of F1
=========================

Sign-off's mutant check on F1 (``runs/eco_f1.rst``) left mutants 19, 26,
96, 98 and 109 alive on the locked bench. 26 and 96 are F0's and have their
targets. Each of the other three was traced in sign-off's mutated netlist to
the cell that it changes, and is applied by ``sed`` to a copy of F1's
sources at the same place. Every target checks with ``diff`` that its copy
differs from F1's file in exactly the line meant. The three mutants are
given in the following table.

.. table:: F1's new surviving mutants

   =======  =================================  ==========================  =================================
   Mutant   Change                             Seen at the ports           Met by
   =======  =================================  ==========================  =================================
   98       One term of bank 0's low-half      No, only power              Rule (b) of the SRAM enable proof
            search request held at 1
   19       Bank 0's compare of the sort's     No, it cannot act           Rule (a) of the sort roles proof
            read set with set 1, low half,
            with bit 1 held at 0
   109      ``out_valid_q`` inverted in the    No, it cannot act           The voxel input's hold proof, and
            voxel input's ``out_free``                                     rule (b) of the sort roles proof
   =======  =================================  ==========================  =================================

Mutant 98 makes ``search_request[0]`` of bank 0 always 1, so the low SRAM
of bank 0's searched set is clocked in every cycle. Its ``ce_in`` still
follows the grant, an SRAM clocked with ``ce_in`` low keeps its output,
and the parity check's read strobe takes ``ram_ce`` with ``set_active``,
so no port and no flag can change. The copy sets every term of the OR in
bank 0, which gives the same request. Rule (b) fails on it in the first
step, where bank 0's searched set has no claim and no low-half request.

Mutant 19 sits in the compare with set 1 that feeds ``set_active[1][0]``
of bank 0, not in set 2's select as the ECO record gives it. The held
compare is true for read sets 1 and 3, so the mutant adds a clock of set
1's low SRAM only for a sort read of set 3. The sort's three role
registers reset to 0, 1 and 2 and are only rotated, and its read and write
sets are loaded from them, so set 3 is never read. F0's enable proof,
whose sort inputs are free, fails on the mutant at rule (b) (line 155),
with ``sort_rd_set`` and ``search_set`` both 3 in the counterexample, and
passes on it with ``sort_rd_set`` assumed not 3. These two runs on scratch
copies took about 3 s each and were not kept as targets, because a target
that passes on that failure would rest on a read the sort never makes. The
new proof ``eco/f1_sort_roles_proof.sby`` proves instead, by induction from
a reset, that the sort reads and writes only sets 0 to 2 and that its
roles hold each set once (rule (a)).

Mutant 109 is A0's mutant 107 drawn again (``runs/bench_a0.rst``, section
4.4). It changes ``out_free`` only while ``load_ready`` is 0, when the
hold proof shows that the voxel input holds no word, flush or beat, so it
cannot act. The hold proof passes on it. A copy whose ``out_free``
ignores ``load_ready`` changes the same line and does act, and the proof
fails on it. The hold proof's harness drives ``load_ready`` as the
specification gives it for the sort, which was not proved before. Rule (b)
of the sort roles proof now shows it on F1's sort: ``load_ready`` is 1 in
``LOAD`` alone, is 1 after reset, and falls in exactly the cycle after the
tile's last load word. The harness lets it rise at any time while it is 0.

The new targets and what each must show are given in the following table.
``make proofs-f1`` runs them after F0's eight.

.. table:: Targets of F1's surviving mutants

   ==================================  ===============================================================
   Target                              Must show
   ==================================  ===============================================================
   proof-sram-gate-f1-mutant98-fails   Rule (b) fails on mutant 98 in bank 0
   proof-sort-roles-f1                 Rules (a) and (b) of the sort roles proof hold by induction,
                                       cover passes
   proof-sort-roles-f1-fails           Rule (a) fails on a sort whose read set resets to 3, rule (b)
                                       on one whose ``load_ready`` stays 1 after the last word
   proof-vox-in-f1-mutant109           The hold proof passes on mutant 109, and fails at its first
                                       assertion on an ``out_free`` that ignores ``load_ready``
   ==================================  ===============================================================

Each target ran with the Makefile and proof files of commit 0b6dc57,
one make at a time, after ``make f1-sources``. Times are the wall-clock time
of each make, copies included. The results are given in the following
table.

.. table:: Results of F1's mutant targets

   ==================================  =======  ================================================  ======
   Target                              Verdict  Key line                                          Time
                                                                                                  (s)
   ==================================  =======  ================================================  ======
   proof-sram-gate-f1-mutant98-fails   Fails    Rule (b), ``sram_gate_proof.sv:155``              3.8
   proof-sort-roles-f1                 Pass     k-induction at depth 3, both covers at step 2     1.8
   proof-sort-roles-f1-fails           Fails    Rule (a) at line 106, rule (b) at line 119        2.6
   proof-vox-in-f1-mutant109           Pass     Mutant passes, the acting copy fails at line 88   2.2
   ==================================  =======  ================================================  ======

The first run of ``proof-sram-gate-f1-mutant98-fails`` stopped at its own
``diff`` check, which had piped ``diff`` into ``grep -q`` under the
Makefile's ``pipefail``, and the check now counts lines instead. ``make
proofs-f1`` then ran all twelve targets in 95.0 s, with the same verdicts.
The lines of the new targets were::

   SBY  3:28:29 [../run] engine_0: ##   0:00:00  Assert failed in sram_gate_proof: sram_gate_proof.sv:155.11-155.38 (_witness_.check_1176)
   rule (b) failed on mutant 98, as it must
   SBY  3:28:30 [../run_prove] DONE (PASS, rc=0)
   SBY  3:28:30 [../run_cover] DONE (PASS, rc=0)
   SBY  3:28:31 [../run] engine_0.basecase: ##   0:00:00  Assert failed in sort_roles_proof: f1_sort_roles_proof.sv:106.7-106.35 (_witness_.check_2089)
   rule (a) failed on the read_set copy, as it must
   SBY  3:28:32 [../run] engine_0.basecase: ##   0:00:00  Assert failed in sort_roles_proof: f1_sort_roles_proof.sv:119.7-119.45 (_witness_.check_2112)
   rule (b) failed on the ready copy, as it must
   SBY  3:28:33 [../run] DONE (PASS, rc=0)
   the hold proof passed on mutant 109, which cannot act
   SBY  3:28:34 [../run] engine_0.basecase: ##   0:00:00  Assert failed in vox_in_proof: vox_in_proof.sv:88.9-88.58 (_witness_.check_215)
   the hold proof failed with out_free ignoring load_ready, as it must

Sign-off's mutant figure counts none of the proofs, so F1's stays at
93.3% of all mutants and 85.0% of the control mutants (``runs/eco_f1.rst``).

5 Not Run
=========

The bench run on a copy of F1 with two enables swapped was not added.
When it was left out, F1's fault bench ``eco/f1_mark_fault_tb.sv``, which
F1's sign-off configuration lists, was not yet in the tree, so the bench
group would have failed whatever the swap. The wiring check covers the swap
on F1's RTL.

The arbiter proof has no failing input on F1's slice, as it has none on
F0's. Its failing inputs, mutant 6 and the lowest-first arbiter, run on
A0's slice in ``make proofs``. ``make proofs-f1`` runs in a CI lane of its
own.
E0's targets and the rest of ``make proofs`` were checked by ``make -n``
alone and not run.

The sort roles proof leaves the clock gate cell empty, so the sort's gated
registers step in every cycle there. The rules read only ungated registers
(the roles, the state and ``load_ready``), and every update of those keeps
the rules whatever the other registers hold. The locked bench was not run again on F1's
mutants. E0's mutant 5 was drawn with the same text as mutant 19, and its
target changes the compare with set 0. In F1's elaborated netlist the
compares with set 0 are not equality cells, but E0's mutant report is not
kept, so which compare E0's mutant 5 changed was not checked.
