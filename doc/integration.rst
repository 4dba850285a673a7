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

The block holds twelve ``fakeram_256x64`` SRAMs and, in release A0, 39,532
placed cells besides them, taps and fill (41,837 in revision C0 and 40,470
in revision D0). Revision F0 holds 24 ``fakeram7_256x34`` SRAMs in their
place and 41,681 placed cells, and release F1 keeps the 42,206 of its base
(``runs/port_mends.rst``). Its die is
a 3:2 rectangle of 200.88 x 133.92 um, fixed at RTL freeze from the
synthesized area (specification, section 9.1.1), and 184.68 x 123.12 um in
D0, E0, F0 and F1 (section 9.6). These and the other figures of A0 in these
notes come from its sign-off run after the closure review
(``runs/signoff_a0.rst``, section 6) unless another run is named. Ports,
formats and registers are specified in the interface document, and the
structure behind them in the specification.

2 Releases
==========

Eight revisions are delivered. A0 is the released design. B1 is its
metal-only respin, made with spare cells on A0's routed database, so both
have the same outline, pins, placement, clock tree and layers below M1.
C0 is a new tapeout of B1's function for the 1.2 GHz speed grade, with
``clk`` at 833 ps, in A0's die and with every signal pin at A0's place. A
parent that is built for A0, B1 or C0 takes another of them without a change
of floorplan, and a parent for C0 must meet its faster clock. D0 is C0's
function and clock in a die 15% smaller, with every signal pin on A0's edge
and in A0's order along it, so a parent's wiring to the block keeps its
order but its pin places change (section 7). E0 is D0's function, clock,
die and pins with a clock gate ahead of each SRAM, so a parent built for D0
takes E0 without a change and draws less power from it (section 8). F0 is
E0's function, clock, die and pins with parity on every stored entry, in 24
smaller SRAMs whose clocks are gated by half. It adds a sticky parity flag
in ``STATUS`` bit 2 (section 3), and a parent built for D0 or E0 takes it
without a change of floorplan or grid (sections 7 and 8). F1 is F0's
metal-only respin, made with spare cells as B1 was made on A0's routed
database, on F0's routed database as it stood before B1's two port mends,
and adds a tile error mark to the last beat of each packet (section
2.2). G0 is a new tapeout of F0's function in F0's die and pins, with the
mark made exact and a lost-tile beat for a marked tile without a record
(section 2.3). The differences are given in the following table.

.. table:: Differences between the releases

   ===============================  ==========================  ==========================  ====================  ======================  ======================  ========================  ==========================  ======================
   Item                             Release A0                  Release B1                  Revision C0           Revision D0             Revision E0             Revision F0               Release F1                  Revision G0
   ===============================  ==========================  ==========================  ====================  ======================  ======================  ========================  ==========================  ======================
   ``clk``                          937 ps                      937 ps                      833 ps                833 ps                  833 ps                  833 ps                    833 ps                      833 ps
   Hit test                         Key equal                   Key equal and entry valid   As B1                 As B1                   As B1                   As B1                     As B1                       As B1
   Probe of an empty far corner,    Record with ``in_row`` 0    No record                   As B1                 As B1                   As B1                   As B1                     As B1                       As B1
   tile of fewer than 2,048 voxels  (erratum)
   ``STATUS`` bit 1                 Always 0 (erratum)          Sticky overflow flag        As B1                 As B1                   As B1                   As B1                     As B1                       As B1
   Beats of two dropped voxels      One every two cycles        One a cycle                 As B1                 As B1                   As B1                   As B1                     As B1                       As B1
                                    (erratum)
   ``STATUS`` bit 0 at the edge     0 (erratum)                 1                           As B1                 As B1                   As B1                   As B1                     As B1                       As B1
   after a rotation
   ``STATUS`` bit 2                 Always 0                    Always 0                    Always 0              Always 0                Always 0                Sticky parity flag        As F0                       As F0
   Bit 31 of a ``tlast`` beat       0                           0                           0                     0                       0                       0                         Tile error mark             Exact tile error mark
   Revision field of ``ID``         ``8'hA0``                   ``8'hB1``                   ``8'hC0``             ``8'hD0``               ``8'hE0``               ``8'hF0``                 ``8'hF1``                   ``8'h10``
   Die                              200.88 x 133.92 um          As A0                       As A0                 184.68 x 123.12 um      As D0, D0's pins        As D0, D0's pins          As F0, F0's pins            As F0, F0's pins
   Layout                           Released database           A0's, spare cells rewired   Own, all layers       Own, all layers         Own, all layers         Own, all layers           F0's without the port       Own, all layers
                                                                                                                                                                                            mends, spare cells rewired
   SRAMs                            12 ``fakeram_256x64``       As A0                       As A0                 As A0                   As A0                   24 ``fakeram7_256x34``    As F0                       As F0
   SRAM clocks                      Ungated                     Ungated                     Ungated               Ungated                 Gated where idle        Gated by half             As F0                       As F0
   ===============================  ==========================  ==========================  ====================  ======================  ======================  ========================  ==========================  ======================

