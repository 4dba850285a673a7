.. ============================================================================
.. bench_b1.rst  Testbench and proofs on the B1 RTL
.. ============================================================================

=========================================
Run: Testbench and Proofs on the B1 RTL
=========================================

1 Bench
=======

Release B1 is checked by the A0 testbench with the release switch set to B1.
The switch is one line of ``tb/kmb_tb.sv``, changed by ``eco/b1_tb.patch``,
and the reference model follows it. ``eco/design_b1.json`` is the design
description of A0 with the RTL and bench files taken from the patched copy
in ``build/b1/src``, which ``make b1-sources`` makes with every patch in
``eco/``. Its twelve runs are those of A0. The B1 sign-off configuration
reads it.

The runs check B1 where it differs from A0, with the expectations given in
the following table. The A0 bench checks the A0 column in the same runs.

.. table:: Checks that differ between the releases

   ============  ==========================================  ============  ============
   Run           Check                                       A0            B1
   ============  ==========================================  ============  ============
   ``full``      Probes of an empty far corner in a tile of  Record with   No record
                 five voxels                                 in_row 0
   ``full``      ``STATUS`` after 2,048 voxels               0             0
   ``directed``  ``STATUS`` after 2,049 voxels and after     0             Bit 1 set
                 two later tiles
   ``directed``  ``STATUS`` after a clear                    0             0
   ``directed``  ``STATUS`` after 4,096 voxels with a clear  0             Bit 1 set
                 in the dropped voxels
   ``directed``  First ``OK`` read after a ring reset in     Bit 1 clear   Bit 1 set
                 mid-search
   ``directed``  First ``OK`` read after a core reset in     Bit 1 clear   Bit 1 clear
                 mid-load
   ``directed``  24 tiles with an empty far corner behind    Records with  No record
                 dense clusters                              in_row 0
   ``ring``      Revision in ``ID``, also in ``ring_reset``  ``8'hA0``     ``8'hB1``
                 and ``core_pulse``
   ============  ==========================================  ============  ============

Every other check, the snapshot sweep and the reset windows among them, is the
same in both releases.

2 Results
=========

The twelve runs were made in the simulator on a copy of the sources with
``eco/b1_rtl.patch`` and ``eco/b1_tb.patch`` applied. All passed. Each bench
was then run on the other release's RTL, and failed as it must. The first
lines were:

::

   A0 bench, B1 RTL:
   BENCH FAIL at 600.617 ns (cycle 641, run full): tile 0 ended without record offset 14 in_row 0 out_row 5 (x1)
   BENCH FAIL at 51103.300 ns (cycle 54539, run directed): 2,049 voxels: STATUS 00000002 when idle, expected 00000000
   B1 bench, A0 RTL:
   BENCH FAIL at 569.696 ns (cycle 608, run full): tile 0: unexpected record offset 26 in_row 0 out_row 8 (554.704 ns after rst_n last rose)
   BENCH FAIL at 51103.300 ns (cycle 54539, run directed): 2,049 voxels: STATUS 00000000 when idle, expected 00000002

The empty far corner of that tile gives four padding records in A0, for the
probes with offsets 14, 16, 22 and 26 from its four neighbours.

``signoff run signoff/kmb_b1.toml --only lock,design,bench`` then passed the
twelve runs on the copy that ``make b1-sources`` made, with 12.8 s of
simulation and the same throughput figures as A0 (6,974 cycles a tile, 1.007
cycles a probe). ``--only coverage`` reached 100% of lines (862 of 862) and
99.7% of branches (346 of 347). The branch left is the arm of the voxel
input's flush that the A0 runs do not reach either.

3 Mutants of the B1 Changes
===========================

Each change of B1 was mutated by hand in a copy of the patched RTL, and the
bench runs named in the following table were made on each copy.

.. table:: Hand-made mutants of B1

   =====================================================  ==========  ==========
   Mutant                                                 Run         Result
   =====================================================  ==========  ==========
   Hit test without the valid flag                        full        caught
   Flag without the core reset                            directed    caught
   Flag without the clear                                 directed    caught
   Flag never set                                         directed    caught
   Snapshot bit 1 from the tie instead of the flag        directed    caught
   Revision bit 0 from a tie-low cell                     ring        caught
   Clear before the overflow event in the flag's order    directed    survives
   =====================================================  ==========  ==========

``signoff run signoff/kmb_b1.toml --only mutants`` drew none of its 50
mutants from the lines that B1 changes. It caught 93.3% over all modules and
95.0% in control logic. Survivors 6 and 107 are those of A0
(``runs/bench_a0.rst``, section 4.3). Survivor 17 held the candidate's valid
flag of context 3 at 1, which in B1 lets a padding entry hit again, but only
in that context. The far-corner tiles of ``full`` did not send a probe of the
corner through context 3. The run ``directed`` therefore gained 24 tiles that
put the far corner's seven neighbours behind a dense cluster of 20 to 120
voxels. Copies of the patched RTL with that flag held at 1 in context 0, 3,
12, 17, 19, 20, 21, 22 or 23 each failed ``directed``, and the patched RTL
passed it. The sign-off mutant run was not repeated after that change.

The last mutant of the table cannot be seen at the ports. The clear pulse and the snapshot
capture both follow toggles from the ring domain through two-flop
synchronizers, so a capture never falls in the one cycle in which that
mutant's flag reads 0 while overflow events go on, and a lone last event
cannot be placed against the clear without knowing the latency of
``vox_in``, which is not specified. The proof of section 4 covers it.

4 Proof of the Flag's Next State
================================

``tb/overflow_flag_proof.sby`` proves on the patched ``ring_node`` that the
flag follows the order of the specification in every cycle (core reset, then
overflow event, then clear, else hold) and that ``STATUS`` bit 1 takes the
flag at each snapshot capture and holds between captures. A cover task shows
a cycle with an overflow event and a clear together, after which the flag is
set. The proof reads the B1 sources and was run from ``build/b1/src/tb`` as
``sby -f overflow_flag_proof.sby --prefix <folder>``. The results are given in
the following table.

.. table:: Proof of the flag

   =================================================  =========================
   Input                                              Result
   =================================================  =========================
   ``ring_node`` with ``eco/b1_rtl.patch``            PASS (prove, depth 4)
   The same, cover of set and clear in one cycle      PASS, reached at step 2
   Clear before the overflow event (bad input)        FAIL at step 2
   =================================================  =========================

The proof holds both ring-side clocks to ``clk`` and leaves every input free,
which covers the flag because it lives in the ``clk`` domain alone.

5 Gaps
======

The B1 bench was not run on a B1 netlist here. The gate-level runs belong to
the B1 sign-off, on the netlist of the ECO. The proof of section 4 ties both
clocks of ``ring_node`` together, so the crossing of the flag's snapshot to the
ring is checked only by the bench. The hand-made context mutants covered 9 of
the 24 contexts. No make target runs the two proofs yet, and they were run by
hand as given above.
