.. ============================================================================
.. layout_place_a0.rst  First floorplan, power grid and placement of kmb
.. ============================================================================

==============================================
Run: Floorplan to Detailed Placement, First A0
==============================================

1 Run
=====

The layout flow (``make place``, then ``make floorplan_check``,
``make floorplan_check_fails`` and ``make layout_picture``) ran on the
synthesized netlist build/synth/kmb.v (SHA-256 starting a8b2c41c136e, 16 contexts) with
constraints/func.sdc at the SS corner, four threads. Every stage found the
previous stage's record in agreement. Clock tree, routing and sign-off were not
run. The SRAM figures rest on the typical-only fakeram view and are estimates.

2 Floorplan
===========

The floorplan figures are given in the following table.

.. table:: Floorplan

   ===============================  =========================================
   Item                             Result
   ===============================  =========================================
   Die                              195.210 x 130.140 um (3:2)
   Core                             193.050 x 127.980 um, 1.08 um margin
   Starting utilization             52.85% (4,630.7 um2 of cells with scan
                                    flops, 8,426.9 um2 of SRAM)
   SRAM rows                        148.37 um, channels 16 um, band 41.9 um
   Keep-out                         30 x 30 um, no cell, row or M1-M4 shape
   Scan flops                       6,505 swapped to SDFH
   ===============================  =========================================

The north row holds banks 0 and 1, the south row banks 2 and 3. Sets 0 and 1
of each bank face the bank's own channel, and set 2 faces the middle channel.

3 Placement
===========

Global placement (timing driven, density 0.62) ended at an overflow of 0.0995
in 17 s. The flow added 32 spare groups (6 in pin channels) with 898 cells,
and stitched nine clk chains of 703 to 710 flops and one ring_clk chain of 188.
Repair inserted 24 buffers, and legalization left 54.2% utilization. The
figure runs/layout_placed.png now shows the placement of run 3 of the
routed record at 24 contexts (``runs/layout_route_a0.rst``), not this run.

The worst setup paths at SS in ``func``, with estimated placement
parasitics, are given in the following table.

.. table:: Setup after placement (WNS -16.6 ps, TNS -151.4 ps)

   ==============================  ==========  ======================================
   Class                           Slack (ps)  Worst path
   ==============================  ==========  ======================================
   Bank step 1 (SRAM to context)   -16.6       g_bank[2] set 0 rd_out to g_ctx[15]
   Bank step 2 (context to SRAM)   12.0        g_ctx[2] index_q to g_bank[0] addr_in
   Sort                            97.5        within u_radix_sort
   Input ports                     -1.0        rst_n to u_radix_sort write_data_q
   Output ports                    109.6       spare flop to scan_out[1]
   ==============================  ==========  ======================================

4 Floorplan Check
=================

checks/floorplan_check.tcl passed all six items on this layout. On the layout
made by checks/floorplan_bad_input.tcl (m_map_tvalid moved to the west edge,
one inverter moved into the keep-out) it failed, as required:

::

   FAIL keep-out               ... 1 cells (_3348_), 0 rows, 0 M1-M4 supply shapes
   FAIL pin-sides              246 signal pins, 1 off their interface's edge or layer {m_map_tvalid on left M4}
   floorplan check: FAIL (2 items)

5 Open Points
=============

The outer channels hold little logic beyond their spare groups, because the
placer pulls each bank slice toward the contexts. The bank step 1 path misses
by 17 ps before any timing repair.
