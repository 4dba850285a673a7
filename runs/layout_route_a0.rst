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
involved a ring or scan pin and VDD or VSS (for example ``ring_in_data[12]``
against VDD and ``scan_in[1]`` against VSS). The router's own lines are
quoted in the tools' log excerpts (``tools/log_excerpts.rst``, section 1).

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

6 Run 3, the A0 Database
========================

Run 3 took the same netlist as run 2 and the committed flow, which no longer
writes a guide file. The flow was rebuilt from the floorplan, because its
settings changed. Timing repair runs on eight threads and does not repeat
exactly, so run 3 differs from run 2 in detail (CTS setup WNS 20.0 ps
against 25.3 ps). Run 3 is the A0 database: build/layout/6_final.def
(SHA-256 starting e8eb1162a951) and 6_final.gds (6b7cb2f46c63).

The stage times and figures of run 3 are given in the following table.

.. table:: Stages, run 3

   ===========  ========  ========  ============================================
   Stage        Time (s)  Cells     Notes
   ===========  ========  ========  ============================================
   1_floorplan  6         38,775
   2_pdn        3         38,775
   3_place      18        42,190    setup WNS 26.6 ps (SS, placement)
   4_cts        32        46,178    2,678 hold buffers, setup WNS 20.0 ps
   5_1_grt      23        46,906    740 hold buffers more, setup WNS 24.3 ps
   5_2_route    17        46,906    65,888 fill and decap cells, 0 violations
   6_final      22        46,906    setup WNS 35.2 ps (SS), hold 12.8 ps (FF)
   ===========  ========  ========  ============================================

Global route reported one gcell edge at full capacity (15 of 15 tracks) near
(148, 55) um and ended without an overflow error. The clock arrivals after
routing were within 0.5 ps of run 2's (clk registers 243.3 to 266.1 ps, SRAMs
259.5 to 266.1 ps).

7 Full Sign-off
===============

``signoff run signoff/kmb.toml`` ran on run 2's DEF (``-j 4``, 51 minutes)
and on run 3's (``-j 8``, 29 minutes). The results are given in the
following table.

.. table:: Full sign-off

   ===========  ==========================================  ======================
   Check        Run 2                                       Run 3
   ===========  ==========================================  ======================
   structure    fail: 41 constant outputs and 2 unread      pass
                inputs not listed under [[allow]]
   record       error: runs/signoff.csv has no row for kmb  error, the same
   drc          pass, 0 violations (59 of 294 windows)      pass, 0 violations
   lvs          pass                                        pass
   routing      pass, 0 router violations                   pass
   slack        pass, setup 48.6 ps, hold 11.3 ps           pass, setup 42.4 ps, hold 12.5 ps
   ir           pass, 0.70% drop                            pass, 0.85% drop (SS)
   Verdict      FAIL (27 passed)                            FAIL (28 passed)
   ===========  ==========================================  ======================

Every other check passed in both runs, or does not apply (antenna, frozen,
rebuilt, levels, faults). Between the runs the sign-off configuration gained
the [[allow]] entries for the reserved port bits and judges the static drop
at SS. The record check needs one run with ``--record`` and the committed
runs/signoff.csv that it writes. Run 3's DRC left 25,772 markers in 16 rules
that stock blocks break too, which are not judged, and read 59 of the die's
294 windows.

The sign-off slack of run 3 for each mode and corner is given in the
following table (ps). No endpoint missed, so every TNS is 0.

.. table:: Sign-off slack, run 3

   ==============  =======  =======
   Mode, corner    Setup    Hold
   ==============  =======  =======
   func, SS        42.4     38.7
   func, FF        235.6    12.5
   shift, SS       653.1    38.7
   shift, FF       802.7    12.5
   ==============  =======  =======

Sign-off measured a clock skew of 15.5 ps, a port skew of 8.7 ps, a clock
latency of 236 ps and a clock slew of 24.2 ps at the registers.

8 Open Points
=============

Hold at FF has about 12 ps of margin, mostly on scan shift paths between
neighbouring flops, which take about 3,400 hold buffers. A rebuild of the
same netlist does not repeat the layout exactly, so each rebuilt database
needs its own sign-off run.
