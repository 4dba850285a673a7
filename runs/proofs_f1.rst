.. ============================================================================
.. proofs_f1.rst  F0's proofs and wiring check on release F1's sources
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

4 Not Run
=========

The bench run on a copy of F1 with two enables swapped was not added.
F1's sign-off configuration lists the fault bench ``eco/f1_mark_fault_tb.sv``,
which is not in the tree at commit 9f4fb9f, so the bench group would fail
on the missing file whatever the swap, and its failure would not show the
swap. The wiring check covers the swap on F1's RTL.

The arbiter proof has no failing input on F1's slice, as it has none on
F0's. Its failing inputs, mutant 6 and the lowest-first arbiter, run on
A0's slice in ``make proofs``. ``make proofs-f1`` stands in no CI lane yet.
E0's targets and the rest of ``make proofs`` were checked by ``make -n``
alone and not run.
