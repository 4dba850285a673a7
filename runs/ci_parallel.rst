.. ============================================================================
.. ci_parallel.rst  CI steps side by side, times before and after
.. ============================================================================

=========================================
Run: Continuous Integration Side by Side
=========================================

1 Runs
======

``.ci/run``, which calls ``make ci``, ran in a fresh clone of commit 417ba59
with an empty build folder at the default ``THREADS=4``. Its 18 steps ran one
after another, every step passed, and it reported ``ci took 1941 s``. That is
well above the 20 minutes that CI aims at (Vinaros-KMB Statement of Work,
Verification and sign-off), and revision C0's steps were not yet part of it.

``make ci`` now runs its steps in five lanes side by side. A lane runs one step
at a time, and each of its steps gets the lane's cores as ``THREADS``, which is
also the ``-j`` of the sign-off command. The lanes have 4, 4, 4, 2 and 1 cores,
15 in all. A step waits for every step whose output it reads, and it is counted
as failed without a run when one of those failed. Two new steps make the patched
sources of B1 and of C0 once, before the steps that read them, and C0's six
steps joined CI. Every step still writes its log to ``build/ci/STEP.log`` and
prints a PASS or FAIL line with its seconds, and the run ends with
``ci took S s`` and ``N passed, M failed``. The final form ran in a fresh clone
of commit 40a05a2 with this Makefile, started the same way. It reported::

   ci took 767 s
   26 passed, 0 failed

A later clean clone of commit 7d5672d, with the release 1.1 records, ran
``.ci/run`` with nothing in its environment but ``PATH`` and took 648 s,
26 steps passing, while no other run loaded the machine.

2 Step Times
============

The step times of both runs are given in the following table, in seconds, as
their PASS lines give them. After the change the steps overlap, so the run
takes the longest lane, not the sum.

.. table:: Step times

   ======================  ============  ==========  ==========
   Step                    Lane (cores)  Before (s)  After (s)
   ======================  ============  ==========  ==========
   function                1 (4)         625         658
   proofs                  1 (4)         4           8
   c0-eq                   1 (4)         n/a         23
   c0-floorplan-check      1 (4)         n/a         23
   mutants                 2 (4)         639         713
   b1-sources              3 (4)         n/a         1
   c0-sources              3 (4)         n/a         1
   function-b1             3 (4)         298         343
   function-c0             3 (4)         n/a         368
   synth                   4 (2)         12          22
   place                   4 (2)         26          57
   c0-place                4 (2)         n/a         61
   early                   4 (2)         224         433
   check-sdc               4 (2)         41          50
   eq                      4 (2)         15          28
   floorplan_check         4 (2)         8           9
   check-chains            4 (2)         5           9
   check-shift             4 (2)         2           5
   check-vt                4 (2)         3           3
   check-spares            4 (2)         7           9
   check-reset-x           4 (2)         1           2
   check-hooks             4 (2)         8           7
   check-hooks-fails       4 (2)         14          17
   check-flow-fails        4 (2)         8           10
   c0-synth                5 (1)         n/a         25
   c0-early                5 (1)         n/a         627
   Sum of the steps                      1,940       3,512
   Wall time (ci took)                   1,941       767
   ======================  ============  ==========  ==========

The lanes held 712, 713, 713, 722 and 652 s of steps. Lane 5 ended last,
because ``c0-early`` waits for ``c0-place`` in lane 4 and then runs on one
core.

Other runs shared the machine in both. The one-minute load average
(``uptime``, sampled each minute) was 1.07 when the run before started and
rose to 16.9 while its mutants ran. It was 11.2 when the run after started
and 13 to 19 during it, its own steps included. Single steps took longer
after the change than before, from their smaller core counts and the load.

3 Earlier Runs and Hazards
==========================

Two earlier runs of the new form on commit 074381b took 721 s, with C0's
placement and checks in lane 5, and 631 s, with the proofs and C0's
equivalence and floorplan check moved to lane 1. Both had 25 steps passing
and ``c0-floorplan-check`` failing on C0 itself::

   FAIL reference-outline      die equal against (( 0 0 ) ( 200880 133920 )), 218 of 246 signal pins moved, added or missing

Commit 40a05a2 mended that by taking C0's pins from A0's floorplan. Since
then C0's placement first makes A0's floorplan, so ``c0-place`` waits for
``place`` and runs in A0's lane.

Running steps side by side showed four hazards, which the Makefile now
handles:

1. The rules of the patched sources and of synthesis rewrite a stamp on
   every call, so two steps that reach one stamp at once can lose it. A
   step's make takes the steps that it waits for as done (``make -o``).
   That works on step names, not through files under ``.SECONDARY``, so
   every step that reaches A0's synthesis or floorplan runs in lane 4.
2. The exported layout command holds the thread count of the make that
   exported it. In a trial, placement ran on 4 threads in a lane of 2 until
   each step's make was started without it in its environment.
3. The project's checks shared ``build/checks``, and ``check-shift`` and
   ``check-reset-x`` both write the cell models there. Each check step now
   has its own folder, ``build/ci/STEP/``.
4. A step's make inherits the lanes' job slots and would run its own
   targets side by side. It runs with ``-j1``, which puts one warning line
   at the top of each step log.

A trial with a step that does not exist showed the failure path: that step
printed FAIL with the tail of its log, the step made to wait for it printed
``FAIL  check-reset-x (not run: no-such-step failed)``, and ``make ci``
ended with exit 2.

4 Failing Inputs of the View Checks
===================================

``make signoff`` now runs ``make views-check-fails`` after the hand-off
views, with the layout and views folders that ``make handoff`` uses for each
of A0 and B1. The target also writes under ``work/check`` outside its
``bad`` folder, so it ran on copies of the release views in
``build/ci_par/views_a0`` and ``build/ci_par/views_b1``, with
``LAYOUT_DIR`` left at each release's layout folder. The checked-out scripts
are newer than the release views, so their inputs were given to make as old
(``-o``) to keep the views as they are. Every bad input failed as it must,
with the lines in the following table (A0 first where they differ). The
copies still matched their ``kmb_views.sha256`` afterwards.

.. table:: Failing inputs of the view checks

   ============================  =================================================
   Bad input                     Failure
   ============================  =================================================
   Abstract before opening       ``FAIL pin access 0 of 248 pins reachable``
   Obstruction over ``clk``      ``FAIL pin access 247 of 248 pins reachable``
   M4 metal left bare            ``FAIL metal covered 27699 of 75275 shapes``
                                 (B1: 27737 of 75329)
   Pins opened by spacing alone  ``FAIL router violations 139``
   Renamed pin in a model        ``FAIL ports ... ring_out_valid not found``
   No output delay on            ``FAIL constrained ...``, one unconstrained
   ``m_map_tvalid``              endpoint
   Constraints that source       ``FAIL stands alone 1 source commands``
   a file
   ============================  =================================================

The A0 run took 136 s and the B1 run 147 s.

5 Not Run
=========

``make signoff`` itself was not run, so its new lines ran only as the two
calls above. The runs before and after ran under different loads from other
work on the machine, so the times compare roughly. ``THREADS`` given to
``make ci`` no longer reaches the steps, which take their lane's cores.
