.. ============================================================================
.. interface.rst  Ports, formats and registers of the kernel-map builder
.. ============================================================================

=========================================
Vinaros-KMB Kernel-Map Builder: Interface
=========================================

1 Overview
==========

The block ``kmb`` takes the active voxels of one lidar tile on a 64-bit
AXI4-Stream, sorts them by Z-order key and returns one map record for every
pair of voxels that are neighbours under a 3x3x3 kernel. Records leave on a
second 64-bit AXI4-Stream to the gather engine. A 32-bit register ring,
clocked separately, reads status and counters and issues commands.

Everything below is seen at the ports of ``kmb``. Unit names and internal
structure are in the specification.

Revisions C0 and D0 are the same block for the 1.2 GHz speed grade, with
``clk`` at 833 ps, D0 in a smaller die. Their ports, formats, registers,
reset behaviour and cycle counts are those of release B1 in every respect
described here but the revision field, so wherever this document names B1 it
holds for C0 and D0 too. Revision E0 is D0 with its SRAM clocks stopped
where idle, in D0's die and pins. Its ports and registers behave as D0's,
and only its revision field and its power differ. Revision F0 is E0 with
parity on every stored entry, in D0's die and pins. It adds the ``parity``
bit of ``STATUS`` (section 6.4) and differs from E0 in nothing else that is
seen at the ports but its revision field. Release F1 is F0 respun in metal
only. It adds the tile error mark, bit 31 of a packet's ``tlast`` beat
(section 6.5), and differs from F0 in nothing else but its revision field.
Revision G0 is F0's function in a new layout of F0's die and pins, with the
tile error mark made exact and a lost-tile beat for a marked tile without a
record (section 6.6). It differs from F1 in nothing else that is seen at the
ports but its revision field.
The ports' external delays are absolute figures, the same for every release
(integration notes, section 6).

2 Ports
=======

The ports are listed by interface in the following table. Every input is
sampled and every output is launched on the rising edge of the clock named in
the last column.

.. table:: Ports

   ==================  =====  =====  ==========  ================================================
   Port                Dir    Width  Clock       Function
   ==================  =====  =====  ==========  ================================================
   ``clk``             in     1      --          Core clock, 937 ps (833 ps in C0 to G0)
   ``rst_n``           in     1      async       Core reset, active low
   ``s_vox_tvalid``    in     1      clk         Voxel beat valid
   ``s_vox_tready``    out    1      clk         Voxel beat accepted
   ``s_vox_tdata``     in     64     clk         Two voxel slots
   ``s_vox_tkeep``     in     8      clk         Slot presence, four bits a slot
   ``s_vox_tlast``     in     1      clk         Last beat of a tile
   ``m_map_tvalid``    out    1      clk         Record beat valid
   ``m_map_tready``    in     1      clk         Record beat accepted
   ``m_map_tdata``     out    64     clk         One record in the low slot
   ``m_map_tkeep``     out    8      clk         Slot presence
   ``m_map_tlast``     out    1      clk         Last beat of a tile
   ``ring_clk``        in     1      --          Ring clock, 10 ns, asynchronous to ``clk``
   ``ring_rst_n``      in     1      async       Ring reset, active low
   ``ring_in_valid``   in     1      ring_clk    Ring word valid, upstream
   ``ring_in_data``    in     32     ring_clk    Ring word, upstream
   ``ring_out_valid``  out    1      ring_clk    Ring word valid, downstream
   ``ring_out_data``   out    32     ring_clk    Ring word, downstream
   ``ring_id``         in     4      static      Node number on the ring
   ``test_mode``       in     1      static      Reset synchronizer bypass for test
   ``scan_en``         in     1      clk         Scan shift enable
   ``scan_in``         in     10     clk         Scan chain inputs (chain 9 on ``ring_clk``)
   ``scan_out``        out    10     clk         Scan chain outputs (chain 9 on ``ring_clk``)
   ==================  =====  =====  ==========  ================================================

In functional operation ``test_mode`` and ``scan_en`` are 0. ``ring_id`` is a
strap that must not change while ``ring_rst_n`` is high.

3 Voxel Input
=============

3.1 Beat Format
---------------

