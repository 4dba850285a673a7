.. ============================================================================
.. release_1_4.rst  Release run of A0 to F0 from a clean checkout
.. ============================================================================

======================================
Run: Release 1.4, A0, B1, C0 to F0
======================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit b07e342, beside the locked limits, with an empty build folder and
``PYTHON_EXE`` naming a Python with the klayout module. It synthesized A0
and made its floorplan and B1's patched sources, built A0 to GDS with B1 by
the ECO stage, side by side with C0, D0, E0 and F0 to GDS, each on eight
threads, and then ran ``signoff run --release`` on the six configurations,
five at a time with three jobs each. It then wrote the worst-path excerpt of
each run and checked the six revisions side by side: the project's checks
with their failing inputs, B1's spare-gate count and XOR, and the hand-off
views with their read-back and failing inputs. It took 5,539 s (92
minutes) of wall time and ended with exit 0, with the machine to itself.

The final DEFs are those of the recorded runs: A0 SHA-256 starting
747c7507b950 and B1 starting bbbcc65adac0, as in release 1.0, C0 starting
ba49da2f54e2 and D0 starting 01616fc1b46f, as in release 1.2, E0 starting
823ae5a756b0, as in release 1.3 (``runs/release_1_3.rst``), and F0 starting
e5381610f293, as in run 4 of ``runs/layout_f0.rst``.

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

All six met their goals, the power goal of at most 74.1 mW of E0 and F0 and
the die area of at most 22,866 um2 of D0, E0 and F0 included. The main
figures of each run are given in the following table, from its report.

.. table:: Main figures of the release runs

   ========  ==========  ========  =========  ========  =======  =========
   Run       Power       Period    Setup, SS  Hold, FF  Drop     Tile time
   ========  ==========  ========  =========  ========  =======  =========
   kmb       82.244 mW   937 ps    +34.8 ps   +14.1 ps  0.85%    6,974
   kmb_b1    82.245 mW   937 ps    +34.8 ps   +14.1 ps  0.85%    6,974
   kmb_c0    93.164 mW   833 ps    +35.2 ps   +14.8 ps  0.96%    6,972
   kmb_d0    92.702 mW   833 ps    +37.9 ps   +7.9 ps   1.04%    6,972
   kmb_e0    65.956 mW   833 ps    +25.9 ps   +13.5 ps  0.70%    6,972
   kmb_f0    70.755 mW   833 ps    +30.4 ps   +12.5 ps  0.66%    7,062
   ========  ==========  ========  =========  ========  =======  =========

F0's power is 70.755 mW here against 71.021 mW in its record run (within the
record check's 2%). The release run simulates the SRAM with the project's
model of ``signoff/kmb_f0.toml``, which holds the read data while the SRAM
is idle, and the record run with the kit's corrected model, so the
activity on the read data differs. Every other figure equals the record
run's.

After the checks the 36 files that the six sign-off runs judged (each
revision's final DEF, GDS, database, netlist and SPEF, and the six
synthesized netlists) still had the checksums taken before the sign-off
runs::

   signoff: the checks read the 36 files that sign-off judged

3 Clock Figures
===============

The clock figures of each run are given in the following table, one measure
a column, from the run's figures (``clock_skew_ns``, ``clock_latency_ns``)
and from the items ``port_skew/func/SS/clk`` and
``port_skew/func/SS/ring_clk`` of its ``clocks`` check. The port register
limit is 5% of the period.

.. table:: Clock figures at SS, release 1.4

   ========  =====================  ===============  ==================  =======================
   Run       Skew, all registers    Latency, clk     Port skew, clk      Port skew, ring_clk
   ========  =====================  ===============  ==================  =======================
   kmb       19.6 ps                236.1 ps         6.7 ps              3.2 ps
   kmb_b1    19.6 ps                236.1 ps         6.8 ps              3.3 ps
   kmb_c0    18.5 ps                229.7 ps         6.5 ps              2.0 ps
   kmb_d0    16.9 ps                239.6 ps         5.1 ps              4.8 ps
   kmb_e0    32.7 ps                232.2 ps         17.9 ps             3.6 ps
   kmb_f0    18.7 ps                246.7 ps         5.7 ps              1.0 ps
   ========  =====================  ===============  ==================  =======================

4 Stages That Ran
=================

The run's stage log began at 21:41:20 with ``make signoff`` and listed 47
stages, each of which ran once, and the run ended with ``stages: 47 ran,
each once``. They were A0's synthesis and seven layout stages, B1's sources,
synthesis and ECO stage, and for each of C0, D0, E0 and F0 its sources,
synthesis and seven layout stages.

5 Worst Paths of F0
===================

``flow/signoff_paths.py`` wrote an excerpt of each run's worst paths from its
reports and checked each slack against the run's figures. The paths of A0
to E0 equal those of release 1.3. F0's are given in the following table.

.. table:: Worst paths of F0

   =====  =========  =========  =================================  ==================================================
   Mode   Check      Slack      Startpoint                         Endpoint
   =====  =========  =========  =================================  ==================================================
   func   setup, SS  +30.4 ps   ``g_bank[3].u_bank.u_set1.u_low``  ``g_ctx[8].u_ctx.select_q[4]$_SDFFE_PP0P_``
   func   hold, FF   +12.5 ps   ``scan_in[1]``                     ``u_top_levels.next_q[254]$_DFFE_PP_``
   shift  setup, SS  +543.0 ps  ``u_core_reset.u_stage2``          ``u_ring_node.u_core_reset_sync.stage1_q$_DFF_P_``
   shift  hold, FF   +12.5 ps   ``scan_in[1]``                     ``u_top_levels.next_q[254]$_DFFE_PP_``
   =====  =========  =========  =================================  ==================================================

6 The Project's Checks
======================

The project's checks passed on the six routed designs, and each of the 50
failing-input targets failed as it must: those of release 1.3, F0's
floorplan check on a bad input and the seven bad inputs of F0's view
checks. The results are given in the following table.

.. table:: Project checks

   ==================  ===============  ===========  ===============  ===============  ===============  ===============
   Check               A0               B1           C0               D0               E0               F0
   ==================  ===============  ===========  ===============  ===============  ===============  ===============
   Floorplan           pass             pass         pass             pass             pass, D0's die   pass, D0's die
                                                                                       and pins         and pins
   Chain membership    7,317 flops      the same     7,318 flops      7,300 flops      7,300 flops      7,345 flops
   Vt                  SLVT 7.92%       the same     SLVT 11.96%      SLVT 13.91%      SLVT 8.15%       SLVT 10.22%
   Spares              2.62%,           8 used       2.53%,           1.95%,           1.92%,           2.06%,
                       20.54 um                      21.70 um         22.28 um         22.27 um         22.03 um
   Base-layer XOR      n/a              17 layers,   n/a              n/a              n/a              n/a
                                        0 differ
   Views read-back     248 of 248       the same     the same         the same         the same         the same
                       pins, trial
                       parent 0
                       violations
   ==================  ===============  ===========  ===============  ===============  ===============  ===============

7 Not Checked
=============

The DRC deck sampled windows (59 of 294 in A0's die, 50 of 247 in D0's, E0's
and F0's), LVS traces metal to the pins with the SRAMs as black boxes, and
SRAM paths, power and drop rest on typical-only views and are estimates.
E0's and F0's power rest on the views' clock-pin energy. At a release the
sign-off command does not count F0's fault bench for coverage and mutants,
whose figures with it are those of ``runs/bench_f0_faults.rst``. The
arbiter mutants survive sign-off's bench in every revision and are caught
by the project's proofs, which ``make proofs`` runs outside this target.
