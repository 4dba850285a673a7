.. ============================================================================
.. ci_f0.rst  CI with revision F0's steps
.. ============================================================================

=====================================
Run: Continuous Integration with F0
=====================================

1 Steps
=======

F0's steps joined the lanes of ``make ci`` (``runs/ci_e0.rst``): its patched
sources in lane 3, its bench on the RTL in lane 2, its synthesis, placement
and early sign-off in lane 4 after A0's steps, and the equivalence of its
placed netlist and its floorplan check against D0's pins in lane 1, where
``make proofs`` now holds F0's arbiter and SRAM enable proofs too. F0's
placement waits for D0's floorplan, whose pins it copies. The lanes keep
their shares of 4, 4, 4, 2 and 1 fifteenths of the cores.

2 Run
=====

``.ci/run`` ran in a fresh clone of commit e93928f beside the locked limits,
with an empty build folder, an environment of ``PATH`` alone and the machine
to itself, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 829 s
   39 passed, 0 failed

The steps of each lane, in seconds, are given in the following table. Each
lane's steps ran one after another on its cores.

.. table:: Step times, 15 cores

   ====  ====================================================================  =====
   Lane  Steps (seconds)                                                       Sum
   ====  ====================================================================  =====
   1     function 250, proofs 538, e0-eq 8, e0-floorplan-check 12,              829
         f0-eq 9, f0-floorplan-check 12
   2     mutants 314, function-e0 131, function-f0 143                          588
   3     b1-sources 0, c0-sources 1, d0-sources 0, e0-sources 0,                392
         f0-sources 1, function-b1 132, function-c0 131, function-d0 127
   4     synth 6, place 13, early 176, check-sdc 20, eq 8,                      431
         floorplan_check 4, check-chains 2, check-shift 1, check-vt 2,
         check-spares 2, check-reset-x 1, check-hooks 3,
         check-hooks-fails 5, check-flow-fails 4, f0-synth 6, f0-place 16,
         f0-early 162
   5     d0-synth 8, d0-floorplan 3, e0-synth 8, e0-place 21, e0-early 237     277
   ====  ====================================================================  =====

Lane 1 set the run's length: ``make proofs`` took 538 s, F0's parity flag
proof and both swapped-enable copies among them. On those copies the
sign-off command's bench (``--only lock,design,bench``) passed none of its
12 items, both for E0 with bank 0's sets 0 and 1 swapped at their gates and
for F0 with the same sets swapped in both halves; the first failures in the
step's log were::

   FAIL  bench        0 of 12 items passed, 126 s
           fail run/test=workload: BENCH FAIL at 1609.356 ns (cycle 1932, run workload): tile 0: unexpected record offset 13 in_row 123 out_row 123
   FAIL  bench        0 of 12 items passed, 128 s
           fail run/test=workload: BENCH FAIL at 3705.184 ns (cycle 4448, run workload): tile 0: unexpected record offset 13 in_row 1050 out_row 1050
   the bench failed on f0 with two SRAM gate enables swapped, as it must

The run took 829 s against E0's 593 s (``runs/ci_e0.rst``), within the 20 minutes aimed at. Earlier runs
with F0's steps on commits that do not stand in the history took 1,240 s
with ``CI_CORES=4`` and 1,044 s with ``CI_CORES=5`` beside a release run;
they are not repeated here.

3 Run on the Release Record's Commit
====================================

``.ci/run`` ran again in a fresh clone of commit 65f0aa6, which adds
``make proof-sram-gate-f0-mutant-fails`` to ``make proofs`` and the release
1.4 record, in the same way, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 992 s
   39 passed, 0 failed

Lane 1 again set the length, ``function`` 319 s and ``proofs`` 630 s, whose
log holds ``rule (b) failed on mutant 96, as it must``. Every step took
longer than in section 2, from 0 to 40%; the new target took 4 s when run
alone, so the rest is the machine's variation between runs, which was not
measured further.

4 Run With the SRAM Clock Wiring Check
======================================

``.ci/run`` ran again in a fresh clone of commit 41a3243, whose ``make
proofs`` adds the SRAM clock wiring check on E0 and F0 and its failing
inputs, in the same way, and reported::

   ci: 15 cores, 5 lanes at once of 4 4 4 2 1 cores
   ci took 861 s
   39 passed, 0 failed

``proofs`` took 566 s, and its log holds the check's lines (cut at the
first fault)::

   PASS sram-clock-wiring     12 SRAMs, each on a gate of its own with its bank's enable for its set and half, on clk and scan_en, with its bank's chip enable
   PASS sram-clock-wiring     24 SRAMs, each on a gate of its own with its bank's enable for its set and half, on clk and scan_en, with its bank's chip enable
   FAIL sram-clock-wiring     2 of 12 SRAMs wired wrong: g_bank[0].u_bank.u_set0.u_ram: gate g_bank[0].g_set[0].u_gate.u_icg is not enabled by set_active[0] of bank 0 or rst; ...
   the wiring check failed on e0 with two SRAM gate enables swapped, as it must
   FAIL sram-clock-wiring     4 of 24 SRAMs wired wrong: g_bank[0].u_bank.u_set0.u_low: gate g_bank[0].g_set[0].g_half[0].u_gate.u_icg is not enabled by set_active[0] of bank 0 or rst; ...
   the wiring check failed on f0 with two SRAM gate enables swapped, as it must
