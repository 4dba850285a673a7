.. ============================================================================
.. integration.rst  Notes for placing the builder on the chip
.. ============================================================================

=================================================
Vinaros-KMB Kernel-Map Builder: Integration Notes
=================================================

1 Block
=======

``kmb`` is delivered as a hard macro, flat, in ASAP7. The accelerator carries
two copies, one for each sparse-convolution cluster. Both copies are the same
layout, so the top level cannot set a parameter. The copies are told apart on
the register ring by the strap ``ring_id[3:0]``, which the chip ties to a
different node number at each copy. The strap must not change while
``ring_rst_n`` is high.

The block holds twelve ``fakeram_256x64`` SRAMs and, in release A0, 42,965
placed cells besides them, taps and fill. Its die is a 3:2 rectangle of
200.88 x 133.92 um, fixed at RTL freeze from the synthesized area
(specification, section 9.1.1). These and the other figures of A0 in these
notes come from its sign-off run (``runs/signoff_a0.rst``) unless another run
is named. Ports, formats and registers are given in the interface document,
and the structure behind them in the specification.

2 Clocks
========

The block has two clocks, listed in the following table with their sources.

.. table:: Clocks

   ============  ==========  ======================================================
   Clock         Period      Source
   ============  ==========  ======================================================
   ``clk``       937 ps      The LPDDR5X-8533 command clock (1.067 GHz) that the
                             fabric shares
   ``ring_clk``  10 ns       The register ring, 100 MHz, asynchronous to ``clk``
   Shift         10 ns       Both clocks at 100 MHz in the ``shift`` mode
   ============  ==========  ======================================================

The setup uncertainty is 30 ps on ``clk`` and 300 ps on ``ring_clk``, and the
hold uncertainty 8 ps on both. All crossings between the two clocks are inside
the block, behind two-flop synchronizers.

