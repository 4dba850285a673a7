.. ============================================================================
.. views_a0.rst  LEF and Liberty views of the routed A0
.. ============================================================================

===========================================
Run: LEF and Liberty Views of the Routed A0
===========================================

1 Run
=====

``make views THREADS=2`` wrote the abstract LEF and the SS, TT and FF timing
models of the routed A0 of run 3 in ``runs/layout_route_a0.rst``, the layout
that ``runs/signoff_a0.rst`` signed off. Each corner ran ``flow/views.tcl``
in a session of its own, with that corner's libraries, the routed database
(``build/layout/6_final.odb``, SHA-256 starting 82e488ca78a2), its extracted
parasitics (``build/layout/6_final.spef``, starting 35e424272577) and
``constraints/views.sdc``. That file holds the clocks, budgets, loads,
derates and exceptions of the ``func`` mode without the driving cells, which
the timing model would otherwise count into every arc. Each session first
found ``build/layout/6_final.record`` in agreement with its 44 files, and
the SS session also wrote the LEF. The three sessions took 79 s of wall time
together, and no layout stage was rebuilt.

The views are given in the following table, with the start of their SHA-256.
Each session's inputs and outputs are recorded in
``build/layout/views/kmb_CORNER.record``.

.. table:: Views

   =====================================  ============  =====================================
   File                                   SHA-256       Contents
   =====================================  ============  =====================================
   ``build/layout/views/kmb.lef``         ee265ca46ef5  Outline, 248 pins, obstructions
   ``build/layout/views/kmb_SS.lib``      f7029bf34cb8  Timing model at SS, 0.63 V, 100 C
   ``build/layout/views/kmb_TT.lib``      d9f3d82529de  Timing model at TT
   ``build/layout/views/kmb_FF.lib``      d2cf0d3d28d0  Timing model at FF
   =====================================  ============  =====================================

2 Checks
========

The views were read back in OpenROAD, in a session that loaded the kit's
technology LEF, ``kmb.lef`` and the three Liberty files, each as a corner of
its own, and compared them with the pins of ``build/layout/6_final.def``.
That session's script (``build/layout/views/check/views_check.tcl``) stays
in the build folder and is not part of the repository.
The results are given in the following table.

.. table:: Checks of the views

   ==================================================  ==========================================
   Check                                               Result
   ==================================================  ==========================================
   ``read_lef`` and ``read_liberty`` without an error  Passed for the LEF and all three Liberty
                                                       files, with no warning either
   Size of the LEF macro against the DEF's die         200.88 x 133.92 um in both, class BLOCK
   Every DEF pin in the LEF with the same shapes       248 of 248, shape for shape, on the same
                                                       layers and edges
   Signal pin shapes by edge                           75 on M4 west, 75 on M4 east, 72 on M5
                                                       north, 24 on M5 south
   Supply pins                                         ``VDD`` and ``VSS`` with 107 shapes each:
                                                       the M7 straps, and the M6 strap ends at
                                                       the east and west edges that the DEF also
                                                       lists as pin shapes
   Obstructions                                        The whole die on M1 to M7 (and the Vt
                                                       layers), none on M8 or M9
   Every port in each Liberty file                     246 signal pins of 246 at SS, TT and FF
   ``clk`` to ``m_map_tvalid`` falls from SS to FF     434.0, 304.4 and 231.9 ps
   ==================================================  ==========================================

The check was seen to fail on bad input twice. With the ``clk`` pin taken out
of a copy of the LEF, it reported the missing pin and then stopped with a
crash at linking (exit 139). With a copy of the SS model renamed as the FF
one, it reported that ``clk`` to ``m_map_tvalid`` did not fall from SS to FF
(exit 1).

3 Figures
=========

The arcs were measured on one instance of the model with an ideal clock
edge at the ``clk`` port, the clock propagated through the model's
insertion delay, and 5 fF on the output. Setup and hold are those of the
model's checks at ``s_vox_tvalid``.

.. table:: Arcs of the timing models

   =======================================  ========  ========  ========
   Arc                                      SS        TT        FF
   =======================================  ========  ========  ========
   ``clk`` to ``m_map_tvalid``, late        434.0 ps  304.4 ps  231.9 ps
   ``clk`` to ``m_map_tvalid``, early       395.6 ps  283.1 ps  219.1 ps
   ``s_vox_tvalid`` setup to ``clk``        143.9 ps  78.5 ps   43.7 ps
   ``s_vox_tvalid`` hold to ``clk``         110.0 ps  93.3 ps   83.8 ps
   =======================================  ========  ========  ========

Each view session also timed the block at its corner from the same
parasitics. Its worst setup slack was +35.2 ps at SS, +188.8 ps at TT and
+241.5 ps at FF, and its worst hold slack +22.2, +12.1 and +5.4 ps. These
figures are the layout tool's on ``constraints/views.sdc``, and they are not
to be compared with those of the sign-off run, which has driving cells and
its own timer.

4 Not Checked
=============

- No parent design read the views, so routing to the pins was not tried. The
  obstruction on M4 to M7 is one rectangle over the whole die and covers the
  pin shapes as well. A router that does not let a macro's pins cut through
  its own obstructions may not reach them.
- The models were not compared with flat timing of the routed netlist and
  parasitics at a parent.
- The models carry the ``func`` derates (5%, and 10% on the SRAM). A parent
  that derates the block's arcs again counts them twice.
- The layout tool left out of each model the exceptions that end at a clock
  (the ``clk`` and ``ring_clk`` crossing bounds). They lie inside the block
  and have no port arc.
- There is no view of the ``shift`` mode.
- Arcs through the SRAM rest on its typical view at all three corners.
