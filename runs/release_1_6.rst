.. ============================================================================
.. release_1_6.rst  Release run of A0 to G0 from a clean checkout
.. ============================================================================

================================================
Run: Release 1.6, A0, B1, C0 to F0, F1 and G0
================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 87d9886, beside the locked limits, with an empty build folder and
``PYTHON_EXE`` naming a Python with the klayout module. It built A0 to GDS
with B1 by its ECO stage, side by side with C0, D0, E0, F0 and G0 to GDS and
F1 by its ECO stage on F0's routed database, each on eight threads, and
then ran ``signoff run --release`` on the eight configurations, five at a
time with three jobs each, the last three as the first ended. It then wrote
the worst-path excerpt of each run and checked the eight releases side by
side: the project's checks with their failing inputs, the spare-gate
counts and XORs of B1 and F1, and the hand-off views with their read-back
and failing inputs. It took 5,521 s (92 minutes) of wall time and ended
with exit 0, with the machine to itself.

The final DEFs are given in the following table. A0 to F1 equal release
1.5's (``runs/release_1_5.rst``), and G0's equals that of its recorded
sign-off run (``runs/layout_g0.rst``, section 10).

.. table:: Final DEFs, SHA-256 prefix

   ========  ==============  ==============
   Release   Release 1.6     Release 1.5
   ========  ==============  ==============
   A0        747c7507b950    747c7507b950
   B1        bbbcc65adac0    bbbcc65adac0
   C0        ba49da2f54e2    ba49da2f54e2
   D0        01616fc1b46f    01616fc1b46f
   E0        823ae5a756b0    823ae5a756b0
   F0        e5381610f293    e5381610f293
   F1        7e9a0cb7fa7f    7e9a0cb7fa7f
   G0        78c438d273e4    --
   ========  ==============  ==============

Later commits added three proof targets of G0's surviving mutants to
``make proofs-g0``, which ``make signoff`` does not run, and changed
documents and run records.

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
   SIGNOFF PASS kmb_g0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures of each run are given in the following table, from its
report. Mutants are those of the design's own bench, which binds at a
release.

.. table:: Main figures of the release runs

   ========  ==========  ========  =========  ========  =======  =========  ==============
   Run       Power       Period    Setup, SS  Hold, FF  Drop     Tile time  Mutants
   ========  ==========  ========  =========  ========  =======  =========  ==============
   kmb       82.24 mW    937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 95.0%
   kmb_b1    82.24 mW    937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 95.0%
   kmb_c0    93.16 mW    833 ps    +35.2 ps   +14.8 ps  0.96%    6,972      96.7%, 95.0%
   kmb_d0    92.70 mW    833 ps    +37.9 ps   +7.9 ps   1.04%    6,972      96.7%, 95.0%
   kmb_e0    65.96 mW    833 ps    +25.9 ps   +13.5 ps  0.70%    6,972      96.7%, 95.0%
   kmb_f0    70.76 mW    833 ps    +30.4 ps   +12.5 ps  0.66%    7,062      96.7%, 85.0%
   kmb_f1    70.76 mW    833 ps    +20.8 ps   +12.5 ps  0.66%    7,062      93.3%, 85.0%
   kmb_g0    71.67 mW    833 ps    +48.0 ps   +7.4 ps   0.67%    7,062      93.3%, 85.0%
   ========  ==========  ========  =========  ========  =======  =========  ==============

3 Checks
========

Every project check passed on all eight releases, each of the 68 failing
inputs failed as it must, the XORs of the layers below M1 of B1 against A0
and of F1 against F0 were empty, and the views of all eight read back. The
run ended with::

   signoff: the checks read the 48 files that sign-off judged
   stages: 59 ran, each once

G0's open goal, no gcell edge over capacity at global route, stays a
project row of ``signoff/pending`` with its figure (11 edges), which no
check of the sign-off command judges. The DRC deck ran on a sample of each
die's windows, LVS took the SRAMs as black boxes, and power, drop and every
path through an SRAM rest on the SRAM's typical-only view and are
estimates.
