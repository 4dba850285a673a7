.. ============================================================================
.. release_1_7.rst  Release run of A0 to G0 with the port mends
.. ============================================================================

=======================================================
Run: Release 1.7, A0, B1, C0 to F0, F1 and G0
=======================================================

1 First Attempt
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran first in a fresh
clone of commit b634753, while CI shared the machine. It built all eight
releases, with F1 on its base, and sign-off passed A0 to E0 and F1, but F0
failed its record check::

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 8418, recorded as 8422 (within 0.02)
           fail synth_cells: 35831, recorded as 36676 (within 734)
   SIGNOFF FAIL kmb_f0 (not signed off): 29 passed; failed: record; ...

The ``runs/signoff.csv`` of that commit still held the rows of F0's layout
without the port mends, and the rows of the new layouts were committed
after it. The run was stopped during G0's sign-off, and the release was
run again from a commit with the new rows.

2 Run
=====

The second run started in a fresh clone of commit 1750c61, beside the
locked limits, with an empty build folder and ``PYTHON_EXE`` naming a
Python with the klayout module, with the machine to itself. It built A0 to
GDS with B1 by its ECO stage, side by side with C0 to F0, the F1 base and
G0 to GDS and F1 by its ECO stage on its base, each on eight threads, and
then ran ``signoff run --release`` on the eight configurations, five at a
time with three jobs each. It then checked the eight releases side by side:
the project's checks with their failing inputs, the spare-gate counts and
XORs of B1 and F1, and the hand-off views with their read-back and failing
inputs. It took 7,051 s (118 minutes) of wall time and ended with exit 0.
Every project check passed, the 68 failing inputs each failed as they must,
the XORs of the layers below M1 of B1 against A0 and of F1 against its base
were empty, and the run ended with::

   signoff: the checks read the 53 files that sign-off judged
   stages: 68 ran, each once

The final DEFs equal those of the sign-off runs of ``runs/port_mends.rst``:
A0 747c7507b950, B1 d2b122863b13, C0 20e57f79b89a, D0 ad85d3716de0, E0
06145af4911e, F0 07e20563065c, the F1 base e5381610f293 (release 1.6's F0),
F1 2b4f2bc180d4 and G0 e182c5196e0d.

3 Verdicts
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
release, with the port runs in ``directed``.

.. table:: Main figures of the release runs

   ========  ==========  ========  =========  ========  =======  =========  ==============
   Run       Power       Period    Setup, SS  Hold, FF  Drop     Tile time  Mutants
   ========  ==========  ========  =========  ========  =======  =========  ==============
   kmb       82.24 mW    937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 95.0%
   kmb_b1    82.24 mW    937 ps    +34.8 ps   +14.1 ps  0.85%    6,974      96.7%, 90.0%
   kmb_c0    92.83 mW    833 ps    +21.3 ps   +14.4 ps  0.96%    6,972      96.7%, 90.0%
   kmb_d0    93.03 mW    833 ps    +36.9 ps   +14.7 ps  1.13%    6,972      96.7%, 90.0%
   kmb_e0    66.40 mW    833 ps    +31.0 ps   +11.9 ps  0.70%    6,972      93.3%, 90.0%
   kmb_f0    71.44 mW    833 ps    +36.6 ps   +14.5 ps  0.67%    7,062      93.3%, 85.0%
   kmb_f1    70.76 mW    833 ps    +20.8 ps   +13.6 ps  0.66%    7,062      96.7%, 90.0%
   kmb_g0    71.44 mW    833 ps    +48.0 ps   +7.6 ps   0.67%    7,062      90.0%, 85.0%
   ========  ==========  ========  =========  ========  =======  =========  ==============

Every figure but the mutants equals the sign-off runs of
``runs/port_mends.rst``. E0's mutant 5, the compare of bank 0's sort read
set that F0's mutant 19 also draws, survived here and was caught there,
and F1's control draw set aside mutant 109 by the command's rule and drew
another. G0's open goal, no gcell edge over capacity at global route, stays
a project row of ``signoff/pending`` with its figure (15 edges).