The clock tree of A0 after routing is described by the figures in the
following table, at SS. The sign-off run and the flow's own timing report
arrivals in their own ways (the flow's are late arrivals), so their figures
are given apart and are not to be compared with each other.

.. table:: Clock tree of release A0, SS

   ========================================  ====================  ==============================
   Figure                                    Value                 Run
   ========================================  ====================  ==============================
   ``clk`` latency, mean                     236.3 ps              ``runs/signoff_a0.rst``
   ``clk`` skew                              15.5 ps               ``runs/signoff_a0.rst``
   Skew at the port registers                8.7 ps                ``runs/signoff_a0.rst``
   Clock slew at the registers               24.2 ps               ``runs/signoff_a0.rst``
   ``clk`` register arrivals, flow           243.3 to 266.1 ps     ``runs/layout_route_a0.rst``,
                                                                   run 3
   SRAM clock pin arrivals, flow             259.5 to 266.1 ps     ``runs/layout_route_a0.rst``,
                                                                   run 3
   ``ring_clk`` register arrivals, flow      150.7 to 159.0 ps     ``runs/layout_route_a0.rst``,
                                                                   run 2
   ========================================  ====================  ==============================

The project's clock check on the same database found a ``clk`` skew of
16.6 ps, every port register within 4.6 ps of the mean arrival, and the SRAM
clock pins 3.6 to 12.4 ps after it (``runs/signoff_a0.rst``, section 4). The
record of run 3 keeps no ``ring_clk`` arrivals, and the figure in the table is
that of run 2, whose layout differs from A0 in detail. Figures at the SRAM
clock pins rest on its typical-only view.

3 Resets
========

Each clock has its own reset pin, active low, asserted asynchronously and
released inside the block after two edges of its clock. A reset of one domain
alone leaves the other running (interface, section 6).

``rst_n`` is the cluster's core reset. The voxelizer and the gather engine
must share it, so that the voxel stream and the map stream both restart at a
tile boundary after it. A core reset that reached the block alone would leave
half a tile on either stream.

After ``ring_rst_n`` rises, the ring master must send nothing for three
``ring_clk`` cycles, because the ring has no ready signal and the node is
still held in reset during the first two. A request in the fourth cycle is
answered.

In functional operation ``test_mode`` and ``scan_en`` are held at 0.

4 Ports and Budgets
===================

The external delays of the ports are part of the block's timing contract,
and are given by interface in the following table. Each delay applies to the
inputs and the outputs of its interface alike.

.. table:: Port budgets

   =======================  ======  =====  ======================================
   Interface                Edge    Layer  External delay
   =======================  ======  =====  ======================================
   Voxel input              west    M4     380 ps
   Map output               east    M4     470 ps
   Register ring            north   M5     4.5 ns
   Clock, reset and test    south   M5     40% of the period in ``func``, 4.5 ns
                                           in ``shift``
   =======================  ======  =====  ======================================

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loading 5 fF. A different driver or load must be checked against the
Liberty views of the block (section 7), which are timed with that driver and
load. The map output has the larger external delay, because the
gather engine sits farther from the block than the voxelizer. The scan ports
of chain 9 are timed against ``ring_clk``, the other scan ports against
``clk``.

5 Pins, Keep-out and Layers
===========================

The pin edges are those of the table in section 4. The voxel pins stand on
the west edge between the two SRAM rows, the map pins on the east edge above
the keep-out, the ring pins on the north edge at its east end, and the clock,
reset and test pins on the south edge west of the keep-out. The exact pin
positions are those of the block's LEF and routed DEF, which agree shape for
shape (``runs/views_a0.rst``).

A 30 x 30 um square at the south-east corner of the block is kept free for
the chip's process monitor. It holds no cells, no rails and no routing on
M1 to M4. It touches the south and east edges, so the chip's wires reach it
from outside the block on those layers. The straps on M5 and above may cross
it, and the routed DEF shows where they do.

The block routes signals on M1 to M7. The chip may route over it on M8 and
above.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M7 straps, where the accelerator's grid lands. Below them the block's own
straps run on M6 and M5 and its rails on M2 and M1.

The block's static drop limit is 2.5% of the supply on each rail, measured
from the M7 pins, with 3 mW drawn by each of the twelve SRAMs. At the slow
corner (0.63 V) that is 15.75 mV, and the twelve SRAMs draw 57.1 mA
(specification, section 10). Drops of the levels add. The block is flat and
takes the whole 2.5% from its pins down, so the accelerator's grid must keep
its own share of the chip's budget, from its supply to the M7 pins, apart
from the block's.

In the sign-off run of A0 the block drew 82.6 mW at SS on the workload test,
72.3 mW of it in the SRAMs, and the worst static drop was 0.85% of the supply
(5.37 mV) against the 2.5% limit (``runs/signoff_a0.rst``). Both figures are
estimates, because the SRAM has only a typical view and its power is taken
from that view and the 3 mW of the specification.

7 Hand-off Views
================

The hand-off views of each release come from its routed database.
``make final`` builds the GDS, DEF, netlist and SPEF, and ``make views``
builds the LEF and the Liberty views from the routed database and SPEF into
``build/layout/views/``. The constraints are kept as sources. The views are
listed in the following table, with their state in release A0.

.. table:: Hand-off views

   =========  ===============================  ===================================  ========================================
   View       Kept for                         Contents                             State in A0
   =========  ===============================  ===================================  ========================================
   GDS        Each release                     Layout of the block                  Built by ``make final``; each SRAM is an
                                                                                    empty cell, because the kit has no SRAM
                                                                                    layout
   DEF        Each release                     Placed and routed design             Built by ``make final``
   Netlist    Each release                     Routed Verilog netlist, fill aside   Built by ``make final``
   SPEF       Each release                     Extracted parasitics of the netlist  Built by ``make final``, one extraction
                                                                                    that serves all three corners
   SDC        Each mode: ``func``, ``shift``   The block's constraints              Kept in ``constraints/``, not built
   LEF        Each release                     Abstract: outline, pins,             Built by ``make views`` (``kmb.lef``)
                                               obstructions
   Liberty    Each corner: SS, TT, FF          Timing model of the ports in         Built by ``make views``, one session
                                               ``func``                             for each corner (``kmb_SS.lib``,
                                                                                    ``kmb_TT.lib``, ``kmb_FF.lib``)
   =========  ===============================  ===================================  ========================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, and FF at 0.77 V and 0 C. The SRAM has only a typical view,
which the block's timing derates by 10%, so the SRAM paths in the SS and FF
views are estimates.

The LEF gives the die outline, every port with the pin shapes of the routed
DEF, the ``VDD`` and ``VSS`` supply pins on the M7 straps (with the M6 strap
ends at the east and west edges), and one obstruction over the whole die on
each of M1 to M7. That obstruction also covers the pin shapes. The Liberty
views are timed from ``constraints/views.sdc``, which is the ``func`` mode
without driving cells on the inputs, because the timing model would count the
clock port's driver into every arc. They keep the ``func`` derates, so a chip
that derates the block's arcs again counts them twice. In A0 the clock to
``m_map_tvalid`` is 434.0 ps at SS, 304.4 ps at TT and 231.9 ps at FF with
5 fF on the output (``runs/views_a0.rst``).

8 Release A0 at the Far Corner
==============================

A tile of fewer than 2,048 voxels is padded with entries whose key is all
ones, which is also the key of the far corner (127, 127, 63). In release A0 a
probe of the far corner matches such an entry when the tile has no voxel
there, and the block emits a record with ``in_row`` 0 that names no real
voxel. Release B1 emits no such record (interface, section 4.4).

A gather engine for A0 must drop a record whose input voxel, the centre's
coordinates plus the record's offset, is (127, 127, 63) when the tile has no
voxel at that place. The release is read from the revision field of the
``ID`` register (``8'hA0`` or ``8'hB1``), so one gather engine can serve
both.

In A0 a tile of more than 2,048 voxels is mapped with its first 2,048, and
the dropped voxels leave no trace at the ports. B1 adds the sticky
``STATUS.overflow`` flag.

9 Scan
======

The block is full scan, with clock gating. Its scan ports are ``scan_en``,
``test_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]``. The modes are given in
the following table.

