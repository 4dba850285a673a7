.. ============================================================================
.. layout_route_a0.rst  Clock tree, routing and final views of A0
.. ============================================================================

=============================================
Run: Clock Tree to Routed Database, First A0
=============================================

1 Runs
======

The layout flow ran from floorplan to the final views (``make final``, eight
threads) on two netlists at NUM_CONTEXTS = 24. Run 1 took the netlist
build/synth/kmb.v with SHA-256 starting d41e304a0147, run 2 the netlist
starting 047bce8d130a, synthesized after the RTL change that drives the
stream handshakes from registers alone and gives each 16-bit lane its own
bank select. Each run was followed by
``signoff run signoff/kmb.toml --only slack,electrical``. Figures for paths
that touch the SRAM rest on its typical-only view and are estimates.

2 Clock Tree
============

The first tree put each SRAM clock pin on the ungated leaf net nearest to it.
The SRAM pin loads 25 fF, and two SRAMs on one BUFx4 leaf gave that leaf a
92 ps slew, so the SRAMs were clocked up to 90 ps after the flops. Each SRAM
now gets its own BUFx12 on the net that feeds that leaf. The effect at the
clock tree stage (placement parasitics, SS) is given in the following table.

.. table:: SRAM clock, run 1

   ================================  =================  ================
   Item                              Shared leaf        Own buffer
   ================================  =================  ================
   SRAM clock arrival                314 to 366 ps      279 to 300 ps
   Register clock arrival (clk)      271 to 300 ps      271 to 300 ps
   Setup WNS before repair           -149.1 ps          -98.9 ps
   ================================  =================  ================

In run 2 the tree of clk has 7,145 register clock pins under 40 gates and 7
levels, built from LVT buffers with a bound of 25 ps. After routing and
extraction the clock arrivals are as given in the following table (late
arrival, SS).

.. table:: Clock arrivals after routing, run 2

   ============================  ======  ==================  ======
   Group                         Pins    Insertion (ps)      Spread
   ============================  ======  ==================  ======
   clk, input port registers     275     242.3 to 257.1      14.8
   clk, output port registers    40      248.5 to 253.9      5.4
   clk, all registers            7,145   242.1 to 265.8      23.7
   ring_clk, port registers      67      154.2 to 157.2      3.0
   ring_clk, all registers       192     150.7 to 159.0      8.3
   SRAM clock pins               12      259.7 to 265.8      6.1
   ============================  ======  ==================  ======

3 Routing
=========

In run 1 the detailed router ended with 22 violations (shorts, spacing and
end-of-line keep-out on M5 and M4) at the top and bottom die edges. Each
involved a ring or scan pin and VDD or VSS:

::

   srcs: net:ring_in_data[12] net:VDD
   srcs: net:scan_in[1] net:VSS
   [WARNING DRT-9910] 22 violations are left after 16 rounds

The M5 straps of the power grid ran to the die edge, across the M5 pins
placed there before the grid. The straps now stop at the core edge. The
route then closed with no violation in 12 s.

Global route in run 2 ended with no overflow (18.6% of the routing resource
used, tightest gcell at 100%), and detailed route with no violation in 16 s.

4 Sign-off Slack
================

Run 1 failed two checks:

::

   fail output_setup/func/SS: -0.029444 ns (at least 0), rst_n to m_map_tvalid
   fail port_buffers: 49 ports meet logic with no buffer or pad between

The reset pin reached m_map_tvalid and s_vox_tready through the test bypass
of the reset synchronizer and the gate that cleared the handshake with the
reset. That left 92 ps for a path across the die. The RTL change of run 2
drives both handshakes from registers. The clock tree stage now puts a
buffer on every port (``buffer_ports``) before the tree is built.

The worst slack of each mode and corner is given in the following table.
No endpoint missed in run 2, so every TNS is 0.

.. table:: Sign-off slack (ps)

   ==============  ==========  ==========  ==========  ==========
   Mode, corner    Setup       Hold        Setup       Hold
                   run 1       run 1       run 2       run 2
   ==============  ==========  ==========  ==========  ==========
   func, SS        -29.4       n/a         48.6        34.8
   func, FF        n/a         12.9        227.9       11.3
   shift, SS       n/a         n/a         652.0       34.8
   shift, FF       n/a         n/a         802.2       11.3
   ==============  ==========  ==========  ==========  ==========

The flow's own final report, with its extraction read at both corners, gave
39.5 ps setup at SS and 12.3 ps hold at FF in run 2. Run 1's figures other
than the worst ones were not kept.

5 Stages of Run 2
=================

The stage times and cell counts of run 2 are given in the following table.
Cells include taps, spares and the 12 SRAMs, and leave out fill.

.. table:: Stages, run 2

   ===========  ========  ========  ============================================
   Stage        Time (s)  Cells     Notes
   ===========  ========  ========  ============================================
   Synthesis    19        34,834    netlist cells, 12 SRAMs apart
   1_floorplan  11        38,775    7,145 scan flops, 3,929 taps
   2_pdn        3         38,775
   3_place      31        42,189    1,038 spares, 10 chains
   4_cts        50        46,126    2,709 hold buffers, utilization 55.8%
   5_1_grt      47        46,861    725 hold buffers more, overflow 0
   5_2_route    24        46,861    65,818 fill and decap cells, 0 violations
   6_final      23        46,861    design area 14,627 um2, 56% utilization
   ===========  ========  ========  ============================================

6 Open Points
=============

The full sign-off of run 2 is recorded in the run table. Hold at FF has 11 ps
of margin, mostly on scan shift paths between neighbouring flops, which take
about 3,400 hold buffers.
