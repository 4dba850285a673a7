.. ============================================================================
.. ci_g0.rst  CI with revision G0's steps
.. ============================================================================

=====================================
Run: Continuous Integration with G0
=====================================

1 Steps
=======

G0's steps joined the lanes of ``make ci`` (``runs/ci_f1.rst``): its patched
sources, its fault bench in the simulator with its bad copies
(``make g0-mark-bench``, ``make g0-mark-bench-fails``) and the review bench
of the design review's G0 rows (``make g0-review``) in lane 3, its locked
bench through sign-off in lane 2 (``make function-g0``), its synthesis,
placement and early sign-off in lane 4 (``make g0-synth``, ``g0-place``,
``g0-early``), and in lane 5 the equivalence of its placed netlist, its
floorplan check and F0's proofs on its sources (``make g0-eq``,
``g0-floorplan-check``, ``proofs-g0``). CI builds no routed database, so
G0's routing and full sign-off stay with ``make signoff``. The lanes keep
their shares of 4, 4, 4, 2 and 1 fifteenths of the cores.

2 Run
=====

``.ci/run`` ran in a fresh clone of commit 69eca43 beside the locked
limits, with an empty build folder, an environment of ``PATH`` alone and the
machine to itself, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 831 s
   55 passed, 0 failed

The steps of each lane, in seconds, are given in the following table. Each
lane's steps ran one after another on its cores.

.. table:: Step times, 15 cores

   ====  ====================================================================  =====
   Lane  Steps (seconds)                                                       Sum
   ====  ====================================================================  =====
   1     function 241, proofs 543, e0-eq 9, e0-floorplan-check 13, f0-eq 8,    827
         f0-floorplan-check 13
   2     mutants 304, function-e0 130, function-f0 130, function-f1 126,       830
         function-g0 140
   3     b1-sources 0, c0-sources 1, d0-sources 0, e0-sources 1, f0-sources    445
         1, f1-sources 1, g0-sources 0, function-b1 141, function-c0 129,
         function-d0 131, mark-bench 5, mark-bench-fails 5, g0-mark-bench 9,
         g0-mark-bench-fails 8, g0-review 13
   4     synth 6, place 15, early 159, check-sdc 17, eq 9, floorplan_check     588
         3, check-chains 3, check-shift 2, check-vt 1, check-spares 3,
         check-reset-x 1, check-hooks 3, check-hooks-fails 6,
         check-flow-fails 3, f0-synth 8, f0-place 17, f0-early 154, g0-synth
         8, g0-place 19, g0-early 151
   5     d0-synth 9, d0-floorplan 4, e0-synth 8, e0-place 24, e0-early 217,    479
         proofs-f1 100, g0-eq 13, g0-floorplan-check 12, proofs-g0 92
   ====  ====================================================================  =====

Lanes 1 and 2 set the run's length, at 827 and 830 s. The run took 831 s
against F1's 930 s, within the 20 minutes aimed at, although it has 11 more
steps, because ``make proofs`` took 543 s against 623 s.

3 Run on the Released Sources
=============================

``.ci/run`` ran again in a fresh clone of commit d36952a, which adds the
proof targets of G0's surviving mutants to commit 87d9886 of release 1.6,
with ``CI_CORES=6`` while the release's last sign-off runs shared the
machine, and reported::

   ci: 6 cores, 5 lanes at once of 1 1 1 1 1 cores
   ci took 1256 s
   55 passed, 0 failed

That run's time is not a 15-core figure.

