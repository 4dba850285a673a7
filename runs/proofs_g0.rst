.. ============================================================================
.. proofs_g0.rst  Proofs and SRAM clock wiring of revision G0
.. ============================================================================

================================================
Run: Proofs and SRAM Clock Wiring of Revision G0
================================================

1 Proofs
========

Revision G0 is F0's sources with ``g0/rtl.patch`` and ``g0/tb.patch``
(specification, section 19). The RTL patch adds to ``bank_slice`` the
input ``claim_pad``, the registers ``read_search_q``, ``read_pad_q``,
``search_error_q`` and ``sort_error_q``, and one gate on the return bus's
halves, and it leaves the arbiter, the SRAM enables and chip enables, and
the parity flag's logic in ``ring_node`` as F0 has them. F0's proof files
are therefore taken unchanged on G0's sources, as section 19.8 asks. The
proof harnesses leave ``claim_pad`` unconnected, which the proofs take as a
free input.

Each G0 target copies G0's patched sources (``make g0-sources``,
``build/g0/src``) into a folder of its own and applies the same bad input as
F0's target of the same rule. ``make proofs-g0`` runs the eight targets.
The targets and what each must show are given in the following table.

.. table:: G0 targets

   ================================  ===============================================================
   Target                            Must show
   ================================  ===============================================================
   proof-bank-arb-g0                 Arbiter proof passes by induction on G0's slice, cover passes
   proof-sram-gate-g0                The 24 enables meet rules (a) to (c), cover passes
   proof-sram-gate-g0-fails          Rules (a) and (b) each fail with the high half enabled by low
                                     requests
   proof-sram-gate-g0-mutant-fails   Rule (b) fails on mutant 96 in bank 1
   proof-parity-flag-g0              Parity flag's next state and snapshot proved, cover passes
   proof-parity-flag-g0-fails        Proof fails on a flag whose clear comes before its set
   sram-clock-wiring-g0              Each of the 24 SRAMs on a gate of its own with its enable
   sram-clock-wiring-g0-fails        Check fails with bank 0's sets 0 and 1 swapped at the gates
   ================================  ===============================================================

2 Results
=========

Every target ran once with the sources of commit 2f39d6c, one make at a
time on the 15-core machine with ``THREADS=4``, after ``make g0-sources``.
Times are the wall-clock time of each make, copies included. Each target
gave the verdict that it must, as given in the following table.

.. table:: G0 results

   ================================  =======  ====================================================  ======
   Target                            Verdict  Key line                                              Time
                                                                                                    (s)
   ================================  =======  ====================================================  ======
   proof-bank-arb-g0                 Pass     ``[../prove] DONE (PASS, rc=0)``, cover the same      96.2
   proof-sram-gate-g0                Pass     ``engine_0 (abc pdr) returned PASS``, cover passes    4.0
   proof-sram-gate-g0-fails          Fails    Rule (a) at line 144, rule (b) at line 154            8.1
   proof-sram-gate-g0-mutant-fails   Fails    Rule (b) at line 155                                  4.4
   proof-parity-flag-g0              Pass     ``[../run_prove] DONE (PASS, rc=0)``, cover passes    1.6
   proof-parity-flag-g0-fails        Fails    ``parity_flag_proof.sv:73``, the set's assertion      1.7
   sram-clock-wiring-g0              Pass     ``PASS sram-clock-wiring     24 SRAMs``               3.0
   sram-clock-wiring-g0-fails        Fails    ``4 of 24 SRAMs wired wrong``                         3.2
   ================================  =======  ====================================================  ======

``make proofs-g0`` then ran the eight again in 112.1 s with the same
verdicts. The lines of the failing inputs were::

   rule (a) failed on the high enable taken from low requests, as it must
   rule (b) failed on the high enable taken from low requests, as it must
   rule (b) failed on mutant 96, as it must
   SBY  6:11:31 [../run] engine_0.basecase: ##   0:00:00  Assert failed in parity_flag_proof: parity_flag_proof.sv:73.9-73.23 (_witness_.check_281)
   the proof failed with the clear first, as it must
   FAIL sram-clock-wiring     4 of 24 SRAMs wired wrong: g_bank[0].u_bank.u_set0.u_low: gate g_bank[0].g_set[0].g_half[0].u_gate.u_icg is not enabled by set_active[0] of bank 0 or rst; ...
   the wiring check failed on g0 with two SRAM gate enables swapped, as it must

The assertion lines are those of F0's and F1's runs, because the proof files
and the copies' changes are the same. The proofs say nothing of G0's new
registers, whose behaviour the fault bench and the review bench check
(section 19.8).

3 Surviving Mutants
===================

G0's sign-off with ``--record`` (``runs/layout_g0.rst``, section 10) left
four mutants alive with the fault bench: 27,
bit 0 of bank 2's round-robin mask held at 0 in the subtraction that picks
the first context after the last grant, as mutant 6 of A0; 96, bank 1's
word-on-the-bus term of the eligibility held at 1; 98, one term of bank
0's low-half search request held at 1; and 109, ``out_valid_q`` inverted in
the voxel input's ``out_free``, as in F1. None of them touches the mark.
Each of the first three costs only reads, grant order or SRAM clock cycles,
which no port shows within a bench's run, and 109 cannot act, so a proof
holds each. Three targets were added to ``make proofs-g0`` for them,
beside ``proof-sram-gate-g0-mutant-fails`` for mutant 96, and each ran once
after the others, with the verdicts given in the following table.

.. table:: Proofs of G0's surviving mutants

   ==================================  =======  ====================================================  ======
   Target                              Verdict  Key line                                              Time
                                                                                                      (s)
   ==================================  =======  ====================================================  ======
   proof-sram-gate-g0-mutant-fails     Fails    Rule (b) at line 155, mutant 96                       4.4
   proof-sram-gate-g0-mutant98-fails   Fails    ``rule (b) failed on mutant 98, as it must``          4
   proof-bank-arb-g0-mutant27-fails    Fails    ``the proof failed on mutant 27, as it must``         5
   proof-vox-in-g0-mutant109           Pass,    The hold proof passes on mutant 109 and fails on a    2
                                       fails    copy that ignores ``load_ready``
   ==================================  =======  ====================================================  ======

Sign-off's mutant figure counts no proof, so the four stay survivors of
its run.

