.. ============================================================================
.. ci_e0.rst  CI with revision E0's steps, lanes sized from the core count
.. ============================================================================

=====================================
Run: Continuous Integration with E0
=====================================

1 Lanes
=======

``make ci`` runs its steps in five lanes side by side, each lane one step at
a time. A lane's first word in the Makefile is its share of the machine in
fifteenths (4, 4, 4, 2 and 1). When CI starts, each lane gets that share of
the cores that ``nproc`` counts, at least one, as the thread count of each of
its steps, and no more lanes run at once than there are cores. On this
machine's 15 cores the lanes get 4, 4, 4, 2 and 1 cores, 15 in all; on 8
cores they get 2, 2, 2, 1 and 1. CI prints the count at its start, as in::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores

Against CI of D0 (``runs/ci_d0.rst``), which ran six lanes of 16 cores, C0's
and D0's layout steps (placement, floorplan checks, equivalence and early
sign-off) left CI for ``make signoff``, which builds and signs off both
revisions in full. D0's synthesis and floorplan stay in CI, since E0 takes
D0's pins from it. E0's patched sources, its bench on the RTL, synthesis,
placement with the floorplan check against D0's pins, equivalence of the
placed netlist with its RTL and ``signoff run --early`` on its placed DEF
came in.

What runs where:

.. table:: Steps of CI and of make signoff

   ==========  ====================================================  =================================================
   Revision    CI (``.ci/run``, ``make ci``)                          ``make signoff`` only
   ==========  ====================================================  =================================================
   A0          bench with coverage, mutants, proofs, synthesis       clock tree, routing, GDS, sign-off, views,
               with constraint check, placement, floorplan check,    project checks on the routed design
               equivalence, early sign-off, scan, Vt, spare,
               reset and hook checks with their failing inputs
   B1          patched sources, bench on the RTL                     ECO on A0's routed database, sign-off, XOR,
                                                                     views, checks
   C0          patched sources, bench on the RTL                     synthesis, layout, sign-off, views, checks
   D0          patched sources, bench on the RTL, synthesis,         placement, layout, sign-off, views, checks
               floorplan
   E0          patched sources, bench on the RTL, synthesis,         clock tree, routing, GDS, sign-off, views,
               placement, floorplan check, equivalence, early        checks
               sign-off
   ==========  ====================================================  =================================================

The proofs (``make proofs``) run on A0's, B1's and E0's sources, the arbiter
proof's failing inputs, the lowest-first one included, among them.

2 Runs
======

``.ci/run`` ran in a fresh clone of commit 87e4413, with an empty build
folder and nothing in its environment but ``PATH``, with no other run on the
machine, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 593 s
   32 passed, 0 failed

After the release 1.3 records were committed, ``.ci/run`` ran again in the
same way in a fresh clone of commit bd76ce2 and reported ``ci took 534 s``
and ``32 passed, 0 failed``.

An earlier run, in a fresh clone of commit 8e8b1f0 with ``CI_CORES=8``
(lanes of 2, 2, 2, 1 and 1 cores), took 709 s with 32 passed and 0 failed.

3 Step Times
============

The steps of each lane in the run of 87e4413, in seconds, as their PASS
lines give them, are given in the following table. A step waits for the
steps whose output it reads, so a lane can stand idle.

.. table:: Step times, 15 cores

   ====  =====  ====================================================================  =====
   Lane  Cores  Steps (seconds)                                                       Sum
   ====  =====  ====================================================================  =====
   1     4      function 345, proofs 228, e0-eq 8, e0-floorplan-check 12              593
   2     4      mutants 341, function-e0 161                                          502
   3     4      b1-sources 0, c0-sources 1, d0-sources 0, e0-sources 0,               511
                function-b1 141, function-c0 204, function-d0 165
   4     2      synth 7, place 15, early 179, check-sdc 25, eq 14,                     274
                floorplan_check 6, check-chains 3, check-shift 2, check-vt 2,
                check-spares 5, check-reset-x 1, check-hooks 5,
                check-hooks-fails 6, check-flow-fails 4
   5     1      d0-synth 8, d0-floorplan 3, e0-synth 9, e0-place 20, e0-early 270     310
   ====  =====  ====================================================================  =====

Lane 1 ended last and set the run's length: A0's bench with coverage and the
proofs take 573 s of it. The run stays within the 20 minutes that CI aims
at, with 607 s in hand, and never runs more threads than the machine has
cores. The benches compile on one core for part of their time, so a lane
can leave cores idle; no lane took more than its share.
