.. ============================================================================
.. commands.rst  Make targets and continuous integration
.. ============================================================================

====================================================================
Vinaros-KMB Kernel-Map Builder: Commands and Continuous Integration
====================================================================

1 Commands
==========

The flow of every revision runs through make from the top of the checkout,
and each target writes its results under ``build/``. The targets and what
each one gives are listed in the following table.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Result
   * - ``make synth``
     - Netlist ``build/synth/kmb.v``, cells by unit
   * - ``make place``
     - Floorplan, power grid and placed database in ``build/layout/``
   * - ``make final``
     - Clock tree, routing, final database, DEF, netlist, SPEF and GDS of
       A0
   * - ``make b1-sources``
     - The sources with B1's patches of ``eco/`` applied, in
       ``build/b1/src/``
   * - ``make b1-eco``
     - Release B1 by the ECO stage on A0's routed database, in
       ``build/b1/layout/``
   * - ``make b1-xor``
     - The XOR of every layer below M1 between the A0 and B1 GDS
   * - ``make c0-sources`` to ``make f0-sources``
     - B1's sources with the patches of ``c0/`` applied, in
       ``build/c0/src/``, and those of each later revision with its own
       patches on the last revision's, in ``build/d0/src/``,
       ``build/e0/src/`` and ``build/f0/src/``
   * - ``make c0-final`` to ``make f0-final``
     - Synthesis and layout of C0, D0, E0 or F0 at 833 ps to GDS, in
       ``build/c0/`` to ``build/f0/``
   * - ``make c0-checks`` to ``make f0-checks``
     - The project's own checks on the routed C0, D0, E0 or F0
   * - ``make c0-signoff`` to ``make f0-signoff``
     - The sign-off command on ``signoff/kmb_c0.toml`` to ``kmb_f0.toml``
       and the project's checks
   * - ``make f1-sources``, ``f1-synth``, ``f1-eco``, ``f1-checks``,
       ``f1-xor``, ``f1-views``, ``f1-picture``
     - F0's sources with F1's patches of ``eco/`` in ``build/f1/src/``,
       F1's reference netlist, release F1 by the ECO stage
       (``flow/eco_f1.tcl``) on the routed F1 base in
       ``build/f1/layout/``, the project's checks on it with the spare
       gates used, the XOR of the layers below M1 against the base's GDS, the
       hand-off views in ``build/f1/layout/views/``, and
       ``runs/layout_f1_routed.png``
   * - ``make f1base-final``
     - F1's base: F0's sources with ``eco/b1_port_rtl.patch`` taken out,
       synthesized and laid out with F0's settings to GDS in
       ``build/f1base/``
   * - ``make function-f1``, ``f1-signoff``, ``proofs-f1``,
       ``f1-mark-review``
     - Sign-off's lock, design and bench checks on F1, the sign-off
       command on ``signoff/kmb_f1.toml`` with the project's checks and
       the XOR, F0's proofs and wiring check with their failing inputs on
       F1's sources, and the review bench of the mark
       (``eco/f1_mark_review_tb.sv``), whose cases ``null_beat`` and
       ``pad_read`` fail as listed misses (Status and Open Items, section
       5.11); ``-fails`` after the last name runs it on two bad copies,
       where it must fail
   * - ``make power-e0-record``, ``make power-f0-record``
     - E0's or F0's power by unit, SRAM, cell class and Vt class from its
       sign-off folder (``flow/power_by_unit.py``)
   * - ``make port-hold``
     - The worst hold path from the scan inputs at FF on a routed netlist
       and its parasitics (``flow/port_hold.tcl``)
   * - ``make region-report``, ``make f0-region-report``
     - Placed density by floorplan region, repair buffers and the return
       bus of a layout (``LAYOUT_DIR``, ``REGION_STAGE``)
   * - ``make f0-mouth-congestion``
     - F0's gcell edges over capacity at global route, and the nets,
       tracks and cells of each SRAM channel mouth
       (``flow/mouth_congestion.tcl``); ``-fails`` after the name runs it
       on a missing database or report and on a report with a moved edge,
       where it must fail
   * - ``make handoff``
     - GDS, LEF, Liberty of both modes at SS, TT and FF, SDC, netlist and
       SPEF of the seven revisions, in ``views/`` under each layout
       folder
   * - ``make path-stages``
     - The worst path of each timing class broken into stages
       (``flow/path_stages.tcl``)
   * - ``make ci``
     - The continuous-integration checks (section 2)
   * - ``make final-checks``
     - The project's own checks on the routed A0
   * - ``make b1-checks``
     - The project's own checks on the routed B1, and the spare gates it
       used
   * - ``make proofs``
     - Proofs of the voxel input's hold, of B1's overflow flag and F0's
       parity flag, of the bank arbiter's grants (also on E0's and F0's
       sources) and of E0's and F0's SRAM clock enables, their failing
       inputs, E0's and F0's copies with two SRAM gate enables swapped,
       on which the bench must fail, and the check of each SRAM's gate
       wiring on E0's and F0's RTL with its failing input on the same
       copies, and the proofs that meet F0's surviving mutants 19, 98 and
       109
   * - ``make sram-clock-wiring-e0``, ``make sram-clock-wiring-f0``
     - Each SRAM's clock gate, gate enable and chip enable, read from the
       RTL elaborated flat (``checks/sram_clock_wiring.py``); ``-fails``
       after either name runs it on a copy with two enables swapped,
       where it must fail
   * - ``make parity-bench``, ``make parity-bench-fails``
     - F0's fault bench in the simulator, and three bad copies of F0 on
       which it must fail
   * - ``make mark-bench``, ``make mark-bench-fails``
     - F1's fault bench of the tile error mark in the simulator
       (``eco/f1_mark_fault_tb.sv``), and four bad copies of F1 on which
       it must fail
   * - ``make port-bench``, ``make port-bench-fails``
     - The bench's runs ``port_rate`` and ``busy_rotate`` in the simulator
       on the sources of B1, C0 to G0 and F1, and on copies of them
       without ``eco/b1_port_rtl.patch``, where each run must fail with
       the message that names its fault
   * - ``make sram-gate-duty``
     - Each SRAM gate's clock and ``ce_in`` duty by the role of its set,
       from a sign-off run's activity (``DUTY_RUN``)
   * - ``make hold-causes``
     - The hold repair's endpoints by cause, from scratch copies of a
       revision's clock tree and global route stages (``HOLD_REV``)
   * - ``make signoff``
     - A0 to GDS with B1 from it, side by side with C0 to F0 to GDS and
       F1 from F0, the seven sign-offs side by side, five at a time,
       their worst-path excerpts, and then for each revision the
       project's checks, the hand-off views with their read-back and the
       failing inputs of both, and the XORs of B1 and F1; it checks that
       the files that sign-off judged are unchanged after the checks and
       lists the stages that ran, each of which must run once;
       ``SIGNOFF_FLAGS=--release`` for a release, which starts from an
       empty ``build/``