The hit test and the far corner are specified in the interface, section 4.4,
the overflow flag in section 6.3, the parity flag in section 6.4 and the
tile error mark in section 6.5. B1 uses ten spare cells and routes 29 nets
again, with no cell added, removed, moved or resized, and the XOR of the
layers below M1 against A0 is empty (``runs/port_mends.rst``). F1 uses 19
spare cells and routes 40 nets again against the final DEF of its base,
F0 laid out without the two port mends, also with no cell added, removed,
moved or resized, and the XOR of the layers below M1 against that base is
empty (``runs/port_mends.rst``). Software reads the release from
the revision field, so one gather engine and one driver can serve all
eight. C0, D0, E0 and F0 behave as B1 in every other respect, but for F0's
parity flag, and F1 behaves as F0 but for its mark. C0 to F0 and G0 were each
laid out and signed off at 833 ps on their own, and F1 at 833 ps on its
base (``runs/port_mends.rst``).

A gather engine for A0 must drop a record whose input voxel, the centre's
coordinates plus the record's offset, is the far corner (127, 127, 63) when
the tile has no voxel there. In both releases a tile of more than 2,048
voxels is mapped with its first 2,048, and only B1 reports it, in
``STATUS.overflow``. A0 takes the beats of such a tile that carry two dropped
voxels at half rate, so a voxelizer for A0 must not count on one beat a
cycle there. A0's ``STATUS.busy`` can read 0 for one snapshot at the rotation
that starts a tile's search, so a driver for A0 that waits for the block to
go idle must see ``busy`` at 0 in two reads in a row.

2.1 Revision F0
---------------

F0 holds each bank position's 64-bit word in two ``fakeram7_256x34`` SRAMs
of 8.93 x 42 um. The low half stores the word's even entry (bits 31:0) and
the high half its odd entry (bits 63:32), each with a parity bit over the
key and one over the row and valid flag (specification, section 17.1). The
two halves of one bank and set form a pair that faces its own pin channel,
the low half west of the channel and the high half east of it. Banks 0 and
1 stand in the north row and banks 2 and 3 in the south row, which is
turned upside down so that the read data pins of both rows face the centre
band (specification, section 17.6.1). The 24 instances are given in the
following table, with each channel numbered from the west and its centre
measured from the die's west edge.

.. table:: SRAM instances of F0

   =====================================  ====  ===  ====  =====  ===========  ===============
   Instance                               Bank  Set  Half  Row    Orientation  Channel, centre
   =====================================  ====  ===  ====  =====  ===========  ===============
   ``g_bank[0].u_bank.u_set0.u_low``      0     0    Low   North  MY           1, 16.3 um
   ``g_bank[0].u_bank.u_set0.u_high``     0     0    High  North  R0           1, 16.3 um
   ``g_bank[0].u_bank.u_set1.u_low``      0     1    Low   North  MY           2, 46.7 um
   ``g_bank[0].u_bank.u_set1.u_high``     0     1    High  North  R0           2, 46.7 um
   ``g_bank[0].u_bank.u_set2.u_low``      0     2    Low   North  MY           3, 77.1 um
   ``g_bank[0].u_bank.u_set2.u_high``     0     2    High  North  R0           3, 77.1 um
   ``g_bank[1].u_bank.u_set0.u_low``      1     0    Low   North  MY           6, 168.3 um
   ``g_bank[1].u_bank.u_set0.u_high``     1     0    High  North  R0           6, 168.3 um
   ``g_bank[1].u_bank.u_set1.u_low``      1     1    Low   North  MY           5, 137.9 um
   ``g_bank[1].u_bank.u_set1.u_high``     1     1    High  North  R0           5, 137.9 um
   ``g_bank[1].u_bank.u_set2.u_low``      1     2    Low   North  MY           4, 107.5 um
   ``g_bank[1].u_bank.u_set2.u_high``     1     2    High  North  R0           4, 107.5 um
   ``g_bank[2].u_bank.u_set0.u_low``      2     0    Low   South  R180         1, 13.2 um
   ``g_bank[2].u_bank.u_set0.u_high``     2     0    High  South  MX           1, 13.2 um
   ``g_bank[2].u_bank.u_set1.u_low``      2     1    Low   South  R180         2, 37.4 um
   ``g_bank[2].u_bank.u_set1.u_high``     2     1    High  South  MX           2, 37.4 um
   ``g_bank[2].u_bank.u_set2.u_low``      2     2    Low   South  R180         3, 61.7 um
   ``g_bank[2].u_bank.u_set2.u_high``     2     2    High  South  MX           3, 61.7 um
   ``g_bank[3].u_bank.u_set0.u_low``      3     0    Low   South  R180         6, 134.4 um
   ``g_bank[3].u_bank.u_set0.u_high``     3     0    High  South  MX           6, 134.4 um
   ``g_bank[3].u_bank.u_set1.u_low``      3     1    Low   South  R180         5, 110.2 um
   ``g_bank[3].u_bank.u_set1.u_high``     3     1    High  South  MX           5, 110.2 um
   ``g_bank[3].u_bank.u_set2.u_low``      3     2    Low   South  R180         4, 85.9 um
   ``g_bank[3].u_bank.u_set2.u_high``     3     2    High  South  MX           4, 85.9 um
   =====================================  ====  ===  ====  =====  ===========  ===============

