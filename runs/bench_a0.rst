.. ============================================================================
.. bench_a0.rst  Testbench, coverage and mutants on the A0 RTL
.. ============================================================================

==================================================
Run: Testbench, Coverage and Mutants on the A0 RTL
==================================================

1 Run
=====

``signoff run signoff/kmb.toml --only lock,design,bench,coverage,mutants``
ran on the RTL at 24 contexts, six jobs, with the result below. Gate-level
runs, equivalence and every layout check were not part of this run.

2 Cause and Fix Before It
=========================

The first sign-off bench run failed in ``core_reset``. A core reset of five
cycles came while a full tile was searched and the next tile sorted, and
records of the dropped tile left about 35 ns after the reset, ahead of the new
tile. A four-state run of the same test with the simulator showed the probe
generator starting again without a rotation. Its word count had no reset, so
``busy_q`` was set again from the old count in the first cycle after the
reset. The count, the word index and the odd-count flag now reset. All ten
runs then passed, in the simulator in four states and in the sign-off bench.

3 Results
=========

The results of the run are given in the following table.

.. table:: Function checks

   ==========  ======  ======================================================
   Check       Result  Figures
   ==========  ======  ======================================================
   lock        pass    locked limits equal and included
   design      pass    14 of 14 items
   bench       pass    10 runs, 8.0 s of simulation in all
   coverage    pass    lines 100.0%, branches 99.4%
   mutants     pass    90.0% overall, 90.0% in control logic
   ==========  ======  ======================================================

The mutant check caught 90.0% of the mutants drawn over all modules and 90.0%
of those in control logic, against bars of 85% and 70%. Five mutants
survived:

::

   survivor 6 (all): rtl/bank_slice.sv:65: eligible_after[0] stuck at 0 (round-robin arbiter)
   survivor 8 (all): rtl/ring_node.sv:352: snapshot_request_q inverted
   survivor 12 (all): rtl/reset_sync.sv:18: u_core_pin_reset.rst_n_in stuck at 1 at SETN
   survivor 102 (control): rtl/reset_sync.sv:35: u_ring_pin_reset.rst_n_in stuck at 1
   survivor 108 (control): rtl/vox_in.sv:179: out_valid_q inverted in out_free

Each survivor was then worked through against the specification, and the
bench gained one check. The run was repeated as
``signoff run signoff/kmb.toml --only lock,design,bench,coverage,mutants``
on the RTL with per-lane bank selects, with the result in the following
table.

.. table:: Survivors after the second run

   ========  =========  =====================================================
   Mutant    Result     Reason
   ========  =========  =====================================================
   12        caught     ``core_pulse`` now checks the ring edge at which
                        ``RESET`` answers end after a core and a ring reset
                        (edges 9 and 7); the mutant ends them one edge early
   6         survives   bit 0 of the round-robin mask is set only by reset
                        and cleared by any grant, so the mutant acts on one
                        grant after reset; the word is taken by address and
                        no cycle count is promised
   8         survives   the inverted request still completes a snapshot every
                        three ring cycles, each consistent and fresher than
                        the 60 ns bound
   102       survives   acts only with ``test_mode`` at 1, where the ring
                        half's registered reset covers the core half
   108       survives   ``out_free`` differs only while ``load_ready`` is 0,
                        and ``out_valid_q`` is then always 0; the proof did
                        not finish within its minute
   ========  =========  =====================================================

The second run caught 93.3% of the mutants over all modules and 90.0% in
control logic. Coverage stayed at 100% of lines and 99.4% of branches; the
two branches not reached are the test-mode arm of a reset synchronizer and
one arm of the voxel input's flush. Bench time was 7.9 s. The four remaining
survivors are listed as weaknesses of the bench, not answered by a test.

The throughput figures of the ``workload`` run, with the goals of the
specification rescaled to 24 contexts, are given in the following table.

.. table:: Throughput at 24 contexts

   ========================  ========  ============================
   Figure                    Measured  Goal (16/24 of the stated)
   ========================  ========  ============================
   bench_tile_cycles         6,974     10,667
   bench_cycles_per_probe    1.007     1.333
   ========================  ========  ============================