Each 32-bit half of ``s_vox_tdata`` is one voxel slot. The low slot is bits
31:0 with ``s_vox_tkeep[3:0]``, and the high slot is bits 63:32 with
``s_vox_tkeep[7:4]``. A slot is present when all four of its ``tkeep`` bits
are 1. A slot whose ``tkeep`` bits are mixed is taken as absent. The slot
fields are given in the following table.

.. table:: Voxel slot

   =====  =======  =====================================
   Bits   Field    Meaning
   =====  =======  =====================================
   6:0    ``x``    Tile-local x, 0 to 127
   13:7   ``y``    Tile-local y, 0 to 127
   19:14  ``z``    Tile-local z, 0 to 63
   30:20  ``row``  Feature row of the voxel, 0 to 2,047
   31     --       Reserved, ignored
   =====  =======  =====================================

3.2 Tile Framing
----------------

A tile is the sequence of beats up to and including the beat with
``s_vox_tlast`` set. Any beat may carry zero, one or two voxels. Voxel n of a
tile is the nth present slot in beat order, the low slot before the high slot
of the same beat.

* An empty tile is a single beat with ``tlast`` set and no slot present. It
  produces no record and one end beat on the map output (section 4.2).
* A tile may hold up to 2,048 voxels. Voxels past the 2,048th are dropped and
  the tile is mapped with its first 2,048. Every dropped voxel is an overflow
  event (section 6.3).
* The voxels of a tile must have distinct coordinates. With a duplicate, the
  search finds one of the copies, and which one is not specified.

3.3 Flow Control
----------------

A beat is transferred on a rising edge of ``clk`` at which ``s_vox_tvalid``
and ``s_vox_tready`` are both 1. ``s_vox_tready`` does not depend on
``s_vox_tvalid`` in the same cycle. The block accepts one beat a cycle while
it loads a tile. Between the ``tlast`` beat of tile n+1 and the start of the
load of tile n+2, ``s_vox_tready`` is 0 for as long as the sort of tile n+1
and the search of tile n occupy the bank sets (specification, section 4).

4 Map Output
============

4.1 Record Format
-----------------

A record says that input voxel ``in_row`` contributes to output voxel
``out_row`` through kernel offset ``offset``. The output voxel is the centre,
and the input voxel lies at the centre's coordinates plus the offset. Each
beat carries one record in the low slot, with ``m_map_tkeep`` equal to
``8'h0F``. The high slot is 0. The record fields are given in the following
table.

.. table:: Record slot

   =====  ===========  ===============================================
   Bits   Field        Meaning
   =====  ===========  ===============================================
   4:0    ``offset``   Offset index, 0 to 26
   15:5   ``in_row``   Row of the input (neighbour) voxel
   26:16  ``out_row``  Row of the output (centre) voxel
   30:27  --           0
   31     ``mark``     F1 and G0: the tile error mark on the ``tlast``
                       beat (sections 6.5 and 6.6), else 0. Others: 0
   63:32  --           0
   =====  ===========  ===============================================

The offset index is ``9*(dz+1) + 3*(dy+1) + (dx+1)`` for ``dx``, ``dy`` and
``dz`` in -1, 0 and 1, so that index 13 is the centre itself. In release A0
every voxel of a tile yields its own offset-13 record.

In G0 a tile that met a parity error and kept no record ends with the
lost-tile beat, whose ``m_map_tkeep`` is ``8'h08`` and whose only set bit is
bit 31 (section 6.6). Its record slot is not complete, so it holds no
record.

4.2 Tile Framing
----------------

The records of one tile are sent as one packet, and the last beat of the
packet has ``m_map_tlast`` set. The record order within a packet is free: the
gather engine must take the packet as a set. A tile that yields no record (an
empty tile) is sent as a single null beat with ``m_map_tkeep`` equal to 0,
``m_map_tdata`` equal to 0 and ``m_map_tlast`` set. Packets leave in tile
order.

4.3 Flow Control
----------------

A beat is transferred on a rising edge at which ``m_map_tvalid`` and
``m_map_tready`` are both 1. Once ``m_map_tvalid`` is 1 it stays 1, with the
beat unchanged, until the beat is transferred. ``m_map_tready`` may be held
low for any time, and the search stalls behind a 16-record buffer.

4.4 Hit Test in the Two Releases
--------------------------------

Each probe finds the first entry of the sorted tile whose key is not below the
probe's key, and is a hit when that entry's key equals the probe's key. A tile
of N voxels is padded to 2,048 entries with entries of key ``20'hFFFFF``, row 0
and valid flag 0. The key ``20'hFFFFF`` is that of the far corner (127, 127,
63). The outcome of a probe of the far corner is given in the following table.

