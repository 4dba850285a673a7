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

These survivors are open until the bench has better tests for them.

The throughput figures of the ``workload`` run, with the goals of the
specification rescaled to 24 contexts, are given in the following table.

.. table:: Throughput at 24 contexts

   ========================  ========  ============================
   Figure                    Measured  Goal (16/24 of the stated)
   ========================  ========  ============================
   bench_tile_cycles         6,974     10,667
   bench_cycles_per_probe    1.007     1.333
   ========================  ========  ============================
