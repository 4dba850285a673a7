.. ============================================================================
.. ci_f1.rst  CI with release F1's steps
.. ============================================================================

=====================================
Run: Continuous Integration with F1
=====================================

1 Steps
=======

F1's steps joined the lanes of ``make ci`` (``runs/ci_f0.rst``): its patched
sources in lane 3 after F0's, followed there by its fault bench in the
simulator and that bench's four bad copies (``make mark-bench``,
``make mark-bench-fails``), its locked bench through sign-off in lane 2
(``make function-f1``), and F0's proofs on F1's sources with the proofs of
F1's surviving mutants in lane 5 (``make proofs-f1``). CI builds no routed
database, so F1's ECO stage, its XOR and its sign-off stay with
``make signoff``. Sign-off's bench group runs the locked bench alone, so
F1's fault bench runs in CI through ``make mark-bench``. The lanes keep
their shares of 4, 4, 4, 2 and 1 fifteenths of the cores.

2 Run
=====

``.ci/run`` ran in a fresh clone of commit 52cadb5 beside the locked limits,
with an empty build folder, an environment of ``PATH`` alone and the machine
to itself, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 930 s
   44 passed, 0 failed

The steps of each lane, in seconds, are given in the following table. Each
lane's steps ran one after another on its cores.

.. table:: Step times, 15 cores

   ====  ====================================================================  =====
   Lane  Steps (seconds)                                                       Sum
   ====  ====================================================================  =====
   1     function 265, proofs 623, e0-eq 8, e0-floorplan-check 13,              930
         f0-eq 8, f0-floorplan-check 13
   2     mutants 325, function-e0 142, function-f0 153, function-f1 134         754
   3     b1-sources 1, c0-sources 0, d0-sources 1, e0-sources 1,                419
         f0-sources 0, f1-sources 1, function-b1 132, function-c0 130,
         function-d0 141, mark-bench 6, mark-bench-fails 6
   4     synth 7, place 17, early 170, check-sdc 18, eq 10, floorplan_check     449
         4, check-chains 3, check-shift 1, check-vt 2, check-spares 3,
         check-reset-x 1, check-hooks 3, check-hooks-fails 6,
         check-flow-fails 4, f0-synth 7, f0-place 17, f0-early 176
   5     d0-synth 9, d0-floorplan 4, e0-synth 10, e0-place 26, e0-early 225,    383
         proofs-f1 109
   ====  ====================================================================  =====

Lane 1 set the run's length, as before: ``make proofs`` took 623 s against
538 s and 566 s in the F0 runs. The run took 930 s against F0's 829 to
992 s, within the 20 minutes aimed at. Commit 52cadb5 follows commit
06e382a of release 1.5 by the changes that section 1 of
``runs/release_1_5.rst`` names.