.. table:: Far-corner probe

   ===================================  ======================  ======================
   Case                                 Release A0              Release B1
   ===================================  ======================  ======================
   Voxel present at (127, 127, 63)      Record, its own row     Record, its own row
   No voxel there, N < 2,048            Record with in_row 0    No record
   No voxel there, N = 2,048            No record               No record
   ===================================  ======================  ======================

The second row is an erratum of A0. A0 tests only the key, so a probe of an
empty far corner matches the first padding entry and returns a record with
``in_row`` 0 for every centre that has the far corner as a neighbour. B1 also
requires the entry's valid flag, and such a probe is a miss. A full tile has no
padding, so both releases agree there. Gather engines for A0 must drop a
record whose input voxel is the far corner when the tile has no voxel there.

5 Register Ring
===============

5.1 Packets
-----------

The ring carries one 32-bit word a ``ring_clk`` cycle while ``ring_in_valid``
is 1. A packet is two words on consecutive valid cycles: a header and a
payload. Packets may follow one another with no gap. The node forwards every
word to ``ring_out`` two ``ring_clk`` cycles after it arrives. A request whose
node field equals ``ring_id`` is replaced in the forwarded stream by its
response, in the same two cycles, so the ring has no ready signal and the node
never holds a packet back. The header fields are given in the following
table.

.. table:: Ring header

   =====  ==========  ============================================================
   Bits   Field       Meaning
   =====  ==========  ============================================================
   31     ``resp``    0 for a request, 1 for a response
   30:27  ``node``    Target node of a request, answering node of a response
   26     ``write``   1 for a write
   25:24  ``code``    Response code (section 5.2); 0 in a request
   23:16  ``tag``     Free for the master, returned unchanged
   15:8   --          0
   7:0    ``addr``    Register address
   =====  ==========  ============================================================

A request's payload is the write data, or 0 for a read. A response's payload
is the read data, or 0 for a write. A response or a request for another node
passes unchanged. A word that arrives without ``ring_in_valid`` is not
forwarded, and ``ring_out_valid`` is 0 two cycles later.

5.2 Response Codes
------------------

Every request to this node is answered, and the response code says what was
done. The codes are given in the following table.

.. table:: Response codes

   ======  ==========  ===============================================================
   Code    Name        Meaning
   ======  ==========  ===============================================================
   0       ``OK``      Performed; read data valid
   1       ``RESET``   The core is in reset or leaving it; not performed, data 0
   2       ``BUSY``    A write to ``COMMAND`` too soon after the last one (section
                       5.4); not performed
   3       ``ERROR``   No such register, a write to a read-only one or a read of a
                       write-only one; not performed, data 0
   ======  ==========  ===============================================================

``RESET`` is returned for an access to a core register (``COMMAND``, ``STATUS``,
``TILES``, ``RECORDS``) from the cycle in which the ring node sees ``rst_n``
asserted, or leaves its own reset, until the first status snapshot taken
after both domains have left reset. An access that meets a core reset is
therefore never lost silently. ``ERROR`` takes precedence over ``RESET``. A
request to a core register whose header arrives at the third ``ring_clk``
edge after ``rst_n`` falls, or later, is answered ``RESET``. One that arrives
at the first or second edge may be answered ``OK`` with the last snapshot. A
reset of either domain never changes a snapshot, and no snapshot is taken
while the core side of the crossing is in reset, so a copy that meets a reset
still holds the values of one snapshot. Every read of ``STATUS``, ``TILES``
or ``RECORDS`` is therefore answered either ``OK`` with the values of one
snapshot or ``RESET`` with data 0.

5.3 Register Map
----------------

The registers are given in the following table. Addresses are word addresses
of the ``addr`` field.

.. table:: Registers

   =======  ============  ======  ============  ==========================================
   Addr     Name          Access  Domain        Contents
   =======  ============  ======  ============  ==========================================
   ``00``   ``ID``        RO      ring          31:16 ``16'h4B4D``, 15:8 0, 7:0 revision
   ``01``   ``SCRATCH``   RW      ring          Ring test word, reset 0
   ``02``   ``COMMAND``   WO      core          Bit 0: clear status and counters
   ``03``   ``STATUS``    RO      core          See below
   ``04``   ``TILES``     RO      core          Tiles whose last record has left
   ``05``   ``RECORDS``   RO      core          Records that have left
   =======  ============  ======  ============  ==========================================