4 Snapshot Under a Core Reset and the Four Survivors
====================================================

4.1 Cause and Fix
-----------------

The A0 closure review (finding 3) found that a core reset falling in the
setup window of the ring side's copy of a status snapshot could return a
snapshot that was partly cleared, answered ``OK``. The bench gained the run
``snapshot_reset`` for it. Each of its 300 trials leaves one finished tile
(``TILES`` 1, ``RECORDS`` 64) and a second tile sorting (``STATUS`` busy),
then drops ``rst_n`` for 1, 3 or 8 cycles while reads of ``STATUS``,
``TILES`` and ``RECORDS`` run back to back. The fall moves 100 ps from one
trial to the next over three ring cycles, which is one snapshot period, and
the reads start one ring cycle later on odd trials. Every answer must be
``RESET`` with data 0, or ``OK`` with the values from before the reset up to
the first ``RESET`` answer and the cleared values after it. An ``OK`` answer
to a request that arrives three ring cycles after the fall, before any
``RESET`` answer, also fails.

On the RTL before the fix the run stopped after 20 errors. The first lines
were:

::

   BENCH FAIL at 22293.300 ns (cycle 23792, run snapshot_reset): trial 0: read of 03 10.000 ns
     after rst_n fell answered OK with 00000000, expected 00000001 (before the first RESET answer)
   BENCH FAIL at 53843.300 ns (cycle 57463, run snapshot_reset): trial 30: read of 03 7.000 ns
     after rst_n fell answered OK with 00000000, expected 00000001 (before the first RESET answer)

The snapshot registers there took the core reset, so a copy that followed the
reset took zeros. With the snapshot registers holding through a reset and no
capture during the core half's reset, all 300 trials passed (366,524 cycles
in the simulator).

4.2 Runs Added
--------------

The bench now has twelve runs. The runs and checks added in this round are
given in the following table.

.. table:: Runs and checks added

   ====================  ==========================================================
   Run                   Content
   ====================  ==========================================================
   ``snapshot_reset``    The 300 swept core resets of section 4.1, and 30 pairs of
                         ``TILES`` and ``RECORDS`` reads during a sustained record
                         stream
   ``directed``          A clear met by a ring reset 20 ps after its request
                         toggle, twice with ``test_mode`` at 0 and twice at 1.
                         Tiles of 2,049 and 4,096 voxels with ``STATUS`` read after
                         each, after later tiles, a clear, a ring reset in
                         mid-search and a core reset in mid-load. 24 tiles with
                         an empty far corner behind dense clusters, so that its
                         probes pass through the contexts
   ``full``              ``STATUS`` and the counters checked after the two
                         2,048-voxel tiles
   All reads in traffic  A snapshot must be more than 10 ns and at most 60 ns
                         older than the request
   ====================  ==========================================================

The 10 ns bound follows from the crossing of the specification (section 6.3).
The returned toggle passes a two-flop ``sync_cell`` before the ring copies the
snapshot, and the read data leave one ring edge after the header, so the
capture lies more than 10 ns before the request. The reference model and the
bench take the release as a switch, so that the same runs check A0 and B1
(``runs/bench_b1.rst``). In A0 ``STATUS`` bit 1 must read 0 in every case.

4.3 Survivors
-------------

``signoff run signoff/kmb.toml --only mutants`` ran on the RTL with the
snapshot fix before and after the new runs. The numbering moved by one
against section 3, because the fix removed the snapshot registers' reset, so
survivors 102 and 108 of section 3 are 101 and 107 here. The results are
given in the following table.

.. table:: Mutants before and after the new runs

   ========  ===========  ============  =================================================
   Mutant    Before       After         Test or reason
   ========  ===========  ============  =================================================
   6         survives     survives      See below
   8         survives     caught        ``ring_reset`` and ``snapshot_reset``: the
                                        inverted request toggles while a return is
                                        due, the core captures again before the copy,
                                        and reads return counts younger than 10 ns
   101       survives     caught        ``directed``: with ``test_mode`` at 1 the core
                                        half missed the ring pin, and a clear met by a
                                        ring reset ran
   107       survives     survives      Proved unable to change any state (section 4.4)
   Overall   93.3%        96.7%         29 of 30 caught
   Control   90.0%        95.0%         19 of 20 caught
   ========  ===========  ============  =================================================

