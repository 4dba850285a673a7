.. ============================================================================
.. release_1_0.rst  Release run of A0 and B1 from a clean checkout
.. ============================================================================

=====================================
Run: Release 1.0, A0 and B1
=====================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit d57aa37 with an empty build folder. It synthesized the
A0 RTL, ran the flow to GDS, applied the patches of ``eco/`` to a copy of the
sources, synthesized the B1 RTL, ran the ECO stage on A0's routed database,
ran ``signoff run --release`` on both configurations side by side, and then
the project's checks on both routed designs with their failing inputs, the
base-layer XOR and the hand-off views of both. It took 68 minutes of
wall time and ended with exit 0.

Both final DEFs equal those of the runs recorded in ``runs/signoff_a0.rst``
(section 6) and ``runs/eco_b1.rst``: A0 SHA-256 starting 747c7507b950, B1
starting bbbcc65adac0. Later commits changed documents, comments and run
records only.

2 Verdicts
==========

The verdict lines were:

::

   SIGNOFF PASS kmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs met their goals (4 of 4 for A0, 8 of 8 for B1 with the four frozen
cell counts) and ``runs/signoff.csv`` (record, 18 of 18 items each). The
figures lines were:

::

   kmb     figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34818
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1174e+05 power_mw=82.244
           setup_slack_ns=0.034831 hold_slack_ns=0.014117
   kmb_b1  figures: bench_tile_cycles=6974 bench_cycles_per_probe=1.007 synth_cells=34455
           die_area_um2=26902 cell_area_um2=5877.7 wire_length_um=3.1199e+05 power_mw=82.245
           setup_slack_ns=0.034831 hold_slack_ns=0.014117

The main figures of both releases are given in the following table.
Figures on paths through the SRAM, power and drop rest on its typical-only
view and are estimates.

.. table:: Release figures

   ================================  ===================  ===================
   Figure                            A0                   B1
   ================================  ===================  ===================
   Setup slack, func SS              +34.8 ps             +34.8 ps
   Setup slack, shift SS             +676.6 ps            +676.6 ps
   Hold slack, FF (both modes)       +14.1 ps             +14.1 ps
   Synthesized cells                 34,818               34,455 (reference)
   Placed cells                      39,532               39,532
   Wire length                       311,740 um           311,988 um
   Power, workload at SS             82.2 mW              82.2 mW
   Static drop at SS                 0.85%                0.85%
   Clock skew, port skew             19.6, 6.7 ps         19.6, 6.8 ps
   Coverage, lines and branches      100%, 99.7%          100%, 99.7%
   Mutants, all and control          96.7%, 95.0%         96.7%, 95.0%
   Router and DRC violations         0, 0                 0, 0
   Cells added, moved, removed,      n/a                  0, 0, 0, 0
   resized against A0
   Nets rerouted                     n/a                  23
   ================================  ===================  ===================

The DRC deck ran on 59 of the die's 294 windows in each run. Mutants 6 and
107 survive in both (``runs/bench_a0.rst``, section 4).

3 The Project's Checks
======================

The project's checks passed on both routed designs, with the results in the
following table. Each failing-input target of the run failed as it must: the
floorplan check on a moved pin and a cell in the keep-out, the ECO stage on a
mixed set of records, the spare-gate count on a table of 30 cells, and the
XOR on a B1 GDS with one NAND2 moved by a site (13 layers differ).

.. table:: Project checks

   ==================  ==============================  ==============================
   Check               A0                              B1
   ==================  ==============================  ==============================
   Floorplan           pass                            pass
   Chains and shift    10 chains, 7,317 flops, 76      the same
                       spare flops on them
   Reset X             pass, RTL and netlist           pass, RTL and netlist
   Vt                  SLVT 7.92%                      SLVT 7.92%
   Spares              37 groups, 2.62%, farthest      8 used (``make b1-gates``)
                       cell 20.54 um
   Clocks              clk skew 21.0 ps at SS          the same
   B1 hooks            pass                            not applied
   Base-layer XOR      n/a                             17 layers, 0 differ
   ==================  ==============================  ==============================

4 Hand-off Views
================

``make handoff`` made the views of both releases in ``views/`` under each
layout folder, and their read-back checks passed for both: the pin check and
the routing trial of the LEF, the read-back of each of the six timing models,
and the stand-alone read of each mode's SDC at SS and FF. Each views folder
holds the GDS, LEF, netlist, SPEF, the two SDC and six Liberty files with a
list of their SHA-256 (``kmb_views.sha256``). The views are described in
``runs/views_a0.rst`` and ``runs/views_b1.rst``.

5 Not Checked
=============

The DRC deck sampled windows, LVS traces metal to the pins with the SRAMs as
black boxes, and SRAM paths rest on a typical-only view. The failing inputs of
the view checks (``make views-check-fails``) and of the A0 checks other than
the floorplan's ran in their own runs (``runs/views_a0.rst``, CI), not in
this one.
