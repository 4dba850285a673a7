.. ============================================================================
.. ci_d0.rst  CI with revision D0's steps in six lanes
.. ============================================================================

=====================================
Run: Continuous Integration with D0
=====================================

1 Run
=====

Revision D0 adds seven steps to ``make ci``: its patched sources, its bench
on the RTL (``signoff run signoff/kmb_d0.toml --only lock,design,bench``),
synthesis, the flow through placement, the floorplan check against A0's pin
edges and order, equivalence of the placed netlist with its RTL, and
``signoff run --early`` on its placed DEF. ``make proofs`` also gained the
bank arbiter's proof (``runs/bench_a0.rst``, section 4.5), which takes about
two and a half minutes. The steps run in six lanes of 4, 4, 4, 2, 1 and 1
cores. That is 16 cores on the machine's 15, because the benches compile
for part of their time on one core.

``.ci/run`` ran in a fresh clone of commit 2a20266, with an empty build
folder and nothing in its environment but ``PATH``, while the sign-off runs
of C0 and D0 (five jobs each) shared the machine. It reported::

   ci took 937 s
   33 passed, 0 failed

After release 1.2, ``.ci/run`` ran again in the same way in a fresh clone of
commit c926d4f, with no other run on the machine, and reported::

   ci took 965 s
   33 passed, 0 failed

2 Step Times
============

The steps of each lane in the first run are given in the following table,
in seconds, as their PASS lines give them. A step waits for the steps whose
output it reads, so a lane can stand idle. In the second run the steps took
within 15% of these times, the proofs 211 s and D0's bench 335 s, and lane 2
again ended last.

.. table:: Step times

   ====  =====  ====================================================================  =====
   Lane  Cores  Steps (seconds)                                                       Sum
   ====  =====  ====================================================================  =====
   1     4      function 594, proofs 180, c0-eq 16, c0-floorplan-check 21,            846
                d0-eq 17, d0-floorplan-check 18
   2     4      mutants 666, function-d0 271                                          937
   3     4      b1-sources 1, c0-sources 0, d0-sources 1, function-b1 309,            638
                function-c0 327
   4     2      synth 20, place 34, c0-place 39, d0-place 45, early 427,              702
                check-sdc 53, eq 27, floorplan_check 8, check-chains 8,
                check-shift 2, check-vt 2, check-spares 5, check-reset-x 1,
                check-hooks 7, check-hooks-fails 15, check-flow-fails 9
   5     1      c0-synth 24, c0-early 604                                             628
   6     1      d0-synth 23, d0-early 597                                             620
   ====  =====  ====================================================================  =====

Lane 2 ended last, since D0's bench follows the mutant run there. The run
stays within the 20 minutes that CI aims at, with 263 s in hand against the
slowest lane. The early sign-off runs of the three revisions take 600 s
each on one or two cores and set the length of lanes 4 to 6.