Mutant 6 clears bit 0 of the round-robin mask in the subtraction that picks
the first context after the last grant, in bank 2. That bit is 1 only from a
reset to the first grant, so the mutant acts once after each reset. A lone
request of context 0 then gets no grant for one cycle, and a pair with context
0 is served in the other order. The word is taken from the bus by address and
the record order within a packet is free, so no port sees either effect. A
directed test was tried on a copy of the RTL with the mutant: a one-voxel tile
right after a core reset and again on an idle block, compared from the input
``tlast`` to the output ``tlast``. Both took 479 cycles on the RTL and on the
mutant, so the delay of context 0 did not reach the tile's end. The test was
not kept. Mutant 6 stays a survivor of the sign-off bench. An assertion on
the arbiter's grant cannot stand there, because the bench must not reach
inside the design, so the grant is checked by the proof of section 4.5.

4.4 Proof of the Voxel Input's Hold
-----------------------------------

Mutant 107 changes ``out_free`` only while ``load_ready`` is 0. The proof
``tb/vox_in_proof.sby`` shows by k-induction that ``vox_in`` then holds no
word, no flush and no beat, so ``out_free`` has no effect in that state. Its
harness drives ``load_ready`` as the specification gives it for the sort
(section 5.2): 1 from reset and through a load, 0 from the last word until a
rotation. The proof was run from ``tb/`` with
``sby -f vox_in_proof.sby -d ../build/tb_work/proof/run``. The results are
given in the following table.

.. table:: Proof of the hold

   ================================================  ============================
   Input                                             Result
   ================================================  ============================
   ``rtl/vox_in.sv``                                 PASS, k-induction, depth 20
   The same with mutant 107                          PASS
   Input not closed after ``tlast`` (bad input)      FAIL, basecase at step 4
   ================================================  ============================

The proof covers ``vox_in`` alone. That ``radix_sort`` keeps the protocol of
the harness is read from its specification and was not proved.

4.5 Proof of the Bank Arbiter
-----------------------------

The proof ``tb/bank_arb_proof.sby`` checks the search arbiter of one
``bank_slice`` at 24 contexts, placed as bank 2, the copy that mutant 6
changes. Reset, claims, requests and the sort port are free inputs, except
for two rules of the requesters, which are taken as assumptions:

1. A context holds its request, with the same address, until its word is on
   the return bus (specification, section 5.3).
2. ``probe_gen`` never claims the bank in two consecutive cycles, because it
   takes each word from the bus in the cycle after its claim (specification,
   sections 5.3 and 5.5).

A request is waiting while its word is not on the return bus. The bound of
assertion (b) is the one that section 5.3 of the specification now gives.
Before a waiting context is granted, each other context is granted at most
once, and with a claim in every other cycle that takes at most
2 x ``NUM_CONTEXTS`` cycles. The assertions are given in the following table.

.. table:: Assertions of the arbiter proof

   ==============  ==========================================================
   Assertion       Content
   ==============  ==========================================================
   (a) Lone        With exactly one context requesting and no claim, that
   request         request is granted when it is waiting, in the cycle in
                   which it is raised and in every later one, and is not
                   granted when its word is on the bus
   (b) Bound       A waiting request is granted by its 48th cycle, counting
                   the cycle in which it is raised
   Grants          At most one grant, only to a waiting request, and none in
                   a cycle with a claim
   Return bus      In the cycle after a grant or a claim, ``ret_valid`` is 1
                   and ``ret_addr`` is the granted or claimed word
   Induction aids  The round-robin mask holds the contexts above the last
                   grant. For a waiting context, the cycles waited plus twice
                   the contexts between the last grant and it, plus two, less
                   one after a claim, stay within 48
   ==============  ==========================================================