Every read of stored entries whose data the block uses is checked, and an
error sets the sticky parity flag, ``STATUS`` bit 2. The flag is set at the
second ``clk`` edge after the failing read, and a snapshot taken from the
third edge on shows it. After an error the map output may miss records,
carry records that the tile does not hold or carry wrong row numbers, for
the tile being searched and the tile being sorted, while every tile still
ends with its last record and ``tlast``. Software that sees the flag drops
the records of the tiles in flight, clears the flag and restarts at the next
tile boundary (interface, section 6.4). The flag misses an even number of
flipped bits within one parity group, and errors in entries that are stored
but never read or in registers outside the SRAMs. When a tile has an odd
number of voxels, the last word's high entry is padding that the probe
generator still reads, so an error there sets the flag without affecting a
record (specification, section 17.3).

2.2 Release F1
--------------

F1 marks the packet of a tile whose records may rest on a failed read, so
that the gather engine need not wait for the flag over the ring. The mark is
bit 31 of the low slot of a packet's ``tlast`` beat. It is 1 when a parity
error was detected in a read whose data the tile's records depend on: the
sort's reads of the tile, the probe generator's centre reads and the search
steps of the tile's search. Every other beat has bit 31 at 0, and bits
30:27 and 63:32 stay 0 (interface, section 4.1). The parity flag of
``STATUS`` bit 2 behaves as in F0. The mark promises the following
(interface, section 6.5):

* A packet whose tile had a detected error is marked, unless the error left
  the tile without a record.
* A packet may also be marked for an error in a read of the other tile in
  flight: the search of the tile before it, or the sort of the tile after
  it up to the end of this tile's search. The packet of a tile with an odd
  number of voxels may also be marked for an error in the padding entry
  after its last voxel, although its records are exact.
* No packet is marked while every entry read matches its parity.

The gather engine may drop a marked packet as a whole, since it takes a
packet as a set. A dropped packet may have been exact, because the block
cannot tell which set a failing read came from (specification, section
18.3). A tile whose error removed every record leaves as the null beat of
an empty tile, with ``m_map_tkeep`` and ``m_map_tdata`` at 0 and no mark,
and only the flag tells of it. Software that must count every error
therefore still reads the flag. A core reset clears the mark's state with
the rest of the core, and a packet that it cuts has no ``tlast`` beat and
no mark. A ring reset and the clear command leave the mark alone.

F1 keeps F0's die, pins, placement, clock tree and every layer below M1, and
its timing models have F0's pins, so a parent built for F0 takes it without a
change of floorplan or grid. In F0 ``m_map_tdata[31]`` is driven from a tie.
In F1 it comes from the output register and the held record through one
inverter, two gates and the port's buffer, with +28.3 ps of slack against
the map output's budget at SS, so a parent must time that pin with F1's
models. F1 draws 70.76 mW on the workload test at SS, as F0 did in release
1.4, against at most 74.1 mW (``runs/eco_f1.rst``).

2.3 Revision G0
---------------

G0 marks a packet if and only if its own tile met a detected parity error
in a read that its records depend on, and it never marks a packet for the
other tile in flight or for the probe generator's read of a padding entry
(interface, section 6.6). The parity report of each bank slice tells the
searched set from the sort sets, so the two windows of F1 no longer
overlap (specification, section 19). The beats that end a packet are given
in the following table.

.. table:: Last beat of a packet, G0

   ===============================  ==================  ======  =====================
   Tile                             ``m_map_tkeep``     Bit 31  Other bits
   ===============================  ==================  ======  =====================
   Records, no error                ``8'h0F``           0       The last record
   Records, error                   ``8'h0F``           1       The last record
   No record, no error (empty)      ``8'h00``           0       0 (the null beat)
   No record, error (lost tile)     ``8'h08``           1       0
   ===============================  ==================  ======  =====================

The gather engine may take an unmarked packet as exact and drop a marked
packet as a whole, since it takes a packet as a set and every record of a
marked tile may rest on the failing read. A lost-tile beat tells it that
the tile had voxels whose records were all lost, so it must treat the tile
as failed and not as empty, for example by asking for the tile again. The
beat holds no record, since its record slot is not complete, and an engine
that counts a record only for ``m_map_tkeep[3:0]`` equal to ``4'hF`` needs
no change for it. ``RECORDS`` does not count the lost-tile beat and
``TILES`` does. Software no longer needs the flag to learn of a lost tile,
but the flag is still set by every detected error, the padding entry's
included, and counts errors for the whole block.

G0 keeps F0's die, pins and pin order (held by sign-off's frozen check
against F0's final DEF), so a parent built for F0 or F1 takes it without a
change of floorplan or grid. Its placement, clock tree and timing models are
its own, so a parent must be timed again with G0's models.
G0 draws 71.44 mW on the workload test at SS against at most 74.1 mW, with
setup +48.0 ps at 833 ps, hold +7.6 ps at FF, a static drop of 0.67%
(4.21 mV) in its own grid, and port register skew of 4.9 ps on ``clk``
(``runs/port_mends.rst``). A grid built for D0 serves it
(section 8).

