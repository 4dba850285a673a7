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

The block holds twelve ``fakeram_256x64`` SRAMs and about 50,000 placed
cells. Its outline is a 3:2 rectangle of about 197 x 131 um at the planned
size, and the final outline is fixed at RTL freeze from the synthesized area
(specification, section 9.1). Ports, formats and registers are given in the
interface document, and the structure behind them in the specification.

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
the block, behind two-flop synchronizers. The clock tree's insertion delay and
skew are not yet measured and will be filled from the sign-off run.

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
block's timing views. The map output has the larger external delay, because the
gather engine sits farther from the block than the voxelizer. The scan ports
of chain 9 are timed against ``ring_clk``, the other scan ports against
``clk``.

5 Pins, Keep-out and Layers
===========================

The pin edges are those of the table in section 4. The voxel pins stand on
the west edge between the two SRAM rows, the map pins on the east edge above
the keep-out, the ring pins on the north edge at its east end, and the clock,
reset and test pins on the south edge west of the keep-out. The exact pin
positions are those of the block's LEF.

A 30 x 30 um square at the south-east corner of the block is kept free for
the chip's process monitor. It holds no cells, no rails and no routing on
M1 to M4. It touches the south and east edges, so the chip's wires reach it
from outside the block on those layers. Whether the block's supply straps on
M5 and above cross it is shown by the LEF.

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
from the block's. The block's power at the sustained workload, and the drop
that it gives, are not yet measured and will be filled from the sign-off run.

7 Hand-off Views
================

The hand-off views of each release are built by make from its routed
database, and are listed in the following table. None has been built yet.

.. table:: Hand-off views

   =========  =================================  =========================================
   View       Kept for                           Contents
   =========  =================================  =========================================
   GDS        Each release                       Layout with the SRAMs merged
   LEF        Each release                       Abstract: outline, pins, obstructions
   Liberty    Each corner: SS, TT, FF            Timing model of the ports in ``func``
   Netlist    Each release                       Routed Verilog netlist
   SPEF       Each corner                        Extracted parasitics of the netlist
   SDC        Each mode: ``func``, ``shift``     The block's constraints
   =========  =================================  =========================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, and FF at 0.77 V and 0 C. The SRAM has only a typical view,
which the block's timing derates by 10%, so the SRAM paths in the SS and FF
views are estimates.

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
is the inverse of its input when the chain is odd in length. The chain
lengths come from the stitched netlist and are not yet measured.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` reset their domains directly from the pins. The clock
gates take ``scan_en`` as their test enable, so every register is clocked in
``shift``.

10 Figures Not Yet Measured
===========================

The figures in the following table will be filled from the sign-off run of
each release. Until then the planned values in these notes are estimates.

.. table:: Open figures

   ==============================================  ======================================
   Figure                                          Planned value
   ==============================================  ======================================
   Outline and die area                            About 197 x 131 um
   Placed cells                                    About 50,000
   Setup and hold slack, by mode and corner        Positive
   Clock insertion delay and skew, both clocks     --
   Power at the sustained workload                 --
   Static drop on each rail                        At most 2.5%
   SLVT share of the cells                         At most 32%
   Spare cells and their reach                     1,008, every cell within 25 um
   Scan chain lengths                              About 700 on each ``clk`` chain
   Tile cycles and cycles a probe, at 16 contexts  At most 16,000 and 2.0
   B1 cells and the base-layer XOR                 About 10 cells, XOR empty
   ==============================================  ======================================
