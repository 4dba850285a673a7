.. ============================================================================
.. release_1_5.rst  Release run of A0 to F1 from a clean checkout
.. ============================================================================

==========================================
Run: Release 1.5, A0, B1, C0 to F0 and F1
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 06e382a, beside the locked limits, with an empty build folder and
``PYTHON_EXE`` naming a Python with the klayout module. It synthesized A0
and made its floorplan and B1's patched sources, built A0 to GDS with B1 by
its ECO stage, side by side with C0, D0, E0 and F0 to GDS and F1 by its ECO
stage on F0's routed database, each on eight threads, and then ran
``signoff run --release`` on the seven configurations, five at a time with
three jobs each, the last two as the first ended. It then wrote the
worst-path excerpt of each run and checked the seven releases side by side:
the project's checks with their failing inputs, the spare-gate counts and
XORs of B1 and F1, and the hand-off views with their read-back and failing
inputs. It took 5,738 s (96 minutes) of wall time and ended with exit 0,
with the machine to itself.

The final DEFs are those of the recorded runs: A0 SHA-256 starting
747c7507b950, B1 bbbcc65adac0, C0 ba49da2f54e2, D0 01616fc1b46f, E0
823ae5a756b0 and F0 e5381610f293, as in release 1.4
(``runs/release_1_4.rst``), and F1 7e9a0cb7fa7f, as in its record run
(``runs/eco_f1.rst``).

Later commits changed F1's ECO script (one procedure for the repeater
trees, F1's DEF rebuilt unchanged), added proof targets to ``make
proofs-f1``, and changed documents and run records. ``make signoff`` runs
none of the proofs.

2 Verdicts
==========

The verdict lines were:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_e0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_f0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_f1: 30 passed; not applicable: antenna, rebuilt, levels, faults

All seven met their goals, the power goal of at most 74.1 mW of E0, F0 and
F1, the die area of at most 22,866 um2 of D0 to F1, and F1's goals of no
cell added, removed, moved or resized against F0 included. The main figures
of each run are given in the following table, from its report.

.. table:: Main figures of the release runs

   ========  ==========  ========  =========  ========  =======  =========  ==============
   Run       Power       Period    Setup, SS  Hold, FF  Drop     Tile time  Mutants
   ========  ==========  ========  =========  ========  =======  =========  ==============
   kmb       82.244 mW   937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 95.0%
   kmb_b1    82.245 mW   937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 95.0%
   kmb_c0    93.164 mW   833 ps    +35.2 ps   +14.8 ps  0.96%    6,972      96.7%, 95.0%
   kmb_d0    92.702 mW   833 ps    +37.9 ps   +7.9 ps   1.04%    6,972      96.7%, 95.0%
   kmb_e0    65.956 mW   833 ps    +25.9 ps   +13.5 ps  0.70%    6,972      96.7%, 95.0%
   kmb_f0    70.755 mW   833 ps    +30.4 ps   +12.5 ps  0.66%    7,062      96.7%, 85.0%
   kmb_f1    70.758 mW   833 ps    +20.8 ps   +12.5 ps  0.66%    7,062      93.3%, 85.0%
   ========  ==========  ========  =========  ========  =======  =========  ==============

The figures of A0 to F0 equal release 1.4's, and F1's equal its record
run's. After the checks the 42 files that the seven sign-off runs judged
(each release's final DEF, GDS, database, netlist and SPEF, and the seven
synthesized netlists) still had the checksums taken before the sign-off
runs::

   signoff: the checks read the 42 files that sign-off judged

3 Clock Figures
===============

The clock figures of each run are given in the following table, from its
figures (``clock_skew_ns``, ``clock_latency_ns``) and from the items
``port_skew/func/SS/clk`` and ``port_skew/func/SS/ring_clk`` of its
``clocks`` check. The port register limit is 5% of the period.

.. table:: Clock figures at SS, release 1.5

   ========  =====================  ===============  ==================  =======================
   Run       Skew, all registers    Latency, clk     Port skew, clk      Port skew, ring_clk
   ========  =====================  ===============  ==================  =======================
   kmb       19.6 ps                236.1 ps         6.7 ps              3.2 ps
   kmb_b1    19.6 ps                236.1 ps         6.8 ps              3.3 ps
   kmb_c0    18.5 ps                229.7 ps         6.5 ps              2.0 ps
   kmb_d0    16.9 ps                239.6 ps         5.1 ps              4.8 ps
   kmb_e0    32.7 ps                232.2 ps         17.9 ps             3.6 ps
   kmb_f0    18.7 ps                246.7 ps         5.7 ps              1.0 ps
   kmb_f1    18.7 ps                246.7 ps         5.7 ps              1.0 ps
   ========  =====================  ===============  ==================  =======================

4 Stages That Ran
=================

The run's stage log began at 03:20:42 with A0's synthesis and listed 50
stages, each of which ran once, and the run ended with ``stages: 50 ran,
each once``. They were A0's synthesis and seven layout stages, B1's
sources, synthesis and ECO stage, for each of C0, D0, E0 and F0 its sources,
synthesis and seven layout stages, and F1's sources, synthesis and ECO
stage.

5 Worst Paths of F1
===================

``flow/signoff_paths.py`` wrote an excerpt of each run's worst paths from its
reports and checked each slack against the run's figures. The paths of A0
to F0 equal those of release 1.4. F1's are given in the following table.

.. table:: Worst paths of F1

   =====  =========  =========  =====================================  ==================================================
   Mode   Check      Slack      Startpoint                             Endpoint
   =====  =========  =========  =====================================  ==================================================
   func   setup, SS  +20.8 ps   ``u_map_writer.out_last_q$_DFFE_PP_``  ``u_map_writer.tiles_count[31]$_DFFE_PP_``
   func   hold, FF   +12.5 ps   ``scan_in[1]``                         ``u_top_levels.next_q[254]$_DFFE_PP_``
   shift  setup, SS  +543.0 ps  ``u_core_reset.u_stage2``              ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +12.5 ps   ``scan_in[1]``                         ``u_top_levels.next_q[254]$_DFFE_PP_``
   =====  =========  =========  =====================================  ==================================================

6 The Project's Checks
======================

The project's checks passed on the seven routed designs, and each of the 60
failing-input targets failed as it must: those of release 1.4 and ten of
F1 (the mixed ECO inputs, the padded spare table, the moved cell of the
XOR and the seven bad inputs of the view checks). F1's lines were:

::

   PASS spare_gates_used      17 spare cells, gates and flops (at most 29)
   PASS base-layers            17 layers, 7264175 shapes in the reference, 0 layers differ (28 s)
   PASS pin access             248 of 248 pins reachable from the die edge

Every other project check of F1 gave F0's figures: 7,345 flops on the
chains, SLVT 10.22%, the floorplan of D0's die and pins, and the views read
back with 248 of 248 pins.

7 Not Checked
=============

The DRC deck sampled windows (59 of 294 in A0's die, 50 of 247 in D0's, E0's,
F0's and F1's), LVS traces metal to the pins with the SRAMs as black boxes,
and SRAM paths, power and drop rest on typical-only views and are
estimates. At a release the sign-off command does not count the fault
benches for coverage and mutants, whose figures with them are those of
``runs/bench_f0_faults.rst`` and ``runs/bench_f1_faults.rst``. The arbiter
mutants and F1's mutants 19, 98 and 109 survive sign-off's bench and are
met by the project's proofs, which ``make proofs`` and ``make proofs-f1``
run outside this target.