3 Registers
===========

The ring registers are summarized in the following table. Their exact
behaviour, the response codes and the snapshot rules are those of the
interface, section 5.

.. table:: Register map

   =======  ============  ======  ======  ======================================================
   Addr     Name          Access  Domain  Contents
   =======  ============  ======  ======  ======================================================
   ``00``   ``ID``        RO      ring    31:16 ``16'h4B4D``, 7:0 revision (section 2)
   ``01``   ``SCRATCH``   RW      ring    Ring test word, reset 0
   ``02``   ``COMMAND``   WO      core    Bit 0 clears ``TILES``, ``RECORDS`` and, in B1, the
                                          overflow flag, and in F0 to G0 also the parity flag
   ``03``   ``STATUS``    RO      core    Bit 0 busy, bit 1 overflow (B1; 0 in A0), bit 2
                                          parity (F0 to G0; 0 in the others)
   ``04``   ``TILES``     RO      core    Tiles whose ``tlast`` beat has left
   ``05``   ``RECORDS``   RO      core    Records that have left
   =======  ============  ======  ======  ======================================================

Every ``STATUS`` bit is read through the same snapshot as ``TILES`` and
``RECORDS``, so one read shows values of one capture. In B1 an overflow event
and a clear in the same ``clk`` cycle leave the flag set, and in F0 a parity
error and a clear in the same cycle leave the parity flag set, as in F1
and G0. The
parity flag's rules are those of the interface, section 6.4.

4 Clocks
========

The block has two clocks, listed in the following table with their sources.

.. table:: Clocks

   ============  ==========  ======================================================
   Clock         Period      Source
   ============  ==========  ======================================================
   ``clk``       937 ps      The LPDDR5X-8533 command clock (1.067 GHz) that the
                             fabric shares; 833 ps in C0 to G0, the
                             LPDDR5X-9600 command clock (1.2 GHz)
   ``ring_clk``  10 ns       The register ring, 100 MHz, asynchronous to ``clk``
   Shift         10 ns       Both clocks at 100 MHz in the ``shift`` mode
   ============  ==========  ======================================================

The setup uncertainty is 30 ps on ``clk`` and 300 ps on ``ring_clk``, and the
hold uncertainty 8 ps on both. All crossings between the two clocks are inside
the block, behind two-flop synchronizers.

The clock tree of A0 after routing is described by the figures in the
last table of this section. B1 keeps A0's clock tree, and F1 keeps F0's.
C0 to F0 and G0 have their own, built the same way, and F1 keeps its
base's. Their sign-offs gave the figures of the following table at SS, one
measure a column (``runs/port_mends.rst``).

.. table:: Clock figures of the revisions

   ========  =====================  ===============  ==================  =======================
   Revision  Skew, all registers    Latency, clk     Port skew, clk      Port skew, ring_clk
   ========  =====================  ===============  ==================  =======================
   C0        18.0 ps                221.6 ps         3.5 ps              3.0 ps
   D0        19.7 ps                236.6 ps         6.6 ps              2.1 ps
   E0        28.6 ps                246.6 ps         8.1 ps              3.5 ps
   F0        18.7 ps                260.2 ps         5.4 ps              3.5 ps
   F1        18.7 ps                246.7 ps         5.7 ps              1.0 ps
   G0        20.2 ps                285.2 ps         4.9 ps              3.0 ps
   ========  =====================  ===============  ==================  =======================

In E0 each SRAM is clocked through a clock gate of its own, which stands
next to the SRAM and is fed one tree level above the nearest register leaf,
with a buffer behind it to the SRAM's clock pin. Its enable comes from the
bank slice: for the set being searched, a claim of the bank or any context's
request to it, and for the two sort sets, the sort's read or write of the
set (specification, section 16.3). Like every gate of the block, it passes
every edge while ``scan_en`` or the domain's reset is asserted. The SRAMs
are clocked 254.3 to 273.0 ps after the port at SS, +9.4 to +28.1 ps from
the registers' mean (the clock check of ``make e0-checks``,
``runs/port_mends.rst``).

.. table:: Clock tree of release A0

   ========================================  ====================  ==============================
   Figure                                    Value                 Run
   ========================================  ====================  ==============================
   ``clk`` skew, sign-off, SS                19.6 ps               ``runs/signoff_a0.rst``
   Port register skew, sign-off              6.7 ps                ``runs/signoff_a0.rst``
   ``clk`` skew, project check, SS           21.0 ps, port         ``runs/signoff_a0.rst``
                                             registers within
                                             6.0 ps of the mean
   ``clk`` mean arrival, SS and FF           235.6, 140.4 ps       ``runs/views_a0.rst``
   ``ring_clk`` mean arrival, SS and FF      141.6, 80.3 ps        ``runs/views_a0.rst``
   ========================================  ====================  ==============================

The mean arrivals are those of the hand-off constraints check, midway between
early and late at each register, SRAMs and clock gates left out.

