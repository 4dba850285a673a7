.. ============================================================================
.. views_a0.rst  Hand-off views of the routed A0
.. ============================================================================

=====================================
Run: Hand-off Views of the Routed A0
=====================================

1 Run
=====

``make views THREADS=4`` made the hand-off views of the routed A0
(``build/layout/6_final.odb``, SHA-256 starting 7ba36d8547d8, with its
parasitics starting 37e6fbdf6efb), built from the RTL of commit 5a77037.
Every run of the layout tool first found ``build/layout/6_final.record`` in
agreement with its 44 files, and no layout stage was rebuilt. Two runs wrote
the constraints of ``func`` and ``shift`` with SS, TT and FF loaded, the
``func`` one also the abstracts, and six runs wrote the timing models, one for
each mode and corner. ``make views-reference`` and ``make views-check-fails``
followed. The views are given in the following table, with the start of
their SHA-256. Each run's inputs and outputs are recorded in
``build/layout/views/work``.

.. table:: Views of A0

   ======================  ==========  ============  ============================================
   File                    Size        SHA-256       Contents
   ======================  ==========  ============  ============================================
   ``kmb.gds``             63.8 MB     8d7825007c4c  Copy of ``6_final.gds``
   ``kmb.lef``             64.7 kB     551ac7b0db6a  Abstract with the pins opened
   ``kmb.v``               7.8 MB      6c78987c6bc1  Copy of ``6_final.v``
   ``kmb.spef``            52.3 MB     37e6fbdf6efb  Copy of ``6_final.spef``
   ``kmb_func.sdc``        107.0 kB    7aef28f77ab5  ``func`` constraints
   ``kmb_shift.sdc``       107.1 kB    4d3cec8392b5  ``shift`` constraints
   ``kmb_func_SS.lib``     537.7 kB    a4d61e69ebe5  Timing model, ``func``, SS
   ``kmb_func_TT.lib``     546.6 kB    cd4a3d064c0d  Timing model, ``func``, TT
   ``kmb_func_FF.lib``     551.0 kB    242484b20e6d  Timing model, ``func``, FF
   ``kmb_shift_SS.lib``    538.4 kB    6c278df6a528  Timing model, ``shift``, SS
   ``kmb_shift_TT.lib``    547.2 kB    53474f9c6131  Timing model, ``shift``, TT
   ``kmb_shift_FF.lib``    551.5 kB    ebf297f3f37f  Timing model, ``shift``, FF
   ======================  ==========  ============  ============================================

Each copy matched the checksum of its file in the final stage's record.

2 Abstract
==========

The earlier abstract (``make views`` as of commit 15842cc) blocked each of
M1 to M7 with one rectangle over the whole die, pin shapes included. Read
back by ``checks/lef_pins.py``, it gave:

::

   FAIL pin access             0 of 248 pins reachable from the die edge
        VDD: an obstruction on M7 overlaps the shape at (197.944, 133.888) or its way to the north edge (0 um), spacing 0.032 um

The layout tool now writes that abstract and a second one that holds the
block's metal as it is. ``flow/lef_pin_access.py`` then cuts each pin shape,
with its way to the nearest edge, out of the obstruction on its layer, grown
by the layer's largest spacing (0.072 um on M4 to M7), and leaves every metal
shape inside a cut that does not touch the pin under cover. A first cut grown
by the minimum spacing alone (0.024 um on M4 and M5) passed the read-back,
but a parent routed to every pin by ``checks/lef_route_trial.tcl`` then kept
router violations at the pins, because the router keeps 0.072 um from an
obstruction as from wide metal. The trial places the block 19.2 um inside a
parent die, on the parent's tracks, gives each signal pin a port of the
parent on the nearest edge and routes on M2 to M7. The abstracts compare as
the following table gives.

.. table:: Abstracts before and after the cut

   ================================  ==================  ==================  ==================
   Figure                            Whole die blocked   Cut by 0.024 um     Cut by 0.072 um
   ================================  ==================  ==================  ==================
   Pins reachable, read-back         0 of 248            248 of 248          248 of 248
   Obstructions on M4, M5, M6, M7    1, 1, 1, 1          277, 99, 101, 117   166, 46, 76, 117
   Parent trial, nets routed         246 of 246          246 of 246          246 of 246
   Parent trial, router violations   0                   139                 0
   ================================  ==================  ==================  ==================

The abstract cut by 0.072 um is the one delivered. The router of the trial
reached every pin of the blocked abstract too, because it lets a macro's pins
cut through the macro's own obstruction. The cut is for routers that do not.
In this layout no metal of another net lies within 0.072 um of a pin's cut,
so no shape had to be kept under cover. On the earlier A0 of commit 1a2ffdb
the same cut kept one M5 wire between ``scan_in[3]`` and ``scan_in[4]`` under
cover, 0.024 um from each, and the trial routed that abstract with no
violation. The read-back of the delivered abstract gave:

::

   PASS pin names              246 netlist ports, 246 signal pins; missing none, not in the netlist none
   PASS pin access             248 of 248 pins reachable from the die edge
   PASS metal covered          75275 of 75275 shapes of the block's own metal on M4, M5, M6, M7 away from the pins lie under obstructions
   lef pin check: PASS