The revision field of each revision is given in the following table.

.. table:: Revision field

   ========  ============
   Release   ``ID`` 7:0
   ========  ============
   A0        ``8'hA0``
   B1        ``8'hB1``
   C0        ``8'hC0``
   D0        ``8'hD0``
   E0        ``8'hE0``
   F0        ``8'hF0``
   F1        ``8'hF1``
   G0        ``8'h10``
   ========  ============

From G0 on, bits 7:4 count the steppings after F from 1, since G is no hex
digit, and bits 3:0 stay the metal revision.

The ``STATUS`` bits are given in the following table.

.. table:: STATUS

   =====  ============  ==================================================
   Bit    Name          Meaning
   =====  ============  ==================================================
   0      ``busy``      A tile is being loaded, sorted or searched.
                        Records and the ``tlast`` beat that wait in the
                        output after the search has ended do not hold it.
                        A0: a snapshot taken at the ``clk`` edge after
                        the rotation that starts a tile's search reads 0
                        (erratum)
   1      ``overflow``  B1: the sticky overflow flag (section 6.3). A0: 0
   2      ``parity``    F0, F1 and G0: the sticky parity flag (section 6.4).
                        Others: 0
   31:3   --            0
   =====  ============  ==================================================

``TILES`` and ``RECORDS`` count up from 0, wrap at 2^32, and are cleared by a
clear command and by a core reset. In B1 the clear command also clears the
overflow flag. A read of ``STATUS``, ``TILES`` or ``RECORDS`` returns a
snapshot that the core took at most 60 ns before the request arrived. Every
``STATUS`` bit is taken into the snapshot, and the values of one snapshot
are consistent with one another. In F0 the clear command also clears the
parity flag.

5.4 Commands and Snapshots on One Resource
------------------------------------------

A write to ``COMMAND`` is posted: the response ``OK`` means that the command
reaches the core within three ``ring_clk`` cycles after its request's header
arrives. A write to ``COMMAND`` whose header arrives two or three ``ring_clk``
cycles after the header of the last write to ``COMMAND`` answered ``OK`` is
answered ``BUSY`` and dropped. A read of a core register that arrives while a
clear is in flight returns the last snapshot, which may precede the clear.
The first snapshot that follows the core's execution of the clear shows the
cleared counters, and in B1 the cleared overflow flag unless an overflow
event came in the same or a later cycle, and in F0 the cleared parity flag
unless a parity error was detected in the same or a later cycle. A beat
transferred at the ``clk`` edge at which the clear acts is not counted. A
command answered ``OK`` is dropped if a core or ring reset follows it before
it reaches the core.

6 Resets
========

6.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk``
inside the block. It is the cluster's core reset, shared with the voxelizer and
the gather engine, so both streams must restart at a tile boundary after it.
``s_vox_tready`` and ``m_map_tvalid`` are 0 from the first rising edge of
``clk`` after ``rst_n`` falls until at least two ``clk`` cycles after it
rises. Both are register outputs, so a handshake at that first edge is
dropped together with the voxelizer's and the gather engine's state, which
the same reset clears. It drops the tile being loaded,
sorted or searched, the records not yet sent, ``TILES`` and ``RECORDS``, and
in B1 it clears the overflow flag (in F0, F1 and G0 also the parity flag,
and in F1 and G0 the tile error mark). It
leaves the ring registers (``SCRATCH``) and the ring's traffic untouched. In
the first cycle in which ``s_vox_tready`` is 1 again, a beat is accepted as the
start of a new tile.

6.2 Ring Reset
--------------

``ring_rst_n`` is asserted asynchronously and released synchronously to
``ring_clk``. It clears ``SCRATCH``, drops packets in the node and a command
not yet sent to the core, and leaves the core mapping. ``ring_out_valid`` is
0 from the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls. The
counters and the B1 overflow flag keep their values. The ring master must
send nothing in the first three ``ring_clk`` cycles after ``ring_rst_n``
rises. A request in the fourth cycle is answered. Core registers are answered
``RESET`` until the first snapshot after the ring reset, while ``ID`` and
``SCRATCH`` are answered ``OK``. The windows of ``RESET`` answers are given in
the following table, counted in ``ring_clk`` edges after the reset pin rises
just after a ``ring_clk`` edge.