In F0, F1 and G0 each of the 24 SRAMs is clocked through a clock gate of its
own, which stands beside the SRAM's clock pin and is fed by a ``BUFx8`` of
its own, placed beside the tree buffer three levels above the nearest
register leaf. A tree net therefore carries one added buffer input, where E0
hung up to six gates on one net. A gate runs only for the half that is read
or written, and it passes every edge while ``scan_en`` or the domain's reset
is asserted, as E0's do. The enables of the two gates of one bank and set
are given in the following table for half h, low or high (specification,
section 17.2).

.. table:: SRAM clock enables of F0

   ============  ==================================================================
   Set           Enable of the gate of half h
   ============  ==================================================================
   Searched set  A claim of the bank by the probe generator, or a context's request
                 for half h that the arbiter may grant in the cycle
   Sort sets     A sort write to the set, or a sort read of the set that uses half h
   ============  ==================================================================

A claim opens both halves, since the probe generator reads both entries of a
word. The SRAMs are clocked 233.2 to 264.7 ps after the port at SS, -23.4 to
+8.2 ps from the registers' mean (the clock check of ``make f0-checks``,
``runs/port_mends.rst``).

5 Resets
========

Each clock has its own reset pin, active low, asserted asynchronously and
released inside the block after two edges of its clock. A reset of one domain
alone leaves the other running (interface, section 6).

``rst_n`` is the cluster's core reset. The voxelizer and the gather engine
must share it, so that the voxel stream and the map stream both restart at a
tile boundary after it. A core reset that reached the block alone would leave
half a tile on either stream. In B1 it also clears the overflow flag, in F0
to G0 the parity flag, and in F1 and G0 the state of the tile error mark.

After ``ring_rst_n`` rises, the ring master must send nothing for three
``ring_clk`` cycles, because the ring has no ready signal and the node is
still held in reset during the first two. A request in the fourth cycle is
answered. A ring reset leaves the core, the B1 overflow flag, the parity
flag of F0 to G0 and the mark of F1 and G0 as they are.
A clear that was answered ``OK`` and then met a reset of either domain before
it reached the core is not performed. Reads of core registers are answered
``RESET`` until ring edge 6 after a ring reset and edge 8 after a core reset,
as the interface's table "End of RESET answers" gives.

In functional operation ``test_mode`` and ``scan_en`` are held at 0.

6 Ports and Budgets
===================

The external delays of the ports are part of the block's timing contract,
and are given by interface in the following table. Each delay applies to the
inputs and the outputs of its interface alike, and counts from the mean clock
arrival at the block's registers.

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

The delays of the voxel, map and ring interfaces are absolute figures, the
same in C0 to G0, because the partner blocks' wires do not shorten with the
clock. The clock, reset and test ports take 40% of the period, 333 ps in C0
to G0.

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loading 5 fF. A different driver or load must be checked against the
timing models of the block (section 10). The map output has the larger
external delay, because the gather engine sits farther from the block than the
voxelizer. The scan ports of chain 9 are timed against ``ring_clk``, the other
scan ports against ``clk``.

7 Pins, Keep-out and Layers
===========================

The pin edges are those of the table in section 6. The voxel pins stand on
the west edge between the two SRAM rows, the map pins on the east edge above
the keep-out, the ring pins on the north edge at its east end, and the clock,
reset and test pins on the south edge west of the keep-out. Every signal pin
touches the die edge. The exact pin positions are those of the block's LEF
and routed DEF, and they are the same in A0, B1 and C0. C0's floorplan copies
them from A0's, and its sign-off holds them and their order against A0's
routed DEF. D0 keeps every pin's edge, layer and shape and the pins' order
along each edge, and spreads them over its own edges: the voxel and map pins
from 46.10 to 77.02 um up the west and east edges, the ring pins from 148.54
to 180.68 um along the north edge, and the clock, reset and test pins from
148.54 to 153.68 um along the south edge, between the south SRAM row and the
keep-out (specification, section 9.6). D0's sign-off holds the order against
A0's routed DEF. E0 and F0 copy D0's pins, and F0's sign-off holds its
outline, pins and pin order against D0's final DEF (``runs/layout_f0.rst``,
section 4). F1 keeps its base's pins, which are F0's, and its sign-off holds
them and every cell against its base's final DEF. G0 copies D0's pins, and
its sign-off holds its outline, pins and pin order against F0's final DEF
(``runs/port_mends.rst``). F0's and G0's south SRAM rows end at
146.52 um, so the clock, reset and test pins keep their place beside the
keep-out (specification, section 17.6.2).

A 30 x 30 um square at the south-east corner of the block is kept free for
the chip's process monitor. It holds no cells, no rails and no routing on
M1 to M4. It touches the south and east edges, so the chip's wires reach it
from outside the block on those layers. The straps on M5 and above may cross
it, and the routed DEF shows where they do.

The block routes signals on M1 to M7. The chip may route over it on M8 and
above.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M7 straps, where the accelerator's grid lands. Below them the block's own
straps run on M6 and M5 and its rails on M2 and M1.