.. table:: Modes

   =========  ===========  =============  ==========================================
   Mode       ``scan_en``  ``test_mode``  Clocks
   =========  ===========  =============  ==========================================
   ``func``   0            0              ``clk`` 937 ps, ``ring_clk`` 10 ns
   ``shift``  1            1              Both 10 ns
   =========  ===========  =============  ==========================================

Chains 0 to 8 hold the ``clk`` flops, about 700 each at the planned size, and
chain 9 holds the ``ring_clk`` flops. The scan flops have only an inverted
output, so every flop inverts the data that passes it, and a chain's output
is the inverse of its input when the chain is odd in length. In release A0
the ``clk`` chains hold 785 to 793 flops and chain 9 holds 188, 7,317 scan
flops in all with the 76 spare flops (``runs/signoff_a0.rst``, section 4).
Every chain shifted through in the shift check of the same run.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` reset their domains directly from the pins. The clock
gates take ``scan_en`` as their test enable, so every register is clocked in
``shift``.

10 Measured Figures
===================

The planned figures of these notes are set beside those measured on release
A0 in the following table. Figures on paths through the SRAM, power and drop
rest on the SRAM's typical-only view and are estimates. The figures of
release B1 are not measured, because B1 has not been started.

.. table:: Planned and measured figures

   ==========================  ===================  ==================================  ================================
   Figure                      Planned              Release A0                          Run
   ==========================  ===================  ==================================  ================================
   Die                         About 197 x 131 um   200.88 x 133.92 um                  ``runs/signoff_a0.rst``
   Placed cells                About 50,000         42,965                              ``runs/signoff_a0.rst``
   Setup slack, ``func``       Positive             +42.4 ps at SS, +180.3 ps at TT,    ``runs/signoff_a0.rst``
                                                    +235.6 ps at FF
   Hold slack, ``func``        Positive             +38.7 ps at SS, +24.2 ps at TT,     ``runs/signoff_a0.rst``
                                                    +12.5 ps at FF
   Setup slack, ``shift``      Positive             +653.1 ps at SS, +802.7 ps at FF    ``runs/signoff_a0.rst``
   Hold slack, ``shift``       Positive             +38.7 ps at SS, +12.5 ps at FF      ``runs/signoff_a0.rst``
   ``clk`` latency and skew    Not planned          236.3 ps and 15.5 ps at SS          ``runs/signoff_a0.rst``
   ``ring_clk`` arrivals       Not planned          150.7 to 159.0 ps at SS (run 2)     ``runs/layout_route_a0.rst``
   Power on the workload test  Not planned          82.6 mW at SS, 72.3 mW of it in     ``runs/signoff_a0.rst``
                                                    the SRAMs
   Static drop                 At most 2.5%         0.85% (5.37 mV) at SS, worse rail   ``runs/signoff_a0.rst``
   SLVT share of the cells     At most 32%          5.19%                               ``runs/signoff_a0.rst``
   Spare cells and reach       1,008, every cell    1,038 in 37 groups, every cell      ``runs/signoff_a0.rst``
                               within 25 um         within 20.58 um
   Scan chain lengths          About 700 on each    785 to 793 on ``clk``, 188 on       ``runs/signoff_a0.rst``
                               ``clk`` chain        ``ring_clk``
   Tile cycles and cycles a    At most 16,000 and   6,974 and 1.007 at 24 contexts,     ``runs/bench_a0.rst``
   probe                       2.0 at 16 contexts   against goals of 10,667 and 1.333
   B1 cells                    About 10 cells       Not measured                        B1 not started
   Base-layer XOR, A0 to B1    Empty                Not measured                        B1 not started
   LEF and Liberty views       Built by make        Built by ``make views``             ``runs/views_a0.rst``
   ==========================  ===================  ==================================  ================================