.. table:: End of RESET answers

   ================  ===================  ==============
   Reset             Last edge of RESET   First edge OK
   ================  ===================  ==============
   ``ring_rst_n``    6                    7
   ``rst_n``         8                    9
   ================  ===================  ==============

6.3 Overflow Flag
-----------------

An overflow event is a voxel past the 2,048th of its tile. Such a voxel is
accepted with the same ``s_vox_tready`` as any other and then dropped. The
tile still ends at its ``tlast`` beat and is mapped with its first 2,048
voxels. This holds in every release. A0 takes a beat whose two voxels are
both dropped in two cycles, with ``s_vox_tready`` 0 in the second, which is
an erratum. It loses no voxel, but such beats arrive at half rate. B1 and
every later revision take one beat a cycle through the whole tile.

Release B1 adds a sticky overflow flag in the core domain, read as ``STATUS``
bit 1. In A0 that bit always reads 0, which is an erratum, and an overflow
event has no effect beyond the dropped voxels. The flag's next state at each
``clk`` edge is given in the following table. The first row that applies
decides.

.. table:: Overflow flag, release B1

   ========  ==========================================  ==========
   Order     Condition                                   Next state
   ========  ==========================================  ==========
   1         Core reset asserted                         0
   2         Overflow event                              1
   3         Clear command reaching the core             0
   4         None of the above                           Unchanged
   ========  ==========================================  ==========

The flag is set at the second ``clk`` edge after the edge that takes the beat
with the tile's 2,049th voxel, so a snapshot taken at the third edge or later
shows it. It stays set over later tiles. An overflow event and a clear in the
same ``clk`` cycle leave the flag set, because the clear acts on the state
before the event. The cases in which the flag meets a reset are given in the
following table. The ring edges are those of the table "End of RESET
answers" in section 6.2.

.. table:: Overflow flag and resets, release B1

   ==============================================  ==================================================
   Case                                            Outcome
   ==============================================  ==================================================
   Clear answered ``OK``, then a core reset        The clear is not performed. The reset clears the
   before the clear reaches the core               flag.
   Clear answered ``OK``, then a ring reset        The clear is not performed. The flag keeps its
   before the clear reaches the core               value.
   Core reset alone                                The flag is 0. The first read answered ``OK``
                                                   (ring edge 9) shows 0, or 1 if an overflow event
                                                   came after the release.
   Ring reset alone                                The flag and the core are untouched. The first
                                                   read answered ``OK`` (ring edge 7) shows the flag
                                                   as it stands.
   ==============================================  ==================================================

6.4 Parity Flag
---------------

In F0, F1 and G0 every entry is stored with two parity bits, and every read of stored
entries whose data the block uses is checked (specification, section 17.1).
A detected error sets a sticky parity flag in the core domain, read as
``STATUS`` bit 2. The flag's next state at each ``clk`` edge is given in the
following table. The first row that applies decides.

.. table:: Parity flag, revision F0

   ========  ==========================================  ==========
   Order     Condition                                   Next state
   ========  ==========================================  ==========
   1         Core reset asserted                         0
   2         Parity error detected                       1
   3         Clear command reaching the core             0
   4         None of the above                           Unchanged
   ========  ==========================================  ==========

The flag is set at the second ``clk`` edge after the edge at which the
failing entry is read, so a snapshot taken at the third edge or later shows
it. An error
detected in the same cycle as a clear leaves the flag set, since the clear
acts on the state before it. The flag meets the resets as the overflow flag
does (section 6.3). A ring reset leaves it, and a core reset clears it.

The entry is used as read. After an error the map output may miss records,
carry records that the tile does not hold, or carry wrong row numbers, for
the tile being searched and for the tile being sorted. Each tile still ends
with its last record and ``tlast``, and every record keeps the format of
section 4. The flag promises the following:

* It is 1 in every snapshot taken at the third ``clk`` edge or later after
  a read that returned an entry with an odd number of flipped bits in its key
  and key parity bit, or in its row, valid flag and row parity bit, until a
  clear or a core reset.
* It stays 0 while every entry read matches its parity. An entry with an even
  number of flipped bits in one group is not detected.
* Entries that are stored but never read are not checked, and registers
  outside the SRAMs are not covered.