``THREADS`` sets the thread count of every tool (4 unless given). The
signed-off databases of A0 to E0 were built with ``THREADS=8``, and rebuilt
with the same final DEFs at ``THREADS=4``. F0's was built with
``THREADS=4``.

2 Continuous Integration
========================

The test command, which ``.ci/run`` calls, is ``make ci``. It runs
``signoff run signoff/kmb.toml --only lock,design,bench,coverage``, the same
for B1, C0, D0, E0, F0 and F1 with ``--only lock,design,bench``, the mutant
check, the proofs (E0's and F0's among them, and F0's on F1's sources), F1's
mark bench with its bad copies, the port runs of B1 to G0 with their
unmended copies, synthesis with its constraint check, the
layout flow through placement with the floorplan check, the project's scan,
Vt, spare, reset and hook checks and their failing inputs, equivalence of
the placed netlist with the RTL, and ``signoff run --early`` on the placed
DEF. For E0 and F0 it runs their benches, synthesis, placement, floorplan
check against D0's pins, equivalence and early sign-off, and for D0 its
synthesis and floorplan, whose pins E0 and F0 take.

C0's and D0's layout steps run only in ``make signoff``, which builds and
signs off every revision in full. The lanes of ``make ci`` and every clean
clone that was timed, from the one with E0's steps to the one with F1's,
are given in Status and Open Items, section 4, each with its run record.
