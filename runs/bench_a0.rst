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