The static drop limit is 2.5% of the supply on each rail, with 3 mW drawn by
each of the twelve SRAMs, and it is judged at the slow corner (0.63 V). In a
hierarchy the drops of the levels add, so the 2.5% is divided between the
block, from its M7 pins to its rails, and the accelerator's grid, from the
chip's supply to those pins. The block's share is derived in the following
table.

.. table:: Share of the static drop limit, SS

   ====================================  ================  =================================================
   Item                                  Value             Derivation
   ====================================  ================  =================================================
   Limit of the whole path, each rail    15.75 mV (2.5%)   2.5% of 0.63 V
   Block's drop, release A0              5.37 mV (0.85%)   Sign-off run, M7 pins held at the supply
   Block's current                       130.5 mA          82.2 mW at 0.63 V, workload test
   Block's share                         6.30 mV (1.0%)    Measured drop with 17% above it
   Accelerator grid's share              9.45 mV (1.5%)    Limit less the block's share
   ====================================  ================  =================================================

The SRAMs' power comes from their typical view and the 3 mW of the
specification, 72.3 mW in the first sign-off run of A0
(``runs/signoff_a0.rst``, section 2), twice the 36 mW of the budget. The
standard cells therefore draw about 16 mA of the 130.5 mA. Twice the
workload's cell power would raise the current by an eighth, and the drop by
about as much if it follows the current, which the 17% above the measured
drop still covers. B1 changes the wiring of ten spare cells and not the
grid, so its drop is taken as A0's. C0 draws 92.8 mW and drops 0.96% (6.02
mV), with its SRAMs at 3.375 mW each, the 3 mW scaled to 1.2 GHz, and its
share is 7.04 mV (1.12%), which leaves 8.71 mV (1.38%) to the accelerator's
grid (specification, section 14.3). D0 draws 93.0 mW and drops 1.13% (7.11
mV) in its smaller grid, so its share is 8.32 mV (1.32%), which leaves 7.43
mV (1.18%) to the accelerator's grid (specification, section 15.3). E0 draws
66.40 mW and drops 0.70% (4.42 mV) in D0's grid, so its share is 5.17 mV
(0.82%), which leaves 10.58 mV (1.68%) to the accelerator's grid. F0 draws
71.44 mW, with its 24 SRAMs at 1.8 mW each, the 3 mW scaled to 1.2 GHz and
to a word of 34 bits (specification, section 17), and drops 0.67% (4.19
mV), so its share is 4.90 mV (0.78%), which leaves 10.85 mV (1.72%) to the
accelerator's grid. F1 draws 70.76 mW and drops 0.66% (4.19 mV) in its
base's grid, so F0's share of 4.90 mV holds for it. G0 draws 71.44 mW and
drops 0.67% (4.21 mV) in its own grid, laid out as F0's. These figures come
from the sign-off runs of ``runs/port_mends.rst``. E0, F0, F1 and G0 stay
within D0's share, so a grid built for D0 serves all four without a
change. The block's
figure was measured with every M7 strap at the supply, so the accelerator's
1.5% must hold at every strap, the vias from its grid into M7 included. All
figures of power and drop are estimates, because the SRAM has only a typical
view.

9 Scan
======

The block is full scan, with clock gating. Its scan ports are ``scan_en``,
``test_mode``, ``scan_in[9:0]`` and ``scan_out[9:0]``. The modes are given in
the following table.

.. table:: Modes

   =========  ===========  =============  ==========================================
   Mode       ``scan_en``  ``test_mode``  Clocks
   =========  ===========  =============  ==========================================
   ``func``   0            0              ``clk`` 937 ps (C0 to F1 833), ``ring_clk`` 10 ns
   ``shift``  1            1              Both 10 ns
   =========  ===========  =============  ==========================================

