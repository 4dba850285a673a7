.. ============================================================================
.. views_b1.rst  Hand-off views of the routed B1
.. ============================================================================

=====================================
Run: Hand-off Views of the Routed B1
=====================================

1 Run
=====

``make views LAYOUT_DIR=build/b1/layout VIEWS_DIR=build/b1/layout/views
THREADS=4`` made the hand-off views of B1 from the database that the ECO of
``runs/eco_b1.rst`` wrote (``build/b1/layout/6_final.odb``, SHA-256 starting
3cd3d60e4e0a, with its parasitics starting 3a4da38f7903). Every run of the
layout tool first found ``build/b1/layout/6_final.record`` in agreement with
its 46 files, A0's record and B1's synthesis record among them, and no layout
stage was rebuilt. The same make target and scripts as for A0 ran
(``runs/views_a0.rst``), then ``make views-reference`` and
``make views-check-fails`` with the same folders. The views are given in the
following table, with the start of their SHA-256.

.. table:: Views of B1

   ======================  ==========  ============  ============================================
   File                    Size        SHA-256       Contents
   ======================  ==========  ============  ============================================
   ``kmb.gds``             63.8 MB     0a763e8c2b68  Copy of ``6_final.gds``
   ``kmb.lef``             64.7 kB     551ac7b0db6a  Abstract with the pins opened, equal to A0's
   ``kmb.v``               7.8 MB      a72f8fb81c32  Copy of ``6_final.v``
   ``kmb.spef``            52.3 MB     3a4da38f7903  Copy of ``6_final.spef``
   ``kmb_func.sdc``        107.0 kB    7aef28f77ab5  ``func`` constraints, equal to A0's
   ``kmb_shift.sdc``       107.1 kB    4d3cec8392b5  ``shift`` constraints, equal to A0's
   ``kmb_func_SS.lib``     537.6 kB    cf65beee153f  Timing model, ``func``, SS
   ``kmb_func_TT.lib``     546.6 kB    1ac0bc0dba39  Timing model, ``func``, TT
   ``kmb_func_FF.lib``     551.3 kB    bf7b44a8af24  Timing model, ``func``, FF
   ``kmb_shift_SS.lib``    538.2 kB    35003e25f11d  Timing model, ``shift``, SS
   ``kmb_shift_TT.lib``    547.2 kB    c9eec5ed1216  Timing model, ``shift``, TT
   ``kmb_shift_FF.lib``    551.8 kB    d939d4830b1a  Timing model, ``shift``, FF
   ======================  ==========  ============  ============================================

Each copy matched the checksum of its file in the ECO stage's record. The
abstract and both constraint files are byte for byte those of A0. The ECO
routed 23 nets again and left every pin as it was, and no rerouted wire came
within 0.072 um of a pin's cut. The register nearest the mean clock arrival
stayed the same. The timing models differ from A0's in their contents.

2 Checks
========

The read-back checks gave the results in the following table. Each passed.

.. table:: Read-back of the B1 views

   =====================================  ===========================================================
   Check                                  Result
   =====================================  ===========================================================
   Pin names against ``kmb.v``            246 netlist ports, 246 signal pins
   Pin access                             248 of 248 pins reachable from the die edge
   Metal under the obstructions           75,329 of 75,329 shapes on M4 to M7 away from the pins,
                                          54 more than in A0
   Parent trial                           246 of 246 nets routed, 0 router violations
   Constraints alone, SS and FF           472 port delays as numbers, no file sourced, no corner's
                                          library, ``check_setup`` clean, both modes
   Timing models                          Six read without a warning, 246 pins each
   =====================================  ===========================================================

The timing figures are given in the following table, in ps. They equal A0's,
apart from the mean ``ring_clk`` arrival at SS, which is 0.1 ps later in B1.

.. table:: Timing figures of the B1 views

   =====================================  ========  ========  ========
   Figure                                 SS        TT        FF
   =====================================  ========  ========  ========
   Mean ``clk`` arrival at the registers  235.6     n/a       140.4
   ``clk`` reference from the mean        +3.1      n/a       +0.9
   Mean ``ring_clk`` arrival              141.7     n/a       80.3
   ``ring_clk`` reference from the mean   -0.9      n/a       -2.2
   Worst setup slack, ``func``            29.6      n/a       251.7
   Worst hold slack, ``func``             36.3      n/a       15.0
   Worst setup slack, ``shift``           676.1     n/a       785.6
   Worst hold slack, ``shift``            36.3      n/a       15.0
   ``clk`` to ``m_map_tvalid``, late      453.0     316.6     239.9
   ``clk`` to ``m_map_tvalid``, early     415.8     296.4     227.9
   ``s_vox_tvalid`` setup to ``clk``      180.5     107.1     65.4
   ``s_vox_tvalid`` hold to ``clk``       95.5      82.4      77.1
   =====================================  ========  ========  ========

The slacks are the timer's on the copied parasitics, with the hand-off
constraints, and agree with those of the modes' own constraints on the same
netlist. They are not the sign-off run's. No changed path of B1 is the worst
path of a mode here.

The project's chain check (``make check-chains``) on B1's DEF found the ten
chains of A0, 785 to 793 flops on each ``clk`` chain and 188 on chain 9, with
7,317 of 7,317 scan flops on a chain and 76 of 76 spare flops among them, the
flop that now holds the overflow flag included:

::

   PASS chain-membership       7317 of 7317 scan flops on a chain (76 of 76 spare flops), 0 on none , 0 on two
   scan chain check: PASS

3 Bad Inputs
============

``make views-check-fails`` on the B1 views failed each check on its bad input,
as it must, in the seven cases of ``runs/views_a0.rst``, section 5. The abstract
with its M4 cover taken out left 27,737 of 75,329 shapes covered, and the cut
by 0.024 um left 139 router violations in the parent trial.

4 Not Checked
=============

- The views were not read by a parent design beyond the routing trial, and
  the accelerator's grid landing on the M7 straps was not tried.
- The static drop of B1 was not measured. It is taken as A0's, because the
  ECO routed signal nets only (integration notes, section 8).
- Arcs through the SRAM rest on its typical view at all three corners.
- The constraints were read back at SS and FF, not at TT.