Software should drop the records of the tiles in flight when it sees the
flag, clear it, and take the next tile boundary as the restart point.

6.5 Tile Error Mark
-------------------

In F1 bit 31 of the low slot of a packet's ``tlast`` beat is 1 when a parity
error was detected in a read whose data the tile's records depend on: the
sort's reads of the tile, the centre reads and the search steps of its
search (specification, section 18). Every other beat has bit 31 at 0, bits
30:27 and 63:32 stay 0, and the null beat of an empty tile stays all zero,
so an empty tile is never marked. The mark promises the following:

* A packet whose tile had a detected error is marked, unless the error left
  the tile without a record. That tile leaves as a null beat, which stays
  all zero, and only the flag tells of it. An error is detected as for the
  parity flag of section 6.4.
* A packet may also be marked for an error in a read of the tile in flight
  beside it: the search of the tile before it, which runs while this tile
  is loaded and sorted, and the sort of the tile after it, up to the end of
  this tile's search. A tile with an odd number of voxels may also be
  marked for an error in the padding entry after its last voxel, which is
  read with that voxel, although its records are exact.
* No packet is marked while every entry read matches its parity.

The parity flag of ``STATUS`` bit 2 behaves as in F0. A core reset clears
the mark's state with the rest of the core, and a packet cut by it carries
no mark. A ring reset and the clear command leave the mark alone. The gather
engine may drop a marked packet as a whole, since it takes a packet as a
set, and software may still read the flag to count errors.

6.6 Exact Tile Error Mark
-------------------------

In G0 bit 31 of the low slot of a packet's ``tlast`` beat is 1 if and only
if a parity error was detected in a read whose data the tile's records
depend on: the sort's reads of the tile, the centre reads and the search
steps of its search (specification, section 19). An error in a read of the
tile in flight beside it, before or after it, marks only that tile, and an
error in the probe generator's read of the padding entry beside an odd
tile's last voxel marks no tile. A search step that reads that entry makes
the tile's records depend on it, so an error in that read marks the tile. Every other beat has bit 31 at 0, and bits 30:27 and 63:32 stay 0.
The beats that end a packet are given in the following table.

.. table:: Last beat of a packet, G0

   ===============================  ==================  ======  =====================
   Tile                             ``m_map_tkeep``     Bit 31  Other bits
   ===============================  ==================  ======  =====================
   Records, no error                ``8'h0F``           0       The last record
   Records, error                   ``8'h0F``           1       The last record
   No record, no error (empty)      ``8'h00``           0       0 (the null beat)
   No record, error (lost tile)     ``8'h08``           1       0
   ===============================  ==================  ======  =====================

The lost-tile beat keeps byte 3 of the low slot alone, so it carries the
mark and no record. ``RECORDS`` does not count it and ``TILES`` counts it as
the end of a tile. The mark promises the following:

* A packet is marked if and only if its own tile had a detected error in a
  read that its records depend on. An error is detected as for the parity
  flag of section 6.4.
* A tile that had such an error and kept no record ends with the lost-tile
  beat, and an empty tile without an error ends with the null beat.
* No packet is marked while every entry read matches its parity.

The parity flag of ``STATUS`` bit 2 behaves as in F0, so an error in the
padding entry sets it, although it marks no packet. A core reset clears
the mark's state with the rest of the core, and a packet cut by it carries
no mark. A ring reset and the clear command leave the mark alone.

7 Throughput
============

The throughput figures are stated for 16 search contexts and scale as
16/``NUM_CONTEXTS``. A sustained stream of 256-voxel lidar tiles, with
``m_map_tready`` held at 1, completes a tile every 16,000 cycles or fewer and
searches a probe every 2.0 cycles or fewer on average. A probe counts when it
lies inside the tile. A lidar tile holds 256 voxels on the surfaces of a
sloped ground patch 11 to 14 voxels on a side and of two boxes and two poles
standing on it, with further voxels scattered beside them. The rate depends
on where the voxels lie, because probes share bank reads. The figures are
measured on such tiles, not derived, so other tiles of 256 voxels are not
covered.

With ``m_map_tready`` at 1, the ``m_map_tlast`` beat of a tile of one voxel
with P probes, P at most ``NUM_CONTEXTS``, is transferred P + 25 to P + 27
cycles after the ``clk`` edge at which ``s_vox_tready`` rises again after the
tile's ``tlast`` beat.