Chains 0 to 8 hold the ``clk`` flops and chain 9 holds the ``ring_clk``
flops. The scan flops have only an inverted output, so every flop inverts the
data that passes it, and a chain's output is the inverse of its input when
the chain is odd in length. In release A0 the ``clk`` chains hold 785 to 793
flops and chain 9 holds 188, 7,317 scan flops in all with the 76 spare flops
(``runs/signoff_a0.rst``, section 6). Every chain shifted through in the
shift check of the same run. The ECO of B1 rewires the data input of one
spare flop for the overflow flag, and the project's chain check found the
same chains in B1, that flop included (``runs/views_b1.rst``). C0 has
chains of its own, 785 to 793 flops on ``clk`` and 188 on ``ring_clk``,
7,317 scan flops with its 76 spare flops, and D0 and E0 783 to 791 flops on
``clk`` and 188 on ``ring_clk``. F0's chains start and end at the flops
nearest their scan pins and run in the clock tree's order between them,
with 795 flops on each chain of ``clk`` and 189 on ``ring_clk``
(``runs/port_mends.rst``). The ECO of F1 rewires the data inputs of four
spare flops, and the project's chain and shift checks passed on the routed
F1.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` reset their domains directly from the pins. The clock
gates take ``scan_en`` as their test enable, so every register is clocked in
``shift``. OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, which leaves the gated registers untimed in the
``shift`` mode. The project's checks therefore set the test enable pins
(``*u_icg/SE``) to 0 by case analysis in that mode, which gives the same
clock paths, and a parent that times the block's netlist in OpenSTA must do
the same.

10 Hand-off Views
=================

The views of each release are made from its routed database by
``make views LAYOUT_DIR=FOLDER`` and gathered in ``FOLDER/views``, where
``FOLDER`` is ``build/layout`` for A0, ``build/b1/layout`` for B1,
``build/c0/layout`` for C0 (``make c0-views``, with C0's constraints),
``build/d0/layout`` for D0 (``make d0-views``), ``build/e0/layout`` for
E0 (``make e0-views``), ``build/f0/layout`` for F0 (``make f0-views``) and
``build/f1/layout`` for F1 (``make f1-views``, with F0's constraints).
The make target refuses a database whose stage record disagrees with its
files, and it builds no layout stage. The files are given in the following
table.

.. table:: Hand-off views

   ========================  ==========================================================
   File                      Contents
   ========================  ==========================================================
   ``kmb.gds``               Layout, a copy of the final stage's GDS; each SRAM is an
                             empty cell, because the kit has no SRAM layout
   ``kmb.lef``               Abstract: outline, 246 signal pins, ``VDD`` and ``VSS``
                             on the M7 straps and the M6 strap ends, obstructions on
                             M1 to M7 with the pins opened
   ``kmb.v``                 Routed netlist without fill, a copy of the final stage's
   ``kmb.spef``              Extracted parasitics of the netlist, one extraction for
                             every corner, a copy of the final stage's
   ``kmb_func.sdc``,         Constraints of each mode, standing alone
   ``kmb_shift.sdc``
   ``kmb_MODE_CORNER.lib``   Six timing models, ``func`` and ``shift`` at SS, TT and FF
   ``kmb_views.sha256``      Checksums of the files above
   ========================  ==========================================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, and FF at 0.77 V and 0 C. The SRAM has only a typical view,
which the block's timing derates by 10%, so the SRAM paths of the SS and FF
views are estimates. In F0 and F1 the netlist and the layout name the 24
SRAMs' macro ``fakeram7_256x34``, so a parent that reads them loads that
macro's Liberty and LEF in place of those of ``fakeram_256x64``. Its view is
the 256x64 view with its area and word width changed, typical only as well
(``runs/layout_f0.rst``, section 5).

In the LEF every pin shape, with its way to the die edge, is cut out of the
obstruction on its own layer with a margin of 0.072 um, the largest spacing
of M4 to M7 in the kit's technology LEF, which a router keeps from a wide
obstruction. Metal of the block inside a cut that is not joined to the pin
stays obstructed, so the opening shows no room where the block has a wire.
The ``VDD`` and ``VSS`` straps on M7 are open for the accelerator's vias. The
read-back of the LEF, its metal against the routed database, and a parent
routed to every pin are recorded in ``runs/views_a0.rst``,
``runs/views_b1.rst`` and, for C0, D0, E0 and F0, ``runs/layout_c0.rst``,
``runs/layout_d0.rst``, ``runs/release_1_3.rst`` and
``runs/release_1_4.rst``. In release 1.4 the views of all six revisions read
back with 248 of 248 pins reachable and a parent trial without
violations. F1's views, made by ``make f1-views``, read back after its
sign-off (``runs/eco_f1.rst``).

Each SDC holds its mode's constraints as the timer read them on the routed
database, written out with numbers and with no file sourced. The port delays
count from the clock pin of one named register (``-reference_pin``), the one
nearest the mean clock arrival at SS, TT and FF together, which stands in for
the mean arrival of section 6. The driving cells name no library, so each
corner's ``BUFx2_ASAP7_75t_R`` drives the inputs. An SDC reads back alone on
the routed netlist with no unconstrained endpoint.

Each timing model is written in a run of its own, with one corner's
libraries and its mode's SDC less the driving cells. With several corners
loaded the fast model gets the slow clock-to-output, and a driving cell on
the clock port would be counted into every arc of the model. The models carry
the block's derates (5%, and 10% on the SRAM), so a chip that derates the
block's arcs again counts them twice. Both modes' models hold the checks of
the functional and the scan inputs.

11 Measured Figures
===================

The planned figures of these notes are set beside those measured on the two
releases in the following table. The last column names the run records under
``runs/`` that gave them, for A0 and then for B1. Figures on paths through the
SRAM, power and drop rest on the SRAM's typical-only view and are estimates.

.. table:: Planned and measured figures

   ============================  =================  ==========================  ==========================  ======================
   Figure                        Planned            Release A0                  Release B1                  Runs
   ============================  =================  ==========================  ==========================  ======================
   Die                           About 197 x 131    200.88 x 133.92 um          Same as A0                  ``signoff_a0``,
                                 um                                                                         ``port_mends``
   Placed cells                  About 50,000       39,532                      A0's, 10 spares rewired     ``signoff_a0``,
                                                                                                            ``port_mends``
   Setup slack, ``func``, SS     Positive           +34.8 ps                    +34.8 ps                    ``signoff_a0``,
                                                                                                            ``port_mends``
   Hold slack, ``func``, FF      Positive           +14.1 ps                    +14.1 ps                    ``signoff_a0``,
                                                                                                            ``port_mends``
   Base-layer XOR to A0          Empty              n/a                         0 layers differ             ``port_mends``
   Static drop, SS               Share of 1.0%      0.85% (5.37 mV)             Taken as A0's               ``signoff_a0``
   Scan chain lengths            About 700 on each  785 to 793 on ``clk``,      785 to 793 on ``clk``,      ``signoff_a0``,
                                 ``clk`` chain      188 on ``ring_clk``         188 on ``ring_clk``         ``views_b1``
   Pins reachable, read-back     248 of 248         248 of 248                  248 of 248                  ``views_a0``,
                                                                                                            ``views_b1``
   Parent trial, violations      0                  0                           0                           ``views_a0``,
                                                                                                            ``views_b1``
   ``clk`` to ``m_map_tvalid``   Not planned        453.0 ps in the SS model    453.0 ps in the SS model    ``views_a0``,
                                                                                                            ``views_b1``
   ============================  =================  ==========================  ==========================  ======================

The measured figures of revisions C0, D0, E0 and F0 are those of the
README's table, from ``runs/port_mends.rst``.

The specification sets F0's figures beside E0's, and the following table
sets them beside its goals. They come from its sign-off run and the
project's checks on it (``runs/port_mends.rst``), and the fault bench's from
``runs/bench_f0_faults.rst``. The goals are those of E0 (specification,
section 17).

.. table:: Goals and measured figures of revision F0

   ============================  ======================  ==========================  ===========================
   Figure                        Goal                    Revision F0                 Run
   ============================  ======================  ==========================  ===========================
   Die                           At most 22,866 um2,     184.68 x 123.12 um          ``layout_f0``, section 4
                                 D0's outline and pins   (22,737.8 um2)
   Placed cells                  Not planned             41,681                      ``port_mends``
   Setup slack, ``func``, SS     Positive at 833 ps      +36.6 ps                    ``port_mends``
   Hold slack, FF, both modes    Positive                +14.5 ps                    ``port_mends``
   Power, workload at SS         At most 74.1 mW         71.44 mW                    ``port_mends``
   Static drop, SS               2.5% limit, within      0.67% (4.19 mV)             ``port_mends``
                                 D0's share of 1.32%
   Clock skew, port skew         Not planned             18.7 ps, 5.4 ps             ``port_mends``
   Router and DRC violations     0                       0, 0 (DRC on 50 of 247      ``port_mends``
                                                         windows)
   Tile time, cycles a probe     At most 10,667, 1.333   7,062, 1.018                ``port_mends``
   Scan chain lengths            Not planned             795 on ``clk``, 189 on      ``port_mends``
                                                         ``ring_clk``
   Parity flag, fault bench      Set by every read       Passed, seeds 1 to 8 and    ``bench_f0_faults``,
                                 fault, 0 otherwise      sign-off's four runs        section 2
   ============================  ======================  ==========================  ===========================

F0's tile takes 7,062 cycles on the design's bench against E0's 6,972,
1.3% more, well inside the goal. The fault bench
leaves one rule of the flag untested from the ports, an error in the same
cycle as a clear, which is left to the proof of the flag's next state
(``make proof-parity-flag``, specification, section 17.5).

Release F1 is held to F0's limits and to its base's final DEF, F0 laid out
without the port mends. Its figures come from its sign-off with
``--record`` and the project's checks on it (``runs/port_mends.rst``), and
are given in the following table.

.. table:: Goals and measured figures of release F1

   ============================  ======================  ==========================  ===========
   Figure                        Goal                    Release F1                  Run
   ============================  ======================  ==========================  ===========
   Die                           F0's outline and pins   184.68 x 123.12 um, F0's    ``eco_f1``
   Cells against the base's      None added, removed,    0, 0, 0, 0 of 42,206;       ``port_mends``
   final DEF                     moved or resized        42 nets rerouted
   Spare cells used              At most 29              19                          ``port_mends``
   XOR below M1 against the      Empty                   Empty, 17 layers            ``port_mends``
   base
   Setup slack, ``func``, SS     Positive at 833 ps      +20.8 ps                    ``port_mends``
   Hold slack, FF, both modes    Positive                +13.6 ps                    ``port_mends``
   Power, workload at SS         At most 74.1 mW         70.76 mW                    ``port_mends``
   Static drop, SS               2.5% limit, within      0.66% (4.19 mV)             ``port_mends``
                                 D0's share of 1.32%
   Clock skew, port skew         Not planned             18.7 ps, 5.7 ps             ``port_mends``
   Router and DRC violations     0                       0, 0                        ``port_mends``
   Tile time, cycles a probe     At most 10,667, 1.333   7,062, 1.018                ``port_mends``
   Mark, fault bench             Interface, section 6.5  Passed, sign-off's five     ``port_mends``
                                                         runs
   ============================  ======================  ==========================  ===========

F1's setup slack is 9.6 ps below that of its base, +30.4 ps. Its worst path runs from
``out_last_q`` to ``tiles_count``, and the QN of ``out_last_q`` now also
drives the mark's OR2 (Status and Open Items, section 5.12).