The SRAM model is left empty, because the arbiter never reads the data, so
``ret_data`` and the role multiplexers are not checked. A cover task reaches a
request of context 0 that is granted in its 48th cycle, at step 50, so the
bound is exact and the two rules allow that case.

``make proof-bank-arb`` runs the proof and the cover into
``build/proof/bank_arb``, and ``make proof-bank-arb-fails`` applies mutant 6 to
a copy of the RTL in ``build/proof/bank_arb_bad`` and must see an assertion
fail. Both are part of ``make proofs``. The results of one run of the two
targets are given in the following table.

.. table:: Proof of the arbiter

   ==========================  ===============================================
   Input                       Result
   ==========================  ===============================================
   ``rtl/bank_slice.sv``       PASS, k-induction, depth 4, 121 s
   The same, cover task        Reached at step 50, 10 s
   The same with mutant 6      FAIL, assertion (a) at step 1, 11 s
   ==========================  ===============================================

The verdict lines on the RTL and on mutant 6 were:

::

   SBY 23:34:15 [/work/main/build/proof/bank_arb/prove] summary: successful proof by k-induction.
   SBY 23:34:15 [/work/main/build/proof/bank_arb/prove] DONE (PASS, rc=0)
   SBY 23:34:37 [../run] engine_0.basecase: ##   0:00:01  Assert failed in bank_arb_proof:
     bank_arb_proof.sv:165.7-165.33 (_witness_.check_671)
   the proof failed on mutant 6, as it must

The trace of mutant 6 is the case of section 4.3: in the first cycle after
reset, context 0 requests alone with the mask all ones, and no grant is made.
Assertion (b) was seen to fail once on another copy, whose arbiter grants the
lowest eligible context without the round robin. A bounded check of depth 52,
with the induction aid on the count left out, failed (b) at step 48. That
copy was not kept at first. ``make proof-bank-arb-lowest-fails`` now makes it
again in ``build/proof/bank_arb_lowest``: it replaces the grant by the lowest
eligible context, leaves out the induction aids, runs the bounded check of
depth 52 and must see assertion (b) fail at its own line. It is part of
``make proofs``. A later run gave::

   SBY  4:43:42 [../run] summary:   failed assertion bank_arb_proof._witness_.check_768 at bank_arb_proof.sv:174.11-174.29 step 48
   assertion (b) failed on the lowest-first arbiter, as it must

in 25 s. The two targets took 145 s, and the whole ``make proofs``
153 s in the next run, with at most two solver processes at a time.

Sign-off's mutant figure stays at 96.7% (29 of 30), because sign-off's mutant
run judges each mutant by its own bench alone, which mutant 6 still survives.
The two rules of the requesters are read from the specification and from
``search_ctx`` and ``probe_gen``, and were not proved on those units.

4.6 Time and Gaps
-----------------

``signoff run signoff/kmb.toml --only lock,design,bench`` passed all twelve
runs on the RTL with the snapshot fix. The bench took 12.3 s of simulation,
against 7.0 s for the ten runs in the sign-off run of the routed A0. After the
far-corner tiles were added to ``directed`` the same command passed again in
11.2 s, of which ``snapshot_reset`` took 2.4 s and ``directed`` 1.3 s. The two
figures differ with the load of the machine. The throughput figures
did not change (6,974 cycles a tile, 1.007 cycles a probe).
``signoff run signoff/kmb.toml --only coverage`` then reached 100% of lines
(855 of 855) and 99.7% of branches (342 of 343). The test-mode arm of the
reset synchronizer is now reached by ``directed``, and the branch left is the
arm of the voxel input's flush of section 3.

The following were not checked. Gate-level runs of the new runs, which the
sign-off gate check makes on the next netlist, were not made here. The
same-cycle meeting of an overflow event and a clear cannot be seen at the
ports in either release, and is covered for B1 only by the proof in
``runs/bench_b1.rst``. Mutant 6 has no test in the sign-off bench, and only
the proof of section 4.5 catches it.