The signal pins are 75 shapes on M4 at the west edge, 75 on M4 at the east
edge, 72 on M5 at the north edge and 24 on M5 at the south edge. ``VDD`` and
``VSS`` each have 19 M7 straps and 25 M6 strap ends at each of the east and
west edges.

3 Constraints
=============

The constraints run read ``constraints/MODE.sdc`` on the routed database
with the three corners loaded and wrote the hand-off file. The writer named
the slow library in every driving cell, and the 128 driving cells of each
file were written without it. ``checks/views_sdc.tcl`` read each file alone
in the timer on ``kmb.v`` with ``kmb.spef``, at SS and at FF. Every run
passed, with 472 port delays written as numbers, no file sourced, no corner's
library named, no warning on reading, no line from ``check_setup`` and no
input without a delay beside the resets, the strap and the test controls.

The port delays of ``clk`` count from
``g_ctx[20].u_ctx.cand_row_q[0]$_DFFE_PP_/CLK`` and those of ``ring_clk``
from ``u_ring_node.in_data_q[10]$_DFF_P_/CLK``. ``make views-reference``
timed the mode's own constraints, whose reference register is chosen afresh
at each corner, on the same netlist. The figures are given in the following
table, in ps.

.. table:: Hand-off constraints against the mode's own

   =====================================  ========  ========  ========  ========
   Figure                                 func SS   func FF   shift SS  shift FF
   =====================================  ========  ========  ========  ========
   Mean ``clk`` arrival at the registers  235.6     140.4     235.6     140.4
   ``clk`` reference from the mean        +3.1      +0.9      +3.1      +0.9
   Mean ``ring_clk`` arrival              141.6     80.3      141.6     80.3
   ``ring_clk`` reference from the mean   -0.9      -2.2      -0.9      -2.2
   Worst setup slack, hand-off            29.6      251.7     676.1     785.6
   Worst setup slack, own constraints     29.6      251.7     676.1     785.6
   Worst hold slack, hand-off             36.3      15.0      36.3      15.0
   Worst hold slack, own constraints      36.3      15.0      36.3      15.0
   =====================================  ========  ========  ========  ========

The arrivals are taken midway between early and late at each register, over
7,133 ``clk`` and 192 ``ring_clk`` registers, SRAMs and clock gates left out.
A reference register's offset from the mean shifts every port path of its
clock by as much. No worst path is a port path here, so the worst
slacks agree. These are the timer's figures on the copied parasitics and are
not the sign-off run's.

4 Timing Models
===============

``checks/views_models.tcl`` read each model into one instance, with an ideal
edge at ``clk`` propagated through the model's insertion delay, no port delay
and 5 fF on every output. Every model read without a warning and had 246
pins for the 246 port bits of the netlist. Its arcs are given in the
following table.

.. table:: Arcs of the timing models

   =======================================  ========  ========  ========
   Arc                                      SS        TT        FF
   =======================================  ========  ========  ========
   ``clk`` to ``m_map_tvalid``, late        453.0 ps  316.6 ps  239.9 ps
   ``clk`` to ``m_map_tvalid``, early       415.8 ps  296.4 ps  227.9 ps
   ``s_vox_tvalid`` setup to ``clk``        180.5 ps  107.1 ps  65.4 ps
   ``s_vox_tvalid`` hold to ``clk``         95.5 ps   82.4 ps   77.1 ps
   =======================================  ========  ========  ========

The ``func`` and ``shift`` models gave the same figures for these arcs. Both
hold setup and hold checks at the functional inputs and at the scan inputs.
The SS model of the earlier A0 of commit 1a2ffdb gave 434.0 ps for the first
arc under the same measurement.

5 Bad Inputs
============

``make views-check-fails`` gave each check a bad input, and each failed as it
must, with the lines in the following table.

.. table:: Bad inputs

   ======================================  ==========================================================
   Bad input                               First failing line
   ======================================  ==========================================================
   The abstract before the cut             ``FAIL pin access  0 of 248 pins reachable``
   The obstruction put back over ``clk``   ``FAIL pin access  247 of 248 pins reachable``
   The abstract without its M4 cover       ``FAIL metal covered  27699 of 75275 shapes``
   The cut by 0.024 um, parent trial       ``FAIL router violations  139 (Metal Spacing 137, Short 2)``
   A model with a renamed pin              ``FAIL ports`` on ``port ring_out_valid not found``
   No output delay on ``m_map_tvalid``     ``FAIL constrained`` on one unconstrained endpoint,
                                           ``m_map_tvalid``
   Constraints that source a file          ``FAIL stands alone  1 source commands``
   ======================================  ==========================================================

6 Not Checked
=============

- The trial parent routes signals only. The accelerator's grid landing on the
  M7 straps was not tried.
- The models were not compared with flat timing of the routed netlist at a
  parent.
- The layout tool left out of each model the exceptions that end at a clock
  (the crossing bounds between ``clk`` and ``ring_clk``), as it warns. They
  lie inside the block and have no port arc.
- Arcs through the SRAM rest on its typical view at all three corners.
- The constraints were read back at SS and FF, not at TT.
