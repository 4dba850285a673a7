.. ============================================================================
.. spec.rst  Specification of the kernel-map builder
.. ============================================================================

=============================================
Vinaros-KMB Kernel-Map Builder: Specification
=============================================

1 Design
========

The kernel-map builder ``kmb`` takes the active voxels of one lidar tile,
sorts them by Z-order key and, for every voxel and each of the 27 offsets of a
3x3x3 kernel, searches the sorted tile for the neighbour. Each neighbour found
becomes one map record (offset, input row, output row) for the gather engine.
The block is one of two on the accelerator and is hardened flat in ASAP7 at
1.067 GHz, with about 50,000 placed cells and twelve 256x64 SRAMs
(``fakeram_256x64``).

Tiles overlap in the pipeline. Tile n+1 is loaded and radix sorted in two
bank sets while tile n is searched in the third. The sets rotate roles only
when the search of tile n has drained and the sort of tile n+1 has ended,
padding and top-level capture included.

Ports, formats, registers and reset behaviour seen from outside are given in
the interface document (*Vinaros-KMB Kernel-Map Builder: Interface*). This
document gives the structure behind them.

2 Clocks and Sizes
==================

The main figures are given in the following table.

.. table:: Main figures

   ==========================  ==================  =========================================
   Item                        Value               Note
   ==========================  ==================  =========================================
   ``clk``                     937 ps              1.067 GHz; 833 ps in revision C0
   ``ring_clk``                10 ns               Asynchronous to ``clk``
   Shift mode                  10 ns, both clocks  ``scan_en`` and ``test_mode`` at 1
   Voxels a tile               2,048 at most       Padded to 2,048 entries
   Key                         20 bits             Z-order of x, y, z
   Bank sets                   3 of 4 banks        Each bank 256 x 64 bits
   ``NUM_CONTEXTS``            24                  8 to 24 allowed, 16 planned
   Probe latency               18 cycles           Without bank contention
   ==========================  ==================  =========================================

2.1 Size
--------

The architecture plan estimated about 50,000 placed cells. This architecture
places fewer at the largest context count that the requirements allow, and
its size is the measured one: 39,532 placed cells, 79% of the estimate,
besides 3,929 taps, the fill and the twelve SRAMs. Nothing is added to reach
the estimate. The cells by unit, as synthesized and as placed in the routed
release A0, are given in the following table (``runs/signoff_a0.rst``,
section 6). Placed unit counts differ from the synthesized ones where repair
resized, merged or split cells.

.. table:: Cells by unit at 24 contexts

   ================================  ===========  ========
   Unit                              Synthesized  Placed
   ================================  ===========  ========
   Search contexts (24)              13,608       13,203
   Radix sort                        8,748        8,615
   Top levels                        3,021        3,003
   Bank slices (4)                   2,901        2,795
   Map writer                        2,153        2,133
   Voxel input                       974          962
   Ring node                         865          866
   Probe generator                   805          800
   Retire                            457          457
   Top level, clock gates, resets    1,286        1,153
   Repair buffers                    --           3,139
   Spare cells and their ties        --           1,075
   Clock tree                        --           819
   Hold buffers                      --           316
   Port buffers                      --           196
   Total                             34,818       39,532
   ================================  ===========  ========

The search contexts hold a third of the cells, about 550 each. At the 16
contexts of the plan the block would place about 35,000 cells.

3 Data Formats
==============

3.1 Key
-------

The key interleaves the coordinate bits from bit 0 upward as x, y, z, so that
key bit 3i is x\ :sub:`i`, bit 3i+1 is y\ :sub:`i` and bit 3i+2 is
z\ :sub:`i` for i from 0 to 5. Key bit 18 is x\ :sub:`6` and key bit 19 is
y\ :sub:`6`. The far corner (127, 127, 63) has key ``20'hFFFFF``.

3.2 Entry and Word
------------------

An entry is 32 bits: key in 19:0, row in 30:20 and valid in 31. A padding
entry is ``32'h000FFFFF`` (key all ones, row 0, valid 0). Entry 2w is the low
half of word w and entry 2w+1 its high half, so one set of four banks holds
2,048 entries in 1,024 words.

3.3 Bank Map
------------

Word w (10 bits) lies in bank ``w[1:0] ^ w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8]``
at address ``w[9:2]``. The four words of an aligned group (the same
``w[9:2]``) therefore lie in four different banks. The padding writes use this
to write four words a cycle.

3.4 Top Levels
--------------

The search of the top four levels reads entries 128m-1 for m from 1 to 15.
These 15 entries, with entry 2,047, are the 16 captured entries. Entry 128m-1
is the high half of word 64m-1, so top-level index m-1 (0 to 15) is captured
whenever word 64m-1 of the sorted set is written.

4 Bank Sets and Roles
=====================

Each of the three sets can be loaded, sorted or searched. The role register
``search_set`` (0 to 2) names the searched set. The load set is
``(search_set + 1) mod 3`` and the other sort set is
``(search_set + 2) mod 3``. A tile is loaded into the load set in arrival
order and sorted by four passes that alternate between the two sort sets, so
the sorted tile ends in the load set. When the sorted tile is ready and the
search of the previous tile has drained, ``search_set`` advances by one (a
rotation), the sorted set becomes the searched set, and the next load starts.

After reset ``search_set`` is 0 and no tile is being searched, so the first
tile is loaded into set 1.

Each SRAM has one user in a cycle. The SRAM of the searched set takes only
search reads. An SRAM of a sort set takes the sort's write if one is addressed
to it, else the sort's read. The sort never reads and writes one SRAM in the
same cycle.

5 Units
=======

Each unit is one module in one file under ``rtl/``. The units, in data-flow
order, are listed in the following table.

.. table:: Units

   ==================  ==========================================================
   Unit                Function
   ==================  ==========================================================
   ``vox_in``          Skid buffer, slot packing, voxel count, tile framing,
                       overflow event
   ``morton_enc``      Key from x, y and z (two copies)
   ``radix_sort``      Load, four passes of 5 bits, padding, top-level capture,
                       role register and rotation
   ``bank_slice``      One bank position (four copies): three SRAM wrappers,
                       role multiplexers, search arbiter, return bus
   ``top_levels``      Captured entries of the searched and the next set, the
                       first four search steps, context allocation
   ``probe_gen``       Centre voxels in order, 27 offsets by dilated Morton
                       addition, drop of probes that leave the tile
   ``search_ctx``      One probe: seven bank steps of a lower-bound search
                       (``NUM_CONTEXTS`` copies)
   ``search_retire``   One finished probe a cycle, hit test, record, tile end
   ``map_writer``      Record buffer, AXI4-Stream master, record and tile
                       counters
   ``ring_node``       Ring protocol, registers, clock-domain crossings
   ``sram_256x64``     Wrapper of ``fakeram_256x64``
   ``clock_gate``      Wrapper of ``ICGx1_ASAP7_75t_R``
   ``sync_cell``       Two-flop synchronizer
   ``reset_sync``      Reset synchronizer of ``DFFASRHQNx1_ASAP7_75t_R``
   ``kmb``             Top: reset synchronizer of the core, instances, wiring
   ==================  ==========================================================

Shared constants, the entry layout and the bank map are in the package
``kmb_pkg``.

5.1 Voxel Input
---------------

``vox_in`` registers ``s_vox_tready`` and holds a two-beat skid buffer, so a
beat offered while the sort cannot take it is never lost. Present slots are
packed through a 32-bit pending register, so that voxel n of the tile is always
entry n. The unit passes words of two voxels to the sort, and at the tile's
end a last word of zero or one voxel. It counts the tile's voxels, drops
those past 2,048 and raises ``overflow_event`` for one cycle for each beat
that carries a dropped voxel, so a beat leaves the skid buffer in one cycle
whether its voxels are kept or dropped. ``overflow_event`` is a named net,
kept for release B1. A0 holds a beat of two dropped voxels for a second
cycle, which is an erratum (interface, section 6.3).

The load stream from ``vox_in`` to ``radix_sort`` is given in the following
table. A word moves when ``load_valid`` and ``load_ready`` are both 1.

.. table:: Load stream

   ================  =====  ==================================================
   Signal            Width  Meaning
   ================  =====  ==================================================
   ``load_valid``    1      Word valid
   ``load_ready``    1      The sort takes the word
   ``load_voxel0``   31     First voxel: row 30:20, z 19:14, y 13:7, x 6:0
   ``load_voxel1``   31     Second voxel, same layout
   ``load_count``    2      Voxels in the word: 0, 1 or 2
   ``load_last``     1      Last word of the tile
   ================  =====  ==================================================

Only the last word of a tile may have a count below 2. Two ``morton_enc``
instances in ``kmb`` turn the two voxels into entries on their way to the
sort.

5.2 Radix Sort
--------------

``radix_sort`` loads each word into the load set in arrival order, one word a
cycle, and counts the first digit (key bits 4:0) into a histogram on the way.
It then runs four least-significant-digit passes over the N entries, digit d
of pass p being key bits 5p+4:5p. A pass reads one word every two cycles from
the source set and writes each entry to the position that its bucket pointer
gives in the destination set, one entry a cycle. Each pass counts the next
digit into the second histogram, so the bucket pointers of the next pass are
ready when the pass ends.

The banks have no write mask, so whole words are written. Each bucket holds
the first entry of a word in a pending half-word until the second entry
arrives. A bucket that starts at an odd position writes its first word with a
stale low half. At the end of the pass, each bucket whose last entry is still
pending is written by read-modify-write of that word, which mends the stale
low half of the next bucket's first word. At the end of the fourth pass the
entries N to 2,047 are written with padding, four words a cycle where an
aligned group is free of sorted entries. When N is odd, entry N-1 is still
pending at the end of every pass, and its mend writes the word with padding
in the high half, with no read.

During the fourth pass, the mending and the padding, every write of word
64m-1 also captures its high half as top-level entry m-1 on the capture port.
When all 16 entries are captured and the set is complete, the tile is ready.
The sort raises ``tile_ready`` and waits for ``search_idle``, then rotates:
``search_set`` advances, ``rotate`` pulses for one cycle with
``rotate_count`` (N), and the next load may start.

The passes alone take 1,024 + 4 x 2,048 = 9,216 cycles for a full tile. The
prefix sums (32 cycles before each pass), the mending (up to four cycles for
each bucket with a pending entry) and the padding ((1,024 - N/2)/4 cycles)
come on top. A unit simulation measured 9,622 cycles from the first load word
to the rotation for a full tile and 1,801 for a 256-voxel tile.

The sort's ports to each bank position b are given in the following table.
Read data arrive in the cycle after the read.

.. table:: Sort port of one bank position

   ======================  =====  ================================================
   Signal                  Width  Meaning
   ======================  =====  ================================================
   ``sort_rd_en[b]``       1      Read the source set
   ``sort_rd_addr[b]``     8      Word address in the bank
   ``sort_rd_set``         2      Set read by every bank (shared)
   ``sort_rd_data[b]``     64     Read data, one cycle later
   ``sort_wr_en[b]``       1      Write
   ``sort_wr_addr[b]``     8      Word address in the bank
   ``sort_wr_data[b]``     64     Word written
   ``sort_wr_set``         2      Set written by every bank (shared)
   ======================  =====  ================================================

The capture port to ``top_levels`` is ``capture_valid``, ``capture_index``
(4 bits) and ``capture_entry`` (32 bits).

5.3 Bank Slice
--------------

A ``bank_slice`` holds the three SRAMs of one bank position, one for each set.
The SRAM of ``search_set`` is addressed by the search arbiter. The others are
addressed by the sort port.

Search requests come from ``probe_gen`` and from every context. A context
requests one bank at a time with ``req_valid``, ``req_bank`` and ``req_addr``.
The arbiter grants one request a cycle. ``probe_gen`` has the first claim. The
contexts are served round robin, starting after the last context granted. A
request for the word that was granted in the previous cycle is not eligible,
because that word is already on its way to the return bus. A request that
stays eligible is granted within 2 x ``NUM_CONTEXTS`` cycles (48 at 24
contexts), counting the cycle in which it is raised, because each other
context is granted at most once before it and ``probe_gen`` never claims a
bank in two consecutive cycles.

The return bus of each bank carries ``ret_valid``, ``ret_addr`` (the 8-bit
word address) and ``ret_data`` (64 bits) in the cycle after a grant. Every
context that waits for that word of that bank takes it, whether or not it won
the grant, and withdraws its request. This is read sharing, and the rate of
section 7 depends on it. A context takes the word even in the cycle in which
it first raises its request, which is the cycle in which that request is not
eligible. A granted context therefore needs no grant signal: its word is on
the bus in the next cycle, and it drops the request as it takes the word.
Requests are one-hot by bank (``req_valid[3:0]``).

Each bank slice registers its read-data selects, one copy for each 16-bit
lane of the return bus, so that no select drives more than 16 gates.

5.4 Top Levels
--------------

``top_levels`` holds two copies of the 16 captured entries: one for the
searched set and one for the set being sorted. The capture port writes the
second copy, and a rotation makes it the first. Each copy has its own clock
gate.

A probe from ``probe_gen`` carries its key, offset index and centre row. The
unit runs steps b = 10 to 7 of the search on the registered entries in a
two-cycle pipeline, up to one probe a cycle, and starts the probe's candidate
as entry 2,047. It then hands the probe to the lowest-numbered free context,
with ``lo`` (bits 10:7 set by the steps, bits 6:0 zero) and the candidate. If
no context is free the pipeline stalls and so does ``probe_gen``.

5.5 Probe Generator
-------------------

``probe_gen`` starts at each rotation with the tile's count N. It reads the
words 0 to ceil(N/2)-1 of the searched set in order through the bank arbiters,
with the first claim on a bank, and takes both halves of each word, which are
two centre voxels. For each centre voxel it forms the 27 probe keys by dilated
Morton addition of dx, dy and dz in -1, 0 and 1 on the key's x, y and z bit
fields. A probe whose coordinate leaves 0 to 127 (x, y) or 0 to 63 (z) is
dropped. It issues the surviving probes of one centre, one a cycle, before the
next centre's, so that probes of one centre meet on the same upper search path
and share its reads. It reads the next word while it issues.

5.6 Search Context
------------------

A context holds one probe through steps b = 6 to 0. The step for bit b reads
entry ``e = lo + 2^b - 1``, which is word ``e[10:1]`` and half ``e[0]``. When
the word arrives, the context compares the entry's key with the probe key. If
the entry's key is below it, ``lo`` advances by 2^b. Otherwise the entry
replaces the candidate (equal flag, valid flag, row). A step takes two cycles:
the compare in the cycle of the return bus, then the next entry, its bank and
address, and the request in the next. After step 0 the context offers the
probe to ``search_retire`` and is free once the probe is taken.

The candidate is the lower bound: the first entry whose key is not below the
probe key. Entry 2,047 is never read, because no step reaches it, so it is
the starting candidate.

5.7 Retire
----------

``search_retire`` takes one finished probe a cycle, round robin over the
contexts. It registers the candidate's equal flag and valid flag side by side.
In release A0 the hit test reads the equal flag alone. A hit becomes a record
for ``map_writer``. When the probe generator has issued its last probe and
every context and pipeline stage is empty, the unit sends the tile's end
token (``rec_valid`` and ``rec_end`` both 1) to ``map_writer`` after its
last record, then raises ``search_idle``.
``search_idle`` falls at the rotation.

5.8 Map Writer
--------------

``map_writer`` buffers 16 records and drives the map output. It holds the
newest record back until the next record or the tile's end token arrives, so
that the tile's last record carries ``m_map_tlast``. For a tile with no record
the end token becomes a null beat. It counts transferred records and
``tlast`` beats for the ring's ``RECORDS`` and ``TILES`` registers. The buffer
has its own clock gate.

5.9 Ring Node
-------------

``ring_node`` forwards ring words with two cycles of latency and answers its
own requests in place (interface, section 5). The ring-domain registers are
``SCRATCH``, the command in flight and the ring-side copy of the core status.
Two crossings join the domains, described in section 6.

6 Clocks, Resets and Crossings
==============================

6.1 Clock Gates
---------------

``clk`` clocks everything except the ring side of ``ring_node``. Clock gates
stop each group of four contexts, the two histograms, each of the 32 bucket
registers of the sort, each copy in ``top_levels``, the map buffer and the
ring registers when they are idle. In revisions E0 and F0 each SRAM also
has a gate of its own, open in cycles where its set may be read or written
(section 16.3), and in F0 only for the half that is read or written (section
17.2). The ``clock_gate`` wrapper takes ``scan_en`` as its test
enable and ORs its domain's reset into the enable, so that every gated
register sees its synchronous reset.

6.2 Reset Synchronizers
-----------------------

Each domain has a ``reset_sync`` built from ``DFFASRHQNx1_ASAP7_75t_R``: the
reset asserts asynchronously and releases after two edges of the domain's
clock. These are the only flops with an asynchronous reset, and ``test_mode``
bypasses them. Every other flop resets synchronously, so that each maps to a
scan flop. An idle SRAM has ``ce_in`` low.

6.3 Crossings
-------------

Ring commands reach the core as a request toggle with the command held in the
ring domain. The core synchronizes the toggle through a ``sync_cell``,
executes the command on a change, and returns its own toggle, which the ring
side synchronizes to free the command register. A clear command reaches the
core's logic as a one-cycle pulse, ``status_clear``.

Core status reaches the ring as a snapshot. The ring side toggles a snapshot
request. The core, on a change of the synchronized request, captures
``STATUS``, ``TILES`` and ``RECORDS`` into a held snapshot register and
returns the toggle. The ring side, on a change of the synchronized return,
copies the snapshot into its own registers and requests the next one. The
snapshot is stable from its capture until the ring side has copied it, so it
is qualified by the returned toggle.

6.4 Resets of One Domain
------------------------

A reset of one domain alone returns that domain to idle and leaves the other
running. The core reset drops the tile in progress, the search and the output
stream, and keeps the ring registers. The ring reset clears the ring
registers and drops ring packets, while the core keeps mapping.

The two halves of each crossing are reset together, whatever the pulse width.
The ring half's crossing reset is a register, ``ring_half_reset_q``, loaded
on every ``ring_clk`` edge with the OR of three terms:

* the ring domain's synchronized reset;
* the core reset pin, taken through a ``reset_sync`` of the ring domain and
  then through a ``sync_cell`` of it, so that assertion and release are both
  synchronous and timed;
* the core's synchronized reset, taken through a ``sync_cell`` of the ring
  domain.

The core half's crossing reset is the OR of the core's synchronized reset,
the ring reset pin taken through a ``reset_sync`` and a ``sync_cell`` of the
core domain, ``ring_half_reset_q`` taken through a ``sync_cell`` of the core
domain, and a hold register. The hold is set by the core reset or by the ring
pin's copy, and clears only once the core has seen ``ring_half_reset_q`` rise
and then fall.

The pin copies catch a pulse of any width. The hold keeps the core half in
reset until the ring half has been reset as well. Without it, a core reset of
three cycles releases the core half before the ring half sees the reset, and
the core compares its cleared toggle with the ring's held request and runs
the last command again. A ring pulse of about 2 ns does the same through the
pin copy, which releases before the ring half's reset is seen. Both cases are
covered by the testbench.

The ring side answers a core access with ``RESET`` from the time it sees the
core reset, or its own crossing reset, until the first snapshot after the
release.

The snapshot registers in the core take no reset and change only at a
capture, and no capture happens while the core half is in reset. A reset
therefore never changes a snapshot that the ring side may be copying, and
every copy holds the values of one capture. After power-up the snapshot is
unknown until its first capture, and until then every core access is
answered ``RESET`` with data 0. In B1 the overflow flag follows the core reset
alone, so a ring reset leaves it as it was.

No port accepts a transfer while the logic behind it is in reset.
``s_vox_tready`` and ``m_map_tvalid`` are registers that the core reset
clears, so they are 0 from the first ``clk`` edge at which the reset is seen
until two cycles after it releases. They are not gated by the reset itself,
because the path from ``rst_n`` through the synchronizer's set arc and its
tree to the ports does not fit the 40% port budgets on both ends. The stream
partners share ``rst_n`` and drop their side of a handshake at that edge.

6.5 Scan
--------

Every flop except the reset synchronizers is a scan flop. ``SDFHx*`` has only
QN, so chains invert. Chains stay within one clock domain, with no lockup
latch, and never end on a synchronizer's first stage. Nine chains serve
``clk`` and chain 9 serves ``ring_clk``. In ``func`` mode ``scan_en`` and
``test_mode`` are 0, and in ``shift`` mode both are 1. The scan ports stand in
the RTL, with the outputs tied low, and are connected by the flow.

7 Search Rate
=============

A bank step takes two cycles, and each bank can start a read in every cycle.
A probe makes seven bank reads, so with no sharing four banks carry at most
4/7 probe a cycle. In a 256-voxel tile the first bank step of every probe
whose key is not above the tile's largest key reads entry 63 or 191, in banks
1 and 0, which caps the unshared rate at one probe every two cycles. The
probes of one centre voxel share the upper part of their search path, and
read sharing removes most of those repeated reads.

The goals are a 256-voxel tile every 16,000 cycles and one probe every 2.0
cycles, at 16 contexts. They scale as 16/``NUM_CONTEXTS``, so at 24 contexts
they are 10,667 cycles and 1.333 cycles. The occupancy model
(``runs/model_bank_occupancy.rst``) estimated 1.003 cycles a probe at 24
contexts with sharing and 2.426 without, and the testbench's ``workload`` run
measured 1.007 cycles a probe and 6,974 cycles a tile on the RTL
(``runs/bench_a0.rst``).

8 Release B1
============

Release A0 keeps the hooks that B1 needs, through synthesis and repair:

1. ``search_retire`` registers the candidate's valid flag beside its equal
   flag, though A0's hit test reads only the equal flag.
2. ``overflow_event`` is a named net in ``vox_in``.
3. The clear command reaches the core as the pulse ``status_clear``.
4. ``STATUS`` bit 1 comes from a kept core-domain snapshot register,
   ``snapshot_overflow_q``, whose capture input is the kept tie-low cell
   ``u_overflow_flag_tie``.
5. The revision field comes from kept tie cells.

B1 adds two changes and a new revision. A probe is a hit only when the
candidate's key equals the probe key and its valid flag is 1, so a probe of an
empty far corner no longer matches padding. A sticky overflow flag,
``overflow_flag_q`` in ``ring_node``, takes the place of the tie at the
snapshot's capture input. Its next state is 0 on the core reset, else 1 on
``overflow_event``, else 0 on ``status_clear``, else unchanged, so an overflow
and a clear in one cycle leave it set. The revision field reads ``8'hB1``,
with ties 0 and 4 high. What the ports show is given in the interface,
sections 4.4 and 6.3.

B1 also mends two faults of A0 at the ports. A beat whose two voxels are
both dropped leaves ``vox_in`` in one cycle (section 5.1), so
``s_vox_tready`` stays 1 through a tile of more than 2,048 voxels. ``STATUS``
bit 0 takes ``rotate`` as a fourth term beside ``vox_in``'s and the sort's
busy and the search's idle flag, because in the cycle of a rotation the sort
has returned to its load state and the search leaves idle only at the next
edge. C0 to G0 take both from B1's sources, and F1 carries them in metal as
B1 does (section 18.6). C0 to G0 were laid out again with them, their
settings unchanged, and the figures of those layouts are given in
``runs/port_mends.rst``.

9 Floorplan and Outline
=======================

9.1 Outline
-----------

The outline is sized from the synthesized netlist. The starting utilization
of 53% counts the synthesized cells, scan flops included, and the twelve SRAMs
against the core area. The outline is a 3:2 rectangle. The figures at the
planned size are given in the following table. They rest on the cell estimate
of the architecture plan, not on a synthesis run.

.. table:: Outline at the planned size

   ===============================  ================  ==========================================
   Item                             Value             Derivation
   ===============================  ================  ==========================================
   Synthesized cells                about 5,300 um2   About 36,000 cells at 16 contexts
   SRAMs                            8,427 um2         12 x 16.72 x 42.0 um
   Core area                        about 25,900 um2  (5,300 + 8,427) / 0.53
   Core width                       about 197 um      sqrt(1.5 x 25,900)
   Core height                      about 131 um      25,900 / 197
   Free area                        about 16,570 um2  Core less the SRAMs and the 900 um2 keep-out
   Cell density at the start        about 32%         5,300 / 16,570
   Added after synthesis            about 1,200 um2   Clock tree, repair and spares
   Cell density after the tree      about 39%         6,500 / 16,570
   ===============================  ================  ==========================================

The outline is fixed at RTL freeze from the synthesized area of that
netlist, and the die area then joins the sign-off limits. The utilization
that the sign-off run reports also counts the tap cells, so it reads slightly
above the floorplan's figure.

9.1.1 RTL Freeze
~~~~~~~~~~~~~~~~

The RTL was frozen at commit 1a2ffdb, with ``NUM_CONTEXTS`` at 24. Later RTL
changes need a reason from a report, a review or a failing test. The A0
closure review changed the ring node at commits 1825475 and 5a77037 (the
snapshot under a core reset, and the overflow flag's tie), so the A0 RTL is
that of commit 5a77037. The outline that the floorplan derived at the first
freeze (``runs/layout_route_a0.rst``, run 3) is given in the following table,
and the die is kept since. The netlist of commit 5a77037 has 34,818 cells and
starts at 53.13% utilization in the same die.

.. table:: Outline at RTL freeze

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   Synthesized cells                34,834, 4,960.8 um2 of plain flops
   Cells with scan flops counted    about 5,490 um2
   SRAMs                            8,426.9 um2 (LEF outlines)
   Starting utilization             53.15%
   Core                             198.72 x 131.76 um (26,183.3 um2)
   Die                              200.88 x 133.92 um (26,901.8 um2)
   ===============================  ==========================================

The sign-off limits hold the die area to 26,900 to 26,903 um2 as a goal.

9.2 SRAM Rows
-------------

The SRAMs stand in two rows of six, one along the north edge and one along
the south edge. The north row holds bank positions 0 and 1, the south row
positions 2 and 3. Each row is three pairs of macros. In a pair an MY macro
and an R0 macro face each other across a pin channel, because the pins of
``fakeram_256x64`` lie on M4 along its west edge in R0 and along its east edge
in MY. The channel holds the bank slice's role multiplexers, the SRAM hold
buffers and the return-bus drivers. The SRAMs of each row are assigned to the
channels as the following table gives.

.. table:: SRAMs by channel, west to east

   =========  ======================  ======================  ======================
   Row        West channel            Middle channel          East channel
   =========  ======================  ======================  ======================
   North      Position 0, two sets    Positions 0 and 1       Position 1, two sets
   South      Position 2, two sets    Positions 2 and 3       Position 3, two sets
   =========  ======================  ======================  ======================

Which set stands in the middle channel is free, because every set is searched
in turn. The pins of a middle-channel SRAM reach their slice in the next
channel over two macro widths. Neighbouring channel centres are about
2 x 16.72 + 16 = 49.4 um apart, and this hop is part of the role multiplexer
line of the bank-step budget (section 12.1).

Tap cells are placed at a fixed step along each row, with alternate rows
offset by half a step, so a row between macros narrower than about 14 um can
fall between tap positions and be left without a tap. Every pin channel
therefore keeps rows at least 14 um wide inside the SRAM halos, and the backs
of neighbouring pairs abut at the halo, which leaves no row between them. A
row is then 6 x 16.72 + 3 x 14 = 142.3 um long, plus two halos in each
channel. The south row ends at least 14 um west of the keep-out, which starts
197 - 30 = 167 um from the west edge.

9.3 Centre Band
---------------

The two rows leave 131 - 2 x 42 = 47 um between them. The centre band is
that height less the two SRAM halos, and spans the width of the core. The
units are placed as the following table gives, in data-flow order from west
to east.

.. table:: Placement regions

   =============================  ==========================================================
   Region                         Contents
   =============================  ==========================================================
   Centre band, west              ``vox_in``, the two ``morton_enc``, ``radix_sort``
   Centre band, middle            ``search_ctx`` copies, search arbiters, ``top_levels``,
                                  ``probe_gen``, ``search_retire``
   Centre band, east              ``map_writer``
   Pin channels                   ``bank_slice`` multiplexers, hold buffers and return drivers
   North row, east end            ``ring_node``, in the 55 um gap east of the row
   South row, east end            Clock, reset and test pins, between the row and the keep-out
   =============================  ==========================================================

9.4 Keep-out
------------

The chip's process monitor takes a 30 x 30 um square at the south-east corner
of the die. It carries a placement blockage and a routing blockage on M1 to
M4, and no rails are drawn in it. Straps on M5 and above may cross it.

9.5 Pins
--------

Pins are placed by query on their interface's edge, as the following table
gives. Signals are routed on M1 to M7.

.. table:: Pin edges

   ========================  =====  =====  =====  ==========================================
   Interface                 Edge   Layer  Pins   Span
   ========================  =====  =====  =====  ==========================================
   Voxel input               west   M4     75     Height of the centre band
   Map output                east   M4     75     Centre band, above the keep-out
   Register ring             north  M5     72     Above ``ring_node``
   Clock, reset and test     south  M5     24     Between the south row and the keep-out
   ========================  =====  =====  =====  ==========================================

The SRAMs block M1 to M4 over their whole area, so the M4 pins on the west
edge must stand between the two rows. The pins on M5 may stand over an SRAM,
but the clock, reset and test pins are kept clear of the row so that their
wires drop to the cells without a detour.

9.6 Revision D0
---------------

Revision D0 has C0's function and clock in a 3:2 die of at most 22,866 um2,
85% of A0's 26,901.8 um2. The die steps as A0's does, 0.81 um in width and
0.54 um in height, so a die of n steps has 0.4374 n^2 um2 and the largest
allowed is 228 steps. The outline is given in the following table, with the
netlist of D0, which differs from C0's only in its revision ties, as its
floorplan stage reads it.

.. table:: Outline of D0

   ===============================  ================  ==========================================
   Item                             Value             Derivation
   ===============================  ================  ==========================================
   Die                              184.68 x 123.12   228 steps, 22,737.8 um2 (84.5% of A0's)
   Core                             182.52 x 120.96   Die less 1.08 um a side, 22,077.6 um2
   Cells with scan flops counted    5,524.1 um2       Synthesized D0 netlist
   SRAMs                            8,426.9 um2       12 x 16.72 x 42.0 um
   Starting utilization             63.19%            (5,524.1 + 8,426.9) / 22,077.6
   Keep-out inside the core         836.4 um2         28.92 x 28.92 um
   Free area                        12,814.3 um2      Core less the SRAMs and the keep-out
   Cell density at the start        43.1%             5,524.1 / 12,814.3 (A0: 32.6%)
   Cell density after repair        46.7%             With C0's growth of 8.3%, synthesis to
                                                      routed cells (5,522.9 to 5,982.8 um2)
   ===============================  ================  ==========================================

The SRAMs stand in two rows of six, as in A0 (section 9.2), with the same
banks, sets, orientations and pairs. The keep-out is the 30 x 30 um square at
the die's south-east corner, as the floorplan draws it and the floorplan
check reads it, so it starts at 184.68 - 30 = 154.68 um. A row of A0 is
148.4 um long. With A0's 16 um channels the south row would end at 150.45 um
with its halo and leave 4.2 um for the clock, reset and test pins and their
wires. The channels of D0 are therefore 15.0 um between the macros, 13.05 um
of rows inside the halos, and the south row ends 8.1 um west of the keep-out
instead of A0's 14 um. A row is 6 x 16.72 + 3 x 15.0 = 145.3 um long
(145.46 um with the macros on the site grid) and ends at 146.54 um.

The 14 um rule of section 9.2 is not needed for taps. The floorplan gives
the tap cell as the end cap too (``tapcell -endcap_master``), so every row
has a tap at each end whatever its width, as every channel row of the placed
A0 shows, and the early sign-off run checks the taps of every row. What the
channel's width sets is the room for wires across its mouth, 965 M5 tracks
at 0.048 um less the power straps, and for the SRAM-facing cells.

The band between the rows is 120.96 - 2 x 42.0 - 2 x 1.0 = 34.96 um high
(34.91 um with the rows on the M4 track grid), against A0's 45.71 um. The
placed C0 kept the contexts and the slices' arbiters together in the middle
of its band, and its channels held 5% to 48% of cells, mostly hold and
repair buffers (``runs/layout_d0.rst``, section 2). The bank step depends on
that. Every context reads and requests all four banks, whose channels stand
at the corners of the SRAM rows, so a context or arbiter in a channel is up
to 134 um from another bank and would need more than cycle 2 allows. D0
therefore keeps every context and the bank slices in the band, and moves the
other units out of it. The top levels and the map writer go to the east
column, next to the band's east end and the map output pins. Most of the
radix sort goes to the channels, since it writes every SRAM and has 194 ps
to spare in LVT (section 12.1.1). The regions and the cells that each is
planned to hold are given in the following table. Unit areas are C0's
synthesized areas with scan flops counted (a factor of 1.108 on each unit).
Channel areas count only the rows inside the halos.

.. table:: Regions of D0

   ==============================  ==========  ===========================================  =========  =======
   Region                          Area (um2)  Planned cells                                Cells      Density
                                                                                            (um2)
   ==============================  ==========  ===========================================  =========  =======
   Centre band, west of the        5,113       24 contexts 1,994, bank slices 417, 30%      3,361      66%
   row end                                     of ``radix_sort`` 470, voxel input and
                                               encoders 271, probe generator 129,
                                               retire 80
   Pin channels, six, rows         3,289       70% of ``radix_sort`` 1,098, SRAM hold       1,298      39%
                                               buffers and return-bus drivers about 200
   East column, band and north     3,319       Top levels 569, ``map_writer`` 344,          1,059      32%
                                               ``ring_node`` 146
   Strip beside the keep-out       206         Clock, reset and test pins' cells            --         --
   Halos and edges                 887         None                                         --         --
   ==============================  ==========  ===========================================  =========  =======

The band is the region to watch, since with every unit of A0's plan it
would hold 4,955 um2 (78%) before repair. The placer gets a target density
of 70% and no fences at first, and each floorplan is judged
at placement by the measured density of each region
(``flow/region_report.py``) and by the distances of the bank step's paths
against those of the budget (section 12.1.2). Soft guides for the sort and
the map writer follow if the placer does not move them.

The pins keep A0's edges and their order along each edge, and are spread
over D0's span of the edge as the following table gives. Two tracks a pin
are set aside and the rest of the span is shared in proportion to the pins'
places in A0.

.. table:: Pin spans of D0

   ========================  =====  =====  ================  ==========
   Interface                 Edge   Pins   Span (um)         Mean step
   ========================  =====  =====  ================  ==========
   Voxel input               west   75     46.10 to 77.02    0.42 um
   Map output                east   75     46.10 to 77.02    0.42 um
   Register ring             north  72     148.54 to 180.68  0.45 um
   Clock, reset and test     south  24     148.54 to 153.68  0.22 um
   ========================  =====  =====  ================  ==========

The south pins stand in the 7.14 um strip between the south row's halo and
the keep-out, 1 um from each, and their M5 wires run north through it to the
band. The power grid, taps, spare cells, scan chains and clock tree are
built as for A0 and C0.

10 Power Grid
=============

M1 and M2 carry the rails along the cell rows. Straps run on M5 (vertical)
and M6 (horizontal) over the whole core. The M7 straps are the block's supply
pins, where the accelerator's grid lands. The SRAMs' supply pins are
horizontal M4 bars across the full width of each macro, and the M5 straps
cross them with vias. At least two M5 straps of each supply cross every SRAM,
so the pitch of a VDD and VSS pair on M5 is at most 16.72 / 2 = 8.36 um. The
keep-out has no rails.

The static drop is budgeted at the slow corner, whose libraries in the kit
are characterized at 0.63 V and 100 C. The budget is given in the following
table.

.. table:: Static drop budget

   ===============================  ==============  ============================================
   Item                             Value           Derivation
   ===============================  ==============  ============================================
   Supply                           0.63 V          SS Liberty of the kit (``PVT_0P63V_100C``)
   Drop limit, each of VDD and VSS  15.75 mV        2.5% of 0.63 V
   Current of one SRAM              4.76 mA         3 mW / 0.63 V
   Current of twelve SRAMs          57.1 mA         12 x 4.76 mA, all active
   Current of the standard cells    16.3 mA         (82.6 - 72.3) mW / 0.63 V, workload power
                                                    of the sign-off run
   ===============================  ==============  ============================================

The drop is measured from the M7 pins to the rails. The sign-off run takes
its power at the typical corner unless told otherwise. There the same 3 mW
draws 4.29 mA and the limit is 17.5 mV, so for the SRAMs' share the slow
corner is the stricter budget, and the sign-off configuration sets the power
corner to SS.

The sign-off run of release A0 measured the figures in the following table
at SS on the workload test (``runs/signoff_a0.rst``). They are estimates,
because the SRAM has only a typical view. Its power is taken from that view
and the 3 mW above, which puts 72.3 mW in the twelve SRAMs (114.7 mA at
0.63 V), about twice the budget's 36 mW. The drop still stays at about a
third of the limit.

.. table:: Measured power and drop, release A0

   ===============================  ==============================================
   Item                             Value
   ===============================  ==============================================
   Power of the block               82.6 mW
   Power of the twelve SRAMs        72.3 mW
   Static drop, worse rail          0.85% (5.37 mV), limit 2.5% (15.75 mV)
   ===============================  ==============================================

In a hierarchy the drops of the levels add, so the 2.5% is shared out
between them. The block claims 1.0% (6.30 mV), its measured 0.85% with 17%
above it, and the accelerator's grid keeps the other 1.5% (9.45 mV) from its
supply to the block's M7 pins. The derivation is in the integration notes,
section 8.

11 Spare Cells
==============

About 2% of the instances are spare cells, in 36 groups of 28 cells
(1,008 cells against about 50,000 instances). Each group holds the cells in
the following table, with every input tied.

.. table:: Spare group

   ========================  =====  ==================================================
   Cell                      Count  Note
   ========================  =====  ==================================================
   Scan flop (``SDFHx*``)    2      On an ungated leaf of the ``clk`` tree, D tied,
                                    in a scan chain
   NAND2                     4
   NOR2                      4
   AND2                      2
   OR2                       2
   Inverter                  4
   Buffer                    2
   AOI21                     2
   OAI21                     2
   XOR2                      2
   AO22                      2      In place of a MUX2, which ASAP7 does not have
   ========================  =====  ==================================================

The group beside ``ring_node`` holds two more scan flops on ``ring_clk``, in
the ring-domain chain.

One group stands in the middle of each of the six pin channels. The other 30
stand on a grid of at most 28 um, laid over the free regions (the centre band
and the free ends of the rows) rather than over the whole outline. Every cell
must be within 25 um of a group. A cell inside a grid square of side s is at
most s/sqrt(2) from the nearest corner, which is 19.8 um for s = 28 um. That
leaves 5.2 um for a group that has to move off its grid point to free sites.
A 35 um grid reaches 24.75 um with no such margin, and it puts no point in
the channels, whose ends then lie about 50 um from a group. A 28 um grid laid
over the whole outline fails as well. On the nominal outline 17 of its 35
points fall on the SRAMs or the keep-out, and the west end of the centre band
is then about 31 um from a group. Laid over the free regions of the nominal
outline, the grid puts 24 groups in the centre band (8 columns of about 25 um
and 3 rows of about 16 um), four in the free north-east end and two in the
south-east end.

The spare count and every standard cell's distance to its nearest group are
measured on the placed database. On the outline at RTL freeze the placement
step sets out 37 groups, one more than the derivation above, and the project's
spare check on the routed A0 measured the figures in the following table
(``runs/signoff_a0.rst``, section 6). The check failed on a layout with group
g12 removed, whose farthest cell lay 39.65 um from a group
(``runs/checks_first_runs.rst``).

.. table:: Spare cells measured on release A0

   ===============================  ==============  ==============================
   Item                             Derived         Measured
   ===============================  ==============  ==============================
   Groups                           36              37
   Spare cells                      1,008           1,038
   Share of the instances           about 2%        2.62% of 39,544
   Spare flops                      74              76, all on a scan chain
   Farthest cell from a group       19.8 um         20.54 um (limit 25 um)
   ===============================  ==============  ==============================

12 Timing Budgets
=================

12.1 Bank Step
--------------

A bank step takes two cycles, because every read depends on the one before
it. In cycle 1 the SRAM's read data pass the bank slice's read multiplexer and
the return bus to the contexts, and each waiting context selects its half of
the word, compares the key and loads its next index and select. In cycle 2 a
context's request reaches its bank slice, where the test against the word on
the bus, the round-robin arbiter and the address multiplexer choose the word
that the SRAM of the searched set reads.

The worst path of each cycle in the routed A0 is broken into its stages in
the following table, beside the plan's budget that the measured stages
replace (``runs/budget_a0.rst``). The figures are SS delays with sign-off's
parasitics and derates, 5% on cells and wires and 10% on the SRAM's
typical-only view, so each stage carries its own share of OCV. The skew line
is the launch latency less the capture latency and the pessimism removal.
Rows are rounded to 0.1 ps. Every figure on a path through an SRAM rests on
the typical-only view and is an estimate.

.. table:: Bank-step stages of A0 at 937 ps (ps)

   =====  ======================================================  ====  =====
   Cycle  Stage                                                   Plan  A0
   =====  ======================================================  ====  =====
   1      SRAM clock to ``rd_out``                                240   239.8
   1      Read multiplexer of the slice, 74 um from the SRAM pin  70    82.6
   1      Return bus to the contexts, 78 um with one buffer       120   67.7
   1      Half select and key compare, 12 cells                   150   380.5
   1      Setup of the context register                           40    36.5
   1      Uncertainty                                             30    30.0
   1      Skew, net of pessimism removal (plan: skew and OCV)     40    38.2
   1      Total                                                   690   875.3
   1      Slack                                                   247   61.7
   2      Clock to QN of the context's index register             90    72.2
   2      Next index and request                                  80    55.3
   2      Request wire, 29 um with one inverter                   120   34.5
   2      Test against the word on the bus, arbiter and grant     150   382.7
   2      Address multiplexer                                     90    87.2
   2      Role multiplexer of the set, 50 um from the slice       --    48.1
   2      SRAM hold buffer                                        100   88.2
   2      SRAM setup                                              55    50.0
   2      Uncertainty                                             30    30.0
   2      Skew, net of pessimism removal (plan: skew and OCV)     40    23.4
   2      Total                                                   755   871.6
   2      Slack                                                   182   65.5
   =====  ======================================================  ====  =====

The cycle 1 path runs from ``rd_out[0]`` of the SRAM of bank 0, set 0, to
``select_q[7]`` of context 4. The cycle 2 path runs from ``index_q[3]`` of
context 18 to ``addr_in[1]`` of the SRAM of bank 2, set 1. The plan was short
in logic and long in wire. The contexts take 116.8 ps to select the bank and
half of the entry and 263.7 ps to compare the key and choose the next select.
The slice takes 149.0 ps to test 24 requests against the word on the bus and
233.7 ps for the round robin and the grant, where the plan gave the arbiter
150 ps in all. The return bus and the request wire cross 78 and 29 um with
at most one buffer each and take about half of what the plan allowed. The
derates make up 63.2 ps of cycle 1 and 52.2 ps of cycle 2, since the same
paths with library delays have 124.9 and 117.6 ps of slack.

The step has three more path classes, which the plan did not budget. Their
worst paths are given in the following table.

.. table:: Other bank-step paths of A0 at 937 ps

   ========================  ===================================  ==========  ========================
   Class                     Worst path                           Slack (ps)  Largest stage
   ========================  ===================================  ==========  ========================
   Cycle 1, return address   ``select_q[7]`` to ``done_q``,       +63.9       684.0 ps in 14 RVT cells
                             context 7                                        of the context
   Cycle 2, word on the bus  ``ret_addr_q[4]`` to ``addr_in[5]``  +50.4       631.2 ps in 16 cells of
                             of set 2, bank 3                                 the slice
   Cycle 2, arbiter state    ``ret_addr_q[1]`` to                 +42.5       749.0 ps in 18 cells of
                             ``after_last_q[23]``, bank 3                     the slice
   ========================  ===================================  ==========  ========================

The worst path of the bank step is thus the grant pointer of bank 3, at
+42.5 ps. It lies above the block's worst path, +34.8 ps in the radix sort
(``runs/signoff_a0.rst``, section 6).

12.1.1 Revision C0 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C0 runs this block at 833 ps (1.2 GHz) with A0's port delays as
absolute figures and with A0's uncertainty, derates, SLVT limit and die. Every
path between registers of ``clk`` therefore loses 104 ps, and so does every
port path whose external delay is a fixed figure, while the ring keeps its
10 ns. The budget below is derived from A0's measured stages
for sign-off at SS, with 20 ps in reserve in every class. The reserve covers
the change from one layout to the next, which moved the worst cycle 1 path of
A0 from +42.4 ps in the first routed layout to +61.7 ps in the released one
(``runs/signoff_a0.rst``, ``runs/budget_a0.rst``).

The A0 classes at 833 ps are given in the following table
(``runs/budget_a0.rst``). Short is the number of the class's endpoints that
miss 833 ps with A0's delays. The last two columns give the slack at 833 ps
of each worst path with its cells moved to LVT, or to SLVT where they are
slower, as timed on A0. Hold buffers keep their Vt.

.. table:: A0 path classes at 833 ps (ps)

   ========================  ======  ======  =====  ======  =======
   Class                     At 937  At 833  Short  In LVT  In SLVT
   ========================  ======  ======  =====  ======  =======
   Cycle 1, read data        +61.7   -42.3   399    -6.7    +63.5
   Cycle 1, return address   +63.9   -40.1   5      +151.0  +252.2
   Cycle 2, context request  +65.5   -38.5   52     -24.3   +29.9
   Cycle 2, word on the bus  +50.4   -53.6   47     +1.8    +31.8
   Cycle 2, arbiter state    +42.5   -61.5   22     +61.1   +109.3
   Top levels                +85.5   -18.5   16     +46.2   +113.7
   Radix sort                +34.8   -69.2   45     +167.4  +290.5
   Radix sort to the SRAMs   +133.3  +29.3   0      +194.2  +281.2
   Whole block               +34.8   -69.2   544    --      --
   ========================  ======  ======  =====  ======  =======

The levers were weighed as follows.

* Vt mix. A0 places 7.92% SLVT, so the limit of 32% leaves room for about
  9,500 more SLVT cells of A0's 39,532. The fan-in of the 544 short endpoints
  holds 17,066 cells, 10,229 of them RVT and 4,198 LVT
  (``runs/budget_a0.rst``), too many for SLVT alone. C0 therefore takes LVT, which has no limit, across those cones and
  SLVT on the paths that still miss. In the run, a cell moved from LVT to
  SLVT kept 0.80 to 0.82 of its delay, and one moved from RVT to SLVT 0.58 to
  0.61. This is the lever that the budget counts.
* Placement of contexts and slices. The wires between units cost 22.3 ps on
  the worst path of cycle 1 and 13.0 ps on that of cycle 2, so placement can
  gain little within A0's floorplan and die. The budget keeps A0's wires.
* Return-bus buffering and layers. The return bus is one buffer and 78 um of
  wire. The buffer in SLVT is counted. Higher layers could save part of the
  12.3 ps of wire and are kept in hand.
* Useful skew. Time can move from cycle 1 to cycle 2 by clocking the SRAMs
  later or the contexts earlier, but either move takes the same time from the
  hold margin at the SRAM inputs, where A0 has its worst hold slack, 14.1 ps
  at FF (``runs/signoff_a0.rst``, section 7). The added hold delay would sit
  on the address pins that end cycle 2, so the budget keeps A0's skew.
* Moving work between the step's two cycles. Both cycles miss 833 ps by about
  40 ps with A0's delays, so neither has time to give. The step stays at two
  cycles (Vinaros-KMB Statement of Work, Known risks). A change of the
  arbiter's rule for the word on the bus would shorten cycle 2, but it
  changes the architecture and needs its own review, so the budget does not
  count it.

The budget of cycle 1 is given in the following table. The A0 path kept its
pins when its cells went to SLVT, and its stages then are given beside A0's.

.. table:: Cycle 1 budget of C0 (ps)

   ====================================  =====  ==========  ===
   Stage                                 A0     A0 in SLVT  C0
   ====================================  =====  ==========  ===
   SRAM clock to ``rd_out``              239.8  239.8       240
   Read multiplexer of the slice, 74 um  82.6   67.9        68
   Return bus, 78 um with one buffer     67.7   57.5        58
   Half select and key compare           380.5  314.2       315
   Setup of the context register         36.5   22.0        22
   Uncertainty                           30.0   30.0        30
   Skew, net of pessimism removal        38.2   38.2        38
   Reserve                               --     --          20
   Total, of 833                         875.3  769.6       791
   ====================================  =====  ==========  ===

Cycle 1 keeps 42 ps beyond its reserve. The budget of cycle 2 is given in the
following table. Its worst path moved to other pins when its cells went to
SLVT and kept +29.9 ps at 833 ps, so the C0 figures split the gain by the Vt
of each cell with the factors above. That estimate, 68 ps in all, agrees with
the 68.4 ps that the run measured between the same ends. The hold buffer
keeps its delay.

.. table:: Cycle 2 budget of C0 (ps)

   ============================================  =====  ===
   Stage                                         A0     C0
   ============================================  =====  ===
   Clock to QN, next index, request wire         162.0  139
   Test against the bus word, arbiter and grant  382.7  346
   Address and role multiplexers                 135.3  130
   SRAM hold buffer                              88.2   88
   SRAM setup                                    50.0   50
   Uncertainty                                   30.0   30
   Skew, net of pessimism removal                23.4   23
   Reserve                                       --     20
   Total, of 833                                 871.6  826
   ============================================  =====  ===

Cycle 2 keeps 7 ps beyond its reserve and is C0's tightest class. Its other
two classes fit as well. With their cells in SLVT the word on the bus keeps
+31.8 ps and the arbiter state +109.3 ps at 833 ps. The arbiter state, the
radix sort, the cycle 1 return address and the top levels fit with LVT
alone.

The port delays stay absolute, so the time left inside the block falls by
104 ps on every ``clk`` port. The port budgets of C0 are given in the
following table, with the time that A0's worst path of each class used inside
the block. The C0 budget is the time left less the reserve.

.. table:: Port budgets of C0 (ps)

   =============================  =============  =========  =========  =======  =========
   Port class                     External       Left, 937  Left, 833  A0 used  C0 budget
   =============================  =============  =========  =========  =======  =========
   Voxel inputs to registers      380            527        423        407.1    403
   ``s_vox_tready``               380            527        423        220.9    403
   ``m_map_tready`` to registers  470            437        333        341.2    313
   Map outputs                    470            437        333        247.7    313
   Ring inputs and outputs        4,500          5,200      5,200      221.9    5,180
   Clock, reset and test          40% of period  532        470        --       450
   =============================  =============  =========  =========  =======  =========

The voxel inputs keep +15.9 ps at 833 ps with A0's delays, less than the
reserve, and ``m_map_tready`` misses by 8.2 ps. Both reach their budgets with
the path's cells in SLVT, at +70.5 and +31.9 ps. The outputs and the ring
need no change. The clock, reset and test ports were not broken into stages.
Their external delay is 40% of the period, and the core reset's bound is the
other 60%, 499.8 ps at 833 ps, where A0's worst reset path would keep
+31.3 ps (``runs/budget_a0.rst``).

12.1.2 Revision D0 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0 runs C0's netlist at C0's period, so its budget is C0's (section 12.1.1)
with the wire stages taken to D0's distances. The distances of the routed C0
and those planned for D0 are given in the following table. The return bus
runs from an SRAM row to the contexts in the band, which is 10.8 um lower in
D0, and the request wire from a context to its bank slice, both in the band.
The role multiplexer's hop is one channel pitch, 2 x 16.72 + 15.0 = 48.4 um
in D0 against 49.4 um in C0. The wire stages are scaled by distance from
C0's budget, which counts the SLVT buffer of the return bus, so the gains
are upper bounds: only part of each stage is wire.

.. table:: Wire stages of the bank step, C0 and D0

   ====================================  =========  =====  =========  =====
   Stage                                 C0 (um)    C0     D0 (um)    D0
                                                    (ps)              (ps)
   ====================================  =========  =====  =========  =====
   Read multiplexer, from the SRAM pin   74         68     74         68
   Return bus, one buffer                78         58     70         52
   Request wire, one inverter            29         --     27         --
   Role multiplexer, one channel pitch   49.4       48     48.4       47
   ====================================  =========  =====  =========  =====

Cycle 1 of D0 thus has 791 - 6 = 785 ps of 833 in its budget, and cycle 2
keeps C0's 826 ps less 1 ps. The gain is small against the risk that D0's
density brings: a placement at 63% starting utilization moves more cells in
legalization and detours more wires than one at 53%. The reserve of 20 ps
therefore stays in every class. Two levers are kept in hand for D0. The
return bus's buffers are placed in the channel mouths, so that the bus
crosses the band's edge once on M5 or M6 and not through the crowded rows.
The SRAMs' clock pins launch 52.6 ps after the capture flop of C0's worst
cycle 1 path (38.7 ps net of pessimism removal), while cycle 2 kept 10.6 ps
more slack than cycle 1 (``runs/layout_c0.rst``, section 7). An earlier SRAM
clock moves time from cycle 2 to cycle 1 and adds hold margin at the SRAM
inputs, and is used only where a path report shows cycle 1 as the limit and
cycle 2 with time to give.

The routed D0's worst paths of the two cycles were broken into stages with
sign-off's SS parasitics (``make path-stages``, ``runs/layout_d0.rst``,
section 5). They are given in the following table beside the budget. The
return bus of cycle 1 crossed 113 um from the SRAM pin to the context, with
one repair buffer, and cost 114.3 ps with the read multiplexer, against 120
ps budgeted for both. The context's select and compare took 347.1 ps in ten
cells, more than the 315 ps of the budget, and its setup 32.8 ps, since the
capture flop stayed RVT. Cycle 2's request took 143.5 ps, the slice with its
repair cells and the role multiplexer 474.4 ps, and the hold buffer with its
wire 78.6 ps.

.. table:: Bank step of the routed D0 at 833 ps (ps)

   =====  ============================================  ======  =====
   Cycle  Stage                                         Budget  D0
   =====  ============================================  ======  =====
   1      SRAM clock to ``rd_out``                      240     239.8
   1      Read multiplexer and return bus, 113 um       120     114.3
   1      Half select and key compare, 10 cells         315     347.1
   1      Setup of the context register                 22      32.8
   1      Skew, net of pessimism removal                38      31.1
   1      Uncertainty                                   30      30.0
   1      Slack                                         68      37.9
   2      Clock to QN, next index, request wire         138     143.5
   2      Test against the bus word, arbiter, grant,    476     474.4
          address and role multiplexers
   2      SRAM hold buffer                              88      78.6
   2      SRAM setup                                    50      50.0
   2      Skew, net of pessimism removal                23      11.5
   2      Uncertainty                                   30      30.0
   2      Slack                                         28      45.0
   =====  ============================================  ======  =====

Cycle 1 kept 17.9 ps of the 20 ps reserve, and cycle 2 more than its budget.
Every other class kept more than cycle 1: the arbiter state +56.2 ps, the top
levels +38.6 ps, the sort +63.7 ps and the ``m_map_tready`` port path +50.1
ps.

12.2 Ports
----------

The external delays, drivers and loads of the ports are the specification's
sign-off limits. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loads 5 fF. The time left inside the block is the period less the
external delay and the uncertainty, as the following table gives. The setup
of the first register, about 40 ps, comes off an input's share, and the clock
to output of the last register, about 90 ps, comes off an output's.

.. table:: Port budgets

   ==============================  =====  ========  ===========  ======================
   Interface                       Mode   External  Uncertainty  Left inside (ps)
   ==============================  =====  ========  ===========  ======================
   Voxel input                     func   380 ps    30 ps        937 - 380 - 30 = 527
   Map output                      func   470 ps    30 ps        937 - 470 - 30 = 437
   Register ring                   func   4.5 ns    300 ps       10,000 - 4,500 - 300
                                                                 = 5,200
   Clock, reset and test           func   375 ps    30 ps        937 - 375 - 30 = 532
   Scan ports, ``clk`` chains      shift  4.5 ns    30 ps        10,000 - 4,500 - 30
                                                                 = 5,470
   Scan ports, ``ring_clk`` chain  shift  4.5 ns    300 ps       5,200
   ==============================  =====  ========  ===========  ======================

The external delay of the clock, reset and test ports in ``func`` is 40% of
the period. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. The scan flop's checks at SI do not depend on its enable, so the
chain links and the scan ports are timed in ``func`` as well as in ``shift``.
The delays are given against the clock at the block's clock pin, so the clock
tree's insertion delay comes off every output path and is added to every
input path.

In the routed A0 the mean ``clk`` latency at SS is 236.3 ps and the skew at
the port registers 8.7 ps (``runs/signoff_a0.rst``). The flow's late
arrivals after routing at SS are 242.3 to 257.1 ps at the ``clk`` input port
registers, 248.5 to 253.9 ps at its output port registers, and 154.2 to
157.2 ps at the ``ring_clk`` port registers (``runs/layout_route_a0.rst``,
run 2). The worst output setup slack at SS is +207.5 ps, on the map output
(``runs/signoff_a0.rst``).

12.3 Scan Chains
----------------

Ten chains serve the block. Chains 0 to 8 hold the ``clk`` flops, about 700
each at the planned flop count, and chain 9 holds the ``ring_clk`` flops.
A chain of 700 flops loads in 7 us at the shift clock of 100 MHz. The chains
are stitched by location after global placement, so that the placed design
can be checked, and stitched again in the order of the clock tree once the
tree is built. That order is taken depth first from the clock port, with the
flops of a leaf before the branches below it, each group starting at the
one nearest the last flop placed in the order. The ``clk`` order is cut into
nine chains of equal length. Every chain keeps its scan ports and the spare
flops of its domain, and never ends on a synchronizer's first stage.

A link from QN to SI has no logic, so its hold slack at FF is the clock to QN
less the hold time, the 8 ps uncertainty and the derate on the part of the
two clock paths that they do not have in common. The 5% derates act on that
part in opposite directions, about 10% of its delay, and the pessimism
removal takes back only the common part. In tree order, where most links
stay within one leaf, the median link keeps 24.9 ps at global route and nine
in ten keep more than 20.7 ps, above the margin of section 12.4, so they
need no buffer. Where the two paths part near the root, about 100 ps of
latency is not common, and the link falls below the margin. The scan links
of A0 are given in the following table by the number of clock cells on the
capture path below the last cell that the two paths have in common
(``runs/hold_buffers_a0.rst``, at global route).

.. table:: Scan links by clock tree distance

   ===================  ==============  ========  ================  ========
   Clock cells apart    Location order  Buffered  Clock tree order  Buffered
   ===================  ==============  ========  ================  ========
   0 (same leaf)        2,375           9         6,361             21
   1 (sibling leaves)   1,179           13        825               7
   2                    420             30        77                1
   3                    470             120       23                0
   4 or more            2,863           2,547     21                1
   ===================  ==============  ========  ================  ========

At 24 contexts the routed A0 holds 7,317 scan flops, the 76 spare flops
included. Chains 0 to 8 hold 785 to 793 flops and chain 9 holds 188
(``runs/signoff_a0.rst``, section 4), so the longest chain loads in 7.93 us.
Every chain shifted through in the project's shift check of the same run,
and again in tree order (``runs/hold_buffers_a0.rst``).

12.4 Hold Margin
----------------

Hold is repaired after the clock tree and after global route, at both
corners, against the constraints of the sign-off modes (8 ps of uncertainty
and 5% derates). A margin of 15 ps is kept on top. It covers what the flow's
estimate does not see, which is the difference between the global route's
parasitic estimate and the extraction of the routed design, detailed routing
and fill included. The flow times both modes at once with ``scan_en``
left free, and the shift paths need no other value, because the
limits give both clocks 8 ps of hold uncertainty in both modes and the check
at SI is the same in both.

The margin is set by the drop from the flow's hold slack at global route to
the sign-off hold slack at FF, endpoint by endpoint. Only the endpoints that
the repair leaves near the margin count (15 to 25 ps at global route). The
largest drops in three routed layouts are given in the following table
(``runs/hold_buffers_a0.rst``). The first has the chains in location order,
the other two in clock tree order, and the third was built from later RTL.

.. table:: Hold slack lost from global route to sign-off (ps)

   ==========================  ========  ========  ========
   Endpoint class              Layout 1  Layout 2  Layout 3
   ==========================  ========  ========  ========
   Scan link, flop to flop     6.8       4.6       3.6
   Flop data input             1.2       2.0       0.6
   SRAM input                  2.7       13.4      6.8
   From an input port          3.9       0         9.5
   ==========================  ========  ========  ========

The largest drop, 13.4 ps at an SRAM data input, sets the margin at 15 ps.
The drop grows with the wire on a path and reaches 36 ps on paths that have
60 ps or more of slack at global route, so such paths stay clear of it. Sign-off found 12.5,
11.5 and 14.1 ps of hold slack at FF in the three layouts, equal in both
modes.

13 Release B1 and the ECO
=========================

B1 makes the two changes of section 8 in metal only, with spare cells and the
hooks that A0 keeps. A0's flops give only QN, so the gates work on the
complements that the hooks offer. The flag's next state is

::

   flag_next = !core_reset & (overflow_event | (!status_clear & flag))
             = AND2(reset_n, OAI21(status_clear, flag_n, overflow_event_n))

and the record logic reads ``!(equal & valid)`` as the OR of the two flags'
QN. The ECO on the routed A0 used the cells in the following table
(``runs/eco_b1.rst``).

.. table:: B1 cells

   ===========================================  ===========================================  =====
   Change                                       Cells                                        Count
   ===========================================  ===========================================  =====
   Valid flag in the hit test                   OR2 of the equal and valid flags' QN         1
   Sticky overflow flag                         Spare flop on a ``clk`` leaf, OAI21, AND2    3
   Route from ``vox_in`` to the flag            Buffers, one for each span of up to 80 um    3
   ``STATUS`` bit 1                             Inverter from the flag's QN, whose output    1
                                                takes the tie's two loads
   One beat a cycle past 2,048 voxels           Inverter from a spare group's tie, for the   1
                                                loads of ``second_drop_q``
   ``STATUS`` bit 0 at a rotation               AND2 of the idle term and ``rotate_q``'s QN  1
   Revision field                               Loads of bits 0 and 4 moved to a high tie    0
   Total, of the 30 allowed                                                                  10
   ===========================================  ===========================================  =====

The patched RTL has no ``second_drop_q``. A0's ``pop`` waits on a beat of two
dropped voxels only while that register is 0, and the register feeds nothing
else, so every load of it but the scan chain takes its value at 1, which is
the patched ``pop``. The search's idle flag reaches the busy snapshot alone
through one load, which takes ``idle & !rotate``.

The plan counted about ten cells. The route of the event is about 190 um, and
from the QN of its register alone it reached a slew of 421 ps against the
library's 320 ps, so it takes three buffers. Placement, the clock tree and
every layer below M1 stay as they are in A0. Sign-off found no cell added,
removed, moved or resized, and the XOR of the 17 layers below M1 between the
A0 and B1 GDS was empty (``runs/eco_b1.rst``).

The RTL changes of B1 are the patches ``eco/b1_rtl.patch`` to ``search_retire``,
``ring_node`` and ``kmb``, and ``eco/b1_port_rtl.patch`` to ``vox_in`` and
``kmb`` (the two port mends). The ECO stage makes the mends with
``flow/eco_port_mends.tcl``, which F1's stage also runs. The tie ``u_overflow_flag_tie`` stays in the patched
RTL, unloaded, as it stays in the layout. The routed A0 keeps what B1 needs:
the project's hook check found the five hooks and the eight revision ties,
and the spare check the 37 groups (``runs/signoff_a0.rst``, section 4).

The frozen design's RTL and scripts stay as they are, so that make rebuilds
A0's routed database. The ECO is a script that edits a copy of that routed
database. The RTL and testbench changes are a patch in ``eco/``, which make
applies to a copy of the sources, and the B1 netlist synthesized from it
serves only as the reference for equivalence. B1 has its own sign-off
configuration, ``signoff/kmb_b1.toml``, with the same limits, a ``[frozen]``
table that holds placement, clock tree, base layers, outline and pins against
A0, and its own targets. Each flow stage records the netlist, constraints and
libraries that it read, with checksums, and a later stage refuses an input
whose record disagrees, so B1 is never timed against A0's database.
``make b1-signoff`` runs the sign-off command on that configuration, the
project's checks on the routed B1, the spare-gate count and the XOR.

The testbench runs that ``eco/b1_port_tb.patch`` adds for the port mends of
section 8 are given in the following table. A read's window runs from 60 ns before its request to its
answer. The design file already holds the twelve runs that sign-off allows
a bench, so the ``directed`` run ends with both, and ``make port-bench``
runs each alone in the simulator.

.. table:: Runs of the port mends

   ===============  ==============================================  ==============================================
   Run              Drives                                          Checks
   ===============  ==============================================  ==============================================
   ``port_rate``    One tile of 2,088 voxels in 1,044 beats of two  ``s_vox_tready`` at 1 in every cycle from the
                    slots, ``s_vox_tvalid`` held at 1, from an      first beat to the ``tlast`` beat, the records
                    idle block                                      against the model, the overflow bit
   ``busy_rotate``  Tiles of 18 voxels, each started 0.75 to 1 clk  Busy 1 in every read whose window lies between
                    cycle later against the snapshots than the one  the tile's first beat and the departure of its
                    before, over one snapshot period, with          record 20 before the last, and busy 0 in every
                    ``STATUS`` read every two ring cycles           read between tiles
   ===============  ==============================================  ==============================================

14 Revision C0
==============

Revision C0 is this block for the 1.2 GHz speed grade, whose memory clock
(LPDDR5X-9600) gives ``clk`` a period of 833 ps. It is a new tapeout on all
layers that takes A0's place in the accelerator unchanged, so it keeps the
ports, A0's die of 200.88 x 133.92 um, the keep-out, and every signal pin of
A0 at its place. Its function is B1's, made in RTL, not with spare cells. Every
other target stands as for A0: the uncertainties, the port delays as
absolute figures, the SLVT limit, the layers, the drop limit, the spare
cells, scan, clock gating, the ring at 100 MHz, 24 contexts and the bank step
of two cycles. The throughput goals stay in cycles, so a tile takes 12.5%
less time. Each SRAM is taken at 3.375 mW for the drop, the specification's
3 mW scaled to 1.2 GHz.

14.1 Sources and Constraints
----------------------------

C0's sources are B1's, as ``make b1-sources`` makes them, with
``c0/rtl.patch`` applied on top. The patch removes the tie
``u_overflow_flag_tie``, which B1 keeps unloaded only because it changes
metal alone, so every cell of C0 serves the function, and sets the revision
ties to ``8'hC0``. C0 holds its eight revision ties for a later metal-only
respin and no other hook. Its bench is B1's with ``c0/tb.patch``, which sets
only the revision that the ``ID`` register must read. A0's ``rtl/`` is
unchanged, and A0's flow with the later scripts rebuilds the DEF of release
1.0 bit for bit.

The constraints ``constraints/func_c0.sdc`` and ``shift_c0.sdc`` set the
period to 833 ps, the bound of the core reset to 60% of it and the bound of
the crossings to one period, and source the common constraints of A0.
``flow/settings_c0.tcl`` holds the settings in which C0 differs from A0: the
die by its step count, the ties held, and the buffers of ``ring_rst_n`` and
``ring_id`` held through repair. C0's floorplan copies every signal pin of
A0's floorplan DEF, layer, shape and place, instead of placing its own. C0
has its own spare cells, scan chains, reordered after the clock tree, power
grid and hold repair, and its own sign-off configuration,
``signoff/kmb_c0.toml``, with a ``[frozen]`` table that holds its outline,
pins and pin order against A0's routed DEF.

14.2 Timing
-----------

C0's budget at 833 ps is derived from A0's measured stages in section
12.1.1. It counts on the Vt mix, with the bank step at two cycles and no
change of the microarchitecture. The timing repair of the layout flow met
every path class of C0 without a change of the RTL. The worst path of each
class in the routed C0 of run 4 is given in ``runs/layout_c0.rst``, section
7. Cycle 1 of the bank step set that run's worst slack, as the budget
foresaw, and cycle 2 kept more than its budget's 7 ps beyond the reserve.
With the revision ties at ``8'hC0`` (run 5) the worst path is the
``m_map_tready`` port path, at +35.2 ps.

14.3 Static Drop
----------------

C0 draws more than A0, from its faster clock, its larger share of LVT and
SLVT cells and its SRAMs at 3.375 mW. Its drop and its share of the 2.5%
limit are derived in the following table, in the way of A0's in the
integration notes, section 8.

.. table:: Static drop of C0, SS

   ====================================  ================  ==========================================
   Item                                  Value             Derivation
   ====================================  ================  ==========================================
   Limit of the whole path, each rail    15.75 mV (2.5%)   2.5% of 0.63 V
   Block's drop                          6.02 mV (0.96%)   Sign-off of C0, M7 pins held at the supply
   Block's current                       147.9 mA          93.2 mW at 0.63 V, workload test
   Block's share                         7.04 mV (1.12%)   Measured drop with 17% above it
   Accelerator grid's share              8.71 mV (1.38%)   Limit less the block's share
   ====================================  ================  ==========================================

The figures rest on the SRAM's typical-only view and are estimates
(``runs/layout_c0.rst``, section 9).

14.4 Figures
------------

The main figures of C0 are given in the following table, from its sign-off
run and project checks with the revision ties at ``8'hC0``
(``runs/layout_c0.rst``, section 9, a layout without the port mends of
section 8), beside A0's from the release run
(``runs/release_1_1.rst``). Figures on paths through the SRAM, power and
drop are estimates.

.. table:: Figures of C0

   ================================  ====================  =====================
   Figure                            C0                    A0, for comparison
   ================================  ====================  =====================
   Setup slack, ``func``, SS         +35.2 ps at 833 ps    +34.8 ps at 937 ps
   Hold slack, FF                    +14.8 ps              +14.1 ps
   Placed cells                      41,043                39,532
   Hold buffers                      388                   316
   SLVT, LVT share of cells          11.96%, 19.16%        7.92%, 16.22%
   Power, workload at SS             93.2 mW               82.2 mW
   Static drop at SS                 0.96% (6.02 mV)       0.85% (5.37 mV)
   Clock skew, port skew             18.5 ps, 6.5 ps       19.6 ps, 6.7 ps
   Tile time, cycles a probe         6,972, 1.008          6,974, 1.007
   ================================  ====================  =====================


15 Revision D0
==============

Revision D0 is C0's function and clock in a die 15% smaller than A0's, for
an accelerator that places the block anew. It is a new tapeout on all
layers. Its outline, rows and regions are derived in section 9.6 and its
bank-step budget in section 12.1.2. Every other target stands as for C0,
and the twelve SRAMs, 24 contexts and the bank step of two cycles stay.

15.1 Sources and Constraints
----------------------------

D0's sources are C0's with ``d0/rtl.patch``, which sets the revision ties
to ``8'hD0``, and its bench is C0's with ``d0/tb.patch``, which sets only
the revision that the ``ID`` register must read. Its constraints,
``constraints/func_d0.sdc`` and ``shift_d0.sdc``, are C0's. Its layout
settings, ``flow/settings_d0.tcl``, give the die by its step count, the
channel width, the gap to the keep-out, the pin spans' margin and a
placement density of 70%, and hold the revision ties and the ring's reset
and strap buffers as C0's do. The floorplan places A0's pins in A0's order
along each edge of D0's outline, and the floorplan check and the sign-off
configuration, ``signoff/kmb_d0.toml``, hold that order against A0. D0 has
its own spare cells, scan chains, reordered after the clock tree, power grid
and hold repair.

15.2 Floorplan and Timing
-------------------------

The first floorplan of section 9.6 closed at 833 ps, so the die of 184.68 x
123.12 um (22,737.8 um2) stands as D0's (``runs/layout_d0.rst``). The placer
kept the band under the plan's 75% (57% to 64% in its four columns after
placement) and no channel above 50%, with no fence or guide. It moved the map
writer and the ring node to the east column, as planned, but kept the top
levels and the sort in the band, where the plan had them in the east column
and the channels. Cycle 1 of the bank step sets D0's worst setup slack,
+37.9 ps at SS, from the SRAM of bank 0, set 0, to a select register of
context 23. The return bus's layers and the SRAMs' clock skew, which section
12.1.2 kept in hand, were not used.

15.3 Static Drop
----------------

D0's grid is A0's, drawn over a smaller core, and its drop and share of the
2.5% limit are derived in the following table, as C0's are in section 14.3.

.. table:: Static drop of D0, SS

   ====================================  ================  ==========================================
   Item                                  Value             Derivation
   ====================================  ================  ==========================================
   Limit of the whole path, each rail    15.75 mV (2.5%)   2.5% of 0.63 V
   Block's drop                          6.53 mV (1.04%)   Sign-off of D0, M7 pins held at the supply
   Block's current                       147.1 mA          92.7 mW at 0.63 V, workload test
   Block's share                         7.64 mV (1.21%)   Measured drop with 17% above it
   Accelerator grid's share              8.11 mV (1.29%)   Limit less the block's share
   ====================================  ================  ==========================================

The figures rest on the SRAM's typical-only view and are estimates
(``runs/layout_d0.rst``, section 5).

15.4 Figures
------------

The main figures of D0 are given in the following table, from its sign-off
run and project checks (``runs/layout_d0.rst``, run 2), beside C0's
(``runs/layout_c0.rst``, run 5), both layouts without the port mends of
section 8. Figures on paths through the SRAM, power and
drop are estimates.

.. table:: Figures of D0

   ================================  ======================  ======================
   Figure                            D0                      C0, for comparison
   ================================  ======================  ======================
   Die area                          22,737.8 um2            26,901.8 um2
   Starting utilization              63.19%                  53.28%
   Setup slack, ``func``, SS         +37.9 ps at 833 ps      +35.2 ps at 833 ps
   Hold slack, FF                    +7.9 ps                 +14.8 ps
   Placed cells                      40,243                  41,043
   Hold buffers                      463                     388
   SLVT, LVT share of cells          13.91%, 18.11%          11.96%, 19.16%
   Spare cells, farthest cell        1.95%, 22.28 um         2.53%, 21.70 um
   Power, workload at SS             92.7 mW                 93.2 mW
   Static drop at SS                 1.04% (6.53 mV)         0.96% (6.02 mV)
   Clock skew, port skew             16.9 ps, 6.7 ps         18.5 ps, 6.5 ps
   Tile time, cycles a probe         6,972, 1.008            6,972, 1.008
   ================================  ======================  ======================

D0's hold slack at FF is on the scan input of chain 6, whose first flop
stands in the band, 88 um of Manhattan distance from its pin. It is the
smallest of revisions A0 to F0 and is listed as a weakness.

16 Revision E0
==============

Revision E0 is D0's function, die, pins and clock with its power brought
down to at most 74.1 mW, 80% of D0's 92.7 mW, on the workload test at SS
and 833 ps. It is a new tapeout on all layers. Every other target stands as
for D0.

16.1 Power of D0
----------------

D0's sign-off gives 92.7 mW on the workload test at SS (release 1.2). The
following table divides it by class, from the power report of that run
(``runs/power_d0.rst``).

.. table:: Power of D0 by class, workload test at SS

   ====================================  =========  ====================================
   Class                                 Power      Source
   ====================================  =========  ====================================
   SRAMs, fixed                          40.5 mW    3.375 mW a SRAM, added by the limits
   SRAMs, clock pins                     38.7 mW    1.345 pJ an edge, 2.4 G edges/s, x12
   SRAMs, other pins and leakage         1.9 mW     Instance report
   Standard cells                        11.6 mW    7.1 internal, 4.1 switching, 0.5 leakage
   Total                                 92.7 mW
   ====================================  =========  ====================================

The SRAM's view charges 1.345 pJ on each edge of its clock pin whatever
``ce_in`` is, so the twelve clock pins draw 38.7 mW in every cycle. In the
workload test each SRAM has ``ce_in`` high in 23% to 29% of cycles. The
searched set is read in about 70% of cycles, which agrees with the bank
occupancy model (0.59 to 0.78 reads a cycle at 24 contexts), and the two
sort sets together in under 10%.

16.2 Power Plan
---------------

The fixed 40.5 mW cannot be changed, so the 18.6 mW that E0 must save comes
from the clock pins and the standard cells. The measures are listed in the
following table with their savings estimated on the sign-off SRAM view.

.. table:: Power measures of E0

   ==========================  ===============  ====================================================
   Measure                     Saving           Cost
   ==========================  ===============  ====================================================
   Sort sets' clock gates      about 25 mW      Eight clock gates with their enables, taken from
                                                the sort's write and read strobes
   Searched set's clock gates  0 to 1.4 mW      Four clock gates, each with a 24-input OR of the
                                                context requests to its bank
   Sort and load registers     under 0.5 mW     Held in reserve
   SLVT swapped to LVT         under 0.2 mW     Held in reserve, leakage at SS is 0.5 mW in all
   ==========================  ===============  ====================================================

The saving is estimated as follows. A set's clock runs in a cycle where the
set may be read or written. For the two sort sets this is exactly the cycles
with ``ce_in`` high, about 0.3 SRAM cycles a cycle over the eight of them
(128 load writes, four passes of 128 reads and 128 writes, and 896 writes of
padding, about 2,048 accesses in a 6,972-cycle tile). For the searched set it
is every cycle with a claim of the bank or a request to it. A context holds
its request from its load to its last word, through its grant cycle, the
compare cycle after it and every cycle that it waits, so with about ten
contexts waiting in an average cycle the searched set's gates are open in
89% to 100% of cycles. The twelve clock pins then draw between
(4 x 0.89 + 0.3) x 3.23 mW = 12.5 mW and (4 + 0.3) x 3.23 mW = 13.9 mW in
place of 38.7 mW, which puts E0 between 66.5 and 67.9 mW. About 95% of the
saving comes from the sort sets. The twelve gates' own clock pins add about
44 uW, and the enable logic is about 70 cells.

The saving rests entirely on the SRAM's sign-off view, which charges
1.345 pJ on each clock edge whatever ``ce_in`` is. With a memory whose clock
energy followed ``ce_in``, D0 itself would draw about 64.1 mW
(92.7 - 38.7 + 10.1 mW, ``runs/power_d0.rst``), and the gates would save
almost nothing, since the edges that they stop are the ones in which such a
memory is already idle.

16.3 SRAM Clock Gates
---------------------

Each SRAM is clocked through a ``clock_gate`` of its own in ``kmb``. The
gate follows the wrapper's rule of section 6.1, so that it passes every
edge while ``scan_en`` or ``rst`` is asserted, and ``ce_in`` is driven as
in D0. The enables are computed in ``bank_slice``, one for each SRAM, as
given in the following table.

.. table:: SRAM clock enables

   ======================  ====================================================================
   Set                     Enable
   ======================  ====================================================================
   Searched set            A claim of ``probe_gen`` for the bank, or any context's request
   Sort sets               The sort's write or read to the set
   ======================  ====================================================================

The searched set's enable is taken ahead of arbitration, because the grant
is the last step of cycle 2 of the bank step (section 12.1) and has no time
to reach a gate that sits ahead of the SRAM in the tree. A request whose word
is on the return bus is not granted, so the gate may run in a cycle without
a read. Every cycle with ``ce_in`` high has its gate open. The read word is
taken in the cycle after its read, from the output that the last open edge
set, so no unit takes the output after an edge that the gate stopped.

The gate takes the place of one tree level above the nearest ungated leaf,
with D0's SRAM clock buffer behind it, so that the SRAM is clocked close to
the registers around it as in D0. The difference between the gate's delay
and the tree buffer's at SS moves the SRAM's clock, and with it the launch of
cycle 1 of the bank step, which held D0's worst slack (+37.9 ps). The layout
record gives the SRAMs' clock arrival beside the registers' and the slack of
cycle 1. Should the shift take the slack, the gate is fed one more level up.

The enable is due at the gate one tree level earlier than at a register.
The searched set's enable path runs from a context's request register over
the request wire to the slice (about 120 ps, section 12.1), through the
bank select, the 24-input OR, the claim term, the set select and the
wrapper's reset OR, about 420 ps in all against the 730 ps left. The sort's
enables run from the sort's strobes in the band to the four slices through
the set select and the wrapper. Both are held by the gate's clock-gating
check at SS in sign-off.

In shift the gates pass every edge, as D0's SRAM clocks did. In capture
``scan_en`` is low and each gate follows its enable. The SRAM is a black box
to test, so a fault or a mutant of an enable changes only when an idle SRAM
is clocked and no test at the ports can show it. The sign-off command sets
aside a mutant that only changes a RAM's pins while it is idle. The enables
are proved instead against their definition (section 16.5).

16.4 Scan Chain Order
---------------------

D0's worst hold path at FF was the scan input of chain 6 to its first flop,
88 um from the pin, met by wire and buffer delay with 7.9 ps in hand. In E0
the chains are cut after the clock tree. The flops nearest the scan pins,
two for each chain, become the chains' first and last flops, in order of
their angle seen from the pins. The other leaves are taken in order of their
angle and cut into chains of equal length, and each chain runs out through
one half of its wedge, leaf by leaf, and back through the other. The flops
of a leaf stay together, as in the tree order of section 12.3. The pins
stand together on the south edge beside the keep-out, where few flops are
placed, so the nearest 18 flops lie up to about 45 um from them. The ring
chain's flops stand in the ring node, about 100 um from the pins.

16.5 Proofs
-----------

The bank arbiter proof of section 5.3 is run on E0's sources unchanged
(``make proof-bank-arb-e0``). A proof on ``bank_slice``
(``make proof-sram-gate``) shows that each SRAM's enable is high in every
cycle in which its ``ce_in`` is high, and low in every cycle in which its set
has no claim, request or sort access. It must fail on an enable with the
claim left out (``make proof-sram-gate-fails``). The wiring of each enable
to its gate in ``kmb`` is checked on the RTL elaborated flat
(``make sram-clock-wiring-e0``): each SRAM's clock pin is driven by one gate
of its own on ``clk`` and ``scan_en``, enabled by the OR of its bank slice's
enable for its set and the core reset, and its ``ce_in`` is its bank's chip
enable for it. The check must fail on a copy with the enables of bank 0's
sets 0 and 1 swapped at the gates (``make sram-clock-wiring-e0-fails``).
The bench must fail on the same copy too: ``make sram-gate-swap-fails``
passes only when it does, which all twelve runs did (``runs/layout_e0.rst``,
section 5).

16.6 Figures
------------

E0 met its power goal with the plan of section 16.2 in its first layout.
Its main figures are given in the following table, from its sign-off run and
project checks (``runs/layout_e0.rst``), beside D0's
(``runs/layout_d0.rst``, run 2), both layouts without the port mends of
section 8. Figures on paths through the SRAM, power and
drop are estimates, and the power saving rests on the SRAM view's clock-pin
energy (section 16.2).

.. table:: Figures of E0

   ================================  ======================  ======================
   Figure                            E0                      D0, for comparison
   ================================  ======================  ======================
   Power, workload at SS             65.96 mW (goal 74.1)    92.70 mW
   SRAMs' view power                 14.11 mW                40.60 mW
   Standard cells' power             11.34 mW                11.60 mW
   Setup slack, ``func``, SS         +25.9 ps at 833 ps      +37.9 ps at 833 ps
   Bank step, cycle 1 and cycle 2    +39.7 ps, +35.1 ps      +37.9 ps, +45.0 ps
   SRAM gate enables, SS             +74.5 ps                n/a
   Hold slack, FF                    +13.5 ps                +7.9 ps
   Hold from the scan inputs, FF     +23.8 ps                +8.4 ps
   Placed cells                      40,903                  40,243
   Hold buffers                      1,023                   463
   SLVT, LVT share of cells          8.15%, 18.90%           13.91%, 18.11%
   Spare cells, farthest cell        1.92%, 22.27 um         1.95%, 22.28 um
   Static drop at SS                 0.70% (4.41 mV)         1.04% (6.53 mV)
   Clock skew, port skew             32.7 ps, 17.9 ps        16.9 ps, 6.7 ps
   Tile time, cycles a probe         6,972, 1.008            6,972, 1.008
   ================================  ======================  ======================

E0 draws 71.1% of D0's power. The SRAMs' gated clocks run in 31.7% of cycles
on the mean, against 26.2% of cycles with ``ce_in`` high. The two levers held
in reserve were not needed. E0's tree, with twelve more gates, has about
twice D0's skew over all registers, and the flow's hold repair added more
than twice D0's hold buffers, which draw 0.02 mW. Counted ahead of the
repair, E0 had 685 endpoints below the hold margin against D0's 336, and 406
of them were scan links between flops whose clock paths part three or more
levels up, which the chain order of section 16.4 brings about. The SRAM
gates added about 21 (``runs/layout_e0.rst``, section 8).

17 Revision F0
==============

Revision F0 is E0's function, ports, clock and die with parity on every
stored entry, for the automotive variant of the block. Each bank position's
64-bit word is held in two ``fakeram7_256x34`` SRAMs, one for each entry of
the word, so the block has 24 SRAMs of 8.93 x 42 um in place of twelve of
16.72 x 42 um. F0 is a new tapeout on all layers in D0's die, with D0's pins
and pin order. Every target stands as for E0, the power goal included:
at most 74.1 mW on the workload test at SS and 833 ps.

The SRAM's figure for the static drop is 1.8 mW. It is the 3 mW of a 256x64
SRAM at 1.067 GHz scaled to 1.2 GHz (3.375 mW) and by the word width, 34 of
64 bits (1.793 mW), and rounded up. The 24 SRAMs then count 43.2 mW in the
drop analysis and in the power figure, against E0's 40.5 mW.

17.1 Stored Entries and Parity
------------------------------

An entry keeps the format of section 3. Two parity bits are stored above it,
so that a stored word of an SRAM is 34 bits, as given in the following
table.

.. table:: Stored word of F0

   =======  ================  ====================================================
   Bits     Field             Content
   =======  ================  ====================================================
   19:0     Key               As section 3
   30:20    Row               As section 3
   31       Valid             As section 3
   32       Key parity        XNOR of bits 19:0
   33       Row parity        XNOR of bits 31:20
   =======  ================  ====================================================

Each parity bit makes the count of ones in its group odd. The key bit covers
the 20 key bits and the row bit the row and the valid flag, so every stored
bit is covered by exactly one parity bit. One bit a field keeps each check
to a tree of 21 or 13 inputs, which fits beside the SRAM in the read cycle,
and a field is judged whole. Odd parity makes a word that is read as all
zeros, as from an SRAM output that is not driven, fail both groups. An odd
number of flipped bits within one group is detected, and an even number is
not.

The low SRAM of a bank position and set holds entry 2w of word w (the word's
bits 31:0) and the high SRAM entry 2w+1 (bits 63:32). The two SRAMs stand
behind one wrapper, ``sram_pair``, with a clock, chip enable and read data
for each half and a shared address, write enable and write word.

Every write to the SRAMs passes the bank slice's write port, from the load,
the four sort passes, their mend writes and the padding, and always writes
a whole word. The slice forms both halves' parity bits from the write word,
so every writer stores parity and no writer changes.

17.2 Halves, Clock Gates and Read Sharing
-----------------------------------------

Each of the 24 SRAMs is clocked through a ``clock_gate`` of its own, which
follows the wrapper's rule of section 6.1 as E0's gates do. A gate is
enabled only for the half that is read or written. The readers use the
halves given in the following table.

.. table:: Halves read by each reader

   ============================  ================  ===============================================
   Reader                        Halves            Condition
   ============================  ================  ===============================================
   Search steps 6 to 1           High              An odd entry (``index_q`` bit 0 set)
   Search step 0                 Low               An even entry
   Probe generator's claim       Both              Both entries of a word are centres
   Sort pass read                Low, and high     High only while entry 2w+1 is below the count
   Sort mend read                High              The mend keeps the word's high entry
   ============================  ================  ===============================================

The enables and chip enables of one bank slice are given in the following
table. A context gives its bank the half that it waits for with its request.

.. table:: SRAM clock enables and chip enables of F0

   ==============  ====================================================  ====================================================
   Set             Gate enable of half h                                 ``ce_in`` of half h
   ==============  ====================================================  ====================================================
   Searched set    A claim of ``probe_gen`` for the bank, or an          The claim, or the grant of a request for half h
                   eligible request for half h
   Sort sets       A sort write to the set, or a sort read of the set    The same
                   that uses half h
   ==============  ====================================================  ====================================================

An eligible request is one that the arbiter may grant: it is valid and its
word is not on the return bus (section 5.3). The gate enable of the searched
set is taken from the eligible requests and not from the grant, because the
grant is the last step of cycle 2 of the bank step. Since the arbiter grants
in every cycle in which a request is eligible, a bank's gates run in the
cycles in which it is read, and a second gate runs only where requests for
both halves are eligible and one of them waits. E0 took every valid request,
which also ran its gates in the cycles in which a request waits for the word
on the bus. The enable adds the address compare of the eligible test to
E0's enable path. Should its clock-gating check miss at SS, the gate is
clocked at the leaf level with the SRAM on its output. E0's enable, taken
per half, would meet timing but not the power goal (section 17.4).

The return bus carries, beside the word and its address, the halves that
the read gave. A context takes the bus only when the word is its own and the
half that it waits for is on the bus. The context's select register already
holds the bank and the half, so the test adds one gate on registers to the
arrival. The arbiter stays as E0's and grants no request whose word is on
the bus, whatever the halves, so the bank arbiter proof holds unchanged. A
context whose word is on the bus with the other half is granted in a later
cycle, behind the requests that the round robin puts ahead of it. This
happens where a step-0 probe and a step-1 probe of one centre wait for the
same word, the case of DR-3 of the design review. A model of the bus rules
on E0's bench gave a longest wait for one step of 21 cycles against E0's 12.
The arbiter proof's bound (b) counts no wait in a cycle in which the word is
on the bus, so such a wait is not bounded by the proof. No bound follows
from the round robin alone either: in a cycle in which its word is on the
bus with the other half, the waiting context is not eligible, a context
above it may be granted, and the round robin then starts above that one, so
the waiting context's turn can pass. Each pass needs another context's
grant of the same word for the other half in the cycle before, so the wait
is bounded by the requests of the tile, not by 2 x ``NUM_CONTEXTS``. It is
held by the bench's watchdog and throughput figures. An arbiter that takes the half
into its eligibility would shorten the wait, but it would grant a request
whose word is on the bus, which the locked proof forbids.

17.3 Parity Check and Flag
--------------------------

Each SRAM's output is checked in the cycle after a read of it. A register
for each SRAM holds its read strobe (``ce_in`` with its gate enabled and
``we_in`` low), and the check of that SRAM's 34 bits counts only with the
strobe set. An SRAM that was not read, or was written and so returns the
old word, is never checked. Every read's data is used, by the granted
context and those that share the bus, by the probe generator, or by the
sort with the halves that it asked for, with one exception. When N is odd
the probe generator's last claim reads the high entry of word (N-1)/2,
which is padding and is not a centre. Its check can set the flag for an
error in a stored pad entry that affects no record. The strobe and error
registers and the flag are cleared by the core reset, so a reset of two
edges after power-up leaves no check of a word read at random during it.

The six checks of a bank slice are ORed into a register, the slice's parity
error, and ``kmb`` ORs the four slices' errors into the parity event of
``ring_node``. The sticky flag, its snapshot and its clear follow the
overflow flag of release B1 (section 8), with the event before the clear,
and the ring reads it as ``STATUS`` bit 2 (interface, section 6.4). With the
read at clock edge t, the slice's error register takes the check at edge
t+1 and the flag is set at edge t+2.

Every word that the design reads has been written since reset. The searched
set is written whole by the last pass, its mend writes and the padding. A
pass reads only words that the load or the previous pass wrote, and a mend
read a word whose high entry the same pass wrote. A tile without errors
therefore never sets the flag, also from random SRAM contents after power
up, and the locked bench, which reads ``STATUS`` exactly, fails on a false
flag.

The check is a branch from the SRAM's output pins that ends in the slice's
error register, so it adds one gate input to each output bit and nothing to
the cycle-1 read path (section 12.1). The SRAM's view has E0's timing
(218 ps clock to output, 50 ps setup and hold). The check's path is given in
the following table at SS, with C0's library figures of section 12.1.1.

.. table:: Parity check path, SS

   ========================================  ========
   Stage                                     Delay
   ========================================  ========
   SRAM clock to output                      218 ps
   Tree of 21 inputs, five XOR levels        130 ps
   Compare with the stored bit, strobe       40 ps
   OR of six checks                          40 ps
   Wire inside the slice's channel           30 ps
   Setup and uncertainty                     60 ps
   Total, of 833                             518 ps
   ========================================  ========

The write parity is formed from the sort's write register, through a tree
of 21 inputs, ahead of the SRAM's ``wd_in`` setup of 50 ps, and has
about 450 ps to spare.

17.4 Power Plan
---------------

E0 drew 65.96 mW (``runs/layout_e0.rst``). The following table estimates
F0 by class from E0's measured figures. The searched set's reads come from
E0's workload run, 0.71 reads a bank a cycle, about 0.25 of them step-0
reads of the low half, and the sort sets' accesses from the tile schedule
of section 16.2. A running SRAM clock pin draws 2 x 1.345 pJ a cycle,
3.23 mW at 1.2 GHz, in both SRAMs' views.

.. table:: Power of F0 estimated by class against E0's measured figures

   ==============================  ==========  ===============  =================================================
   Class                           E0          F0 estimate      Basis
   ==============================  ==========  ===============  =================================================
   SRAMs, fixed                    40.5 mW     43.2 mW          24 x 1.8 mW against 12 x 3.375 mW
   SRAM clock pins, searched set   11.3 mW     9.3 to 12.9 mW   0.72 to 1.0 gate cycles a bank a cycle,
                                                                against E0's 0.875
   SRAM clock pins, sort sets      1.0 mW      1.8 mW           Both halves on writes and most reads
   SRAMs, leakage                  1.5 mW      3.1 mW           128.9 uW a SRAM in both views
   SRAMs, other pins               0.3 mW      0.3 mW           The same bits read and written
   Standard cells                  11.3 mW     11.9 mW          About 1,100 parity cells and 12 more gates
   Total                           65.96 mW    69.6 to 73.2 mW  Goal at most 74.1 mW
   ==============================  ==========  ===============  =================================================

A model of the bus rules on E0's bench ran the searched set's gates in 0.883
cycles a bank a cycle (0.654 high and 0.230 low), 11.4 mW, which puts F0 at
about 71.7 mW and leaves 2.4 mW of the goal. With E0's enables, taken from
every valid request, the halves' gates would run in 0.840 and 0.348 of
cycles, 15.3 mW for the searched set and about 75.6 mW in all, over the
goal, and an enable without the address compare (valid and not granted in
the cycle before) about 74.5 mW. No fallback for the enable therefore meets
the goal, and its timing is closed in the layout. The
levers held in reserve in E0 (section 16.2) remain, under 0.7 mW together.
As in E0, the figures rest on the SRAM view's clock-pin energy, which is
charged on every edge whatever ``ce_in`` is, and are estimates.

17.5 Tests and Proofs
---------------------

The locked bench runs on F0 with the revision field ``8'hF0`` as its only
change (``f0/tb.patch``), in the sign-off runs on RTL and netlists, and
fails on a false parity flag. A second bench of the project's own,
``parity_fault_tb``, drives traffic through the ports and flips one stored
bit at a time through the SRAM's simulation model, which sign-off uses for
every run of F0. Its cases flip a bit of the key, of the row and valid flag
and a parity bit, in the low and in the high SRAM, in a searched set, where
a search step and the probe generator read it, and in a sort set, where a
sort pass reads it, each in mid-traffic. It checks that the flag is set and
taken into the snapshot, that the clear command and a core reset clear it,
and that tiles without a flipped bit leave it at 0. Sign-off counts it for
coverage and mutants.

The bank arbiter proof of section 5.3 runs on F0's bank slice with its
properties and assumptions as they stand (``make proof-bank-arb-f0``). Its
run-time script reads F0's sources and an empty model of the 256x34 SRAM in
place of the 256x64 one. The SRAM enable proof covers the 24 enables
(``make proof-sram-gate-f0``): each gate runs in every cycle in which its
SRAM's ``ce_in`` is high, stops in every cycle without a claim, an eligible
request of its half or a sort access of its half (the enables of section
17.2), and ``ce_in`` is high for every such access. It must fail on an
enable of the wrong half (``make proof-sram-gate-f0-fails``). A proof on
``ring_node`` (``make proof-parity-flag``) shows the flag's next state in the
order of interface section 6.4 and its snapshot, and must fail on a flag
whose clear comes before its set (``make proof-parity-flag-fails``). The
wiring of each of the 24 enables to its gate in ``kmb`` is checked on the
RTL elaborated flat as for E0, by set and half (``make sram-clock-wiring-f0``),
and the check and the bench must each fail on a copy with two enables
swapped (``make sram-clock-wiring-f0-fails``, ``make sram-gate-swap-f0-fails``).

17.6 Floorplan
--------------

17.6.1 SRAM Rows
~~~~~~~~~~~~~~~~

Revision F0 holds each bank position's 64-bit word in two ``fakeram7_256x34``
SRAMs, the low half (entry 2w) and the high half (entry 2w+1), so the block
has 24 SRAMs of 8.93 x 42.0 um (9,001.4 um2) in place of D0's twelve of
16.72 x 42.0 um (8,426.9 um2). The die, keep-out and pins are D0's
(184.68 x 123.12 um, core 182.52 x 120.96 um). Each SRAM has 79 signal pins
on M4 along one edge, 0.528 um apart: ``rd_out`` over the lowest 17.5 um,
``wd_in`` over the next 17.5 um, and ``addr_in``, ``we_in``, ``ce_in`` and
``clk`` in the top 5.4 um.

The two halves of one bank position and set are read and written together,
so they form a pair. The west SRAM of a pair has its pins on its east edge
and the east SRAM on its west edge, and both face one pin channel between
them. The backs of neighbouring pairs abut. Two rows of twelve SRAMs hold
the twelve pairs, one pair a channel, with banks 0 and 1 in the north row and
banks 2 and 3 in the south row as in D0. Each bank's three pairs stand side
by side, and the sets are mirrored about the middle of the row, so that set 2
of both banks stands next to the other bank. The channels of each row are
given in the following table, west to east, with the centre of each channel.

.. table:: Pairs by channel

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Row      Channel 1   Channel 2   Channel 3   Channel 4   Channel 5   Channel 6
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   North    Bank 0,     Bank 0,     Bank 0,     Bank 1,     Bank 1,     Bank 1,
            set 0,      set 1,      set 2,      set 2,      set 1,      set 0,
            16.3 um     46.7 um     77.1 um     107.5 um    137.9 um    168.3 um
   South    Bank 2,     Bank 2,     Bank 2,     Bank 3,     Bank 3,     Bank 3,
            set 0,      set 1,      set 2,      set 2,      set 1,      set 0,
            13.2 um     37.4 um     61.7 um     85.9 um     110.2 um    134.4 um
   =======  ==========  ==========  ==========  ==========  ==========  ==========

The north row stands in MY and R0, so its read data pins lie along the lower
17.5 um of the macros, next to the band. The south row is turned upside down,
R180 and MX, so that its read data pins also lie next to the band, in the
upper 17.5 um of the macros. The read data leave both rows within 17.5 um of
the band edge, where the slices' read multiplexers and the return bus stand.
The address, enables and clock pins then lie at the far end of each channel,
36 to 42 um from the band, as they did in D0's north row, which held D0's
worst cycle 2 path. An upside-down row keeps its pins on the M4 tracks with
its origin at 1.080 um, 0.024 um lower than D0's south row.

17.6.2 Channel Widths
~~~~~~~~~~~~~~~~~~~~~

A row of twelve SRAMs has 12 x 8.93 = 107.16 um of macros and six channels.
The north row may run the width of the core, 182.52 um, which leaves
75.36 um for its channels. The south row must end by 146.54 um, as D0's
does, so that the clock, reset and test pins at 148.54 to 153.66 um keep
their 7.1 um strip beside the keep-out, which leaves 38.30 um for its
channels. The east macro of each pair is moved up to the site grid, which
costs up to 0.054 um a pair. The widths are given in the following table.

.. table:: Channel widths

   ===================================  ===========  ===========  ==========
   Item                                 North row    South row    D0
   ===================================  ===========  ===========  ==========
   Channel between the macros           12.54 um     6.38 um      15.00 um
   Rows inside the halos                10.54 um     4.38 um      13.05 um
   Pair pitch                           30.40 um     24.24 um     --
   Row end                              183.46 um    146.52 um    146.54 um
   Channel rows of the row              2,641 um2    1,088 um2    1,644 um2
   ===================================  ===========  ===========  ==========

The channels average 9.46 um against D0's 15.0 um. Every row, however
narrow, has a tap at each end (section 9.6), so the 4.38 um
rows of the south channels need no width for taps. The band between the rows
runs from 44.08 to 79.02 um, 34.94 um high, as D0's 34.91 um.

17.6.3 Pin Channels
~~~~~~~~~~~~~~~~~~~

A channel carries the signals of its pair across its mouth, the edge that
faces the band, on the vertical layers M3, M5 and M7. A pair has 2 x 79 =
158 pins. The address is shared and the gates of the two clocks stand in the
channel, so about 150 nets cross the mouth: 68 of read data, 68 of write
data, 8 of address, the write enable, two chip enables, two gate enables and
the clock feed. The tracks of a mouth, after the power straps (about 7% of
M5 and 13% of M7) and the global router's adjustments of the flow (M3 0.30,
M5 0.20, M7 0.15), are given in the following table beside the demand.

.. table:: Channel mouth tracks and demand

   ==============================  ==========  ==========  ==========
   Item                            North       South       D0
   ==============================  ==========  ==========  ==========
   Mouth width                     12.54 um    6.38 um     15.00 um
   M3 tracks, 0.036 um             244         124         292
   M5 tracks, 0.048 um             194         99          233
   M7 tracks, 0.064 um             145         74          174
   Tracks in all                   583         297         699
   Nets across the mouth           about 150   about 150   about 270
   Share of the tracks             26%         51%         39%
   ==============================  ==========  ==========  ==========

The south mouths are the tightest at about half their tracks, and the wires
may also leave a channel over the SRAMs on M5 to M7. The SRAMs take 50 ps of
hold at every input, and a pair has 88 inputs (data, address, write and chip
enables). Room for five hold buffers an input, 440 ``HB1xp67`` cells of
0.058 um2, is 25.7 um2, 14% of a south channel's rows.

17.6.4 Centre Band and Regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Contexts and bank slices stay in the band as in D0, each slice in the middle
of its three channels' mouths, and the placer gets no fences. Its target
density is 62%, A0's, since at D0's 70% the global route left 15 gcell edges
over their adjusted capacity at the mouths of the middle north channels
(``runs/layout_f0.rst``). The north row now covers D0's east column above the band,
so the top levels and the map writer go to the band's east end beside the
map output pins, and the ring node goes to the north channels under the
ring pins. The regions are given in the following table, as
``flow/region_report.py`` divides the free area (the core less the SRAMs and
the keep-out): the band runs between the macros of the two rows and a channel
between the macros of its pair.

.. table:: Regions of F0

   ==============================================  ==========  ==========
   Region                                          F0 (um2)    D0 (um2)
   ==============================================  ==========  ==========
   Centre band, full width                         6,742       6,736
   North channels, six (D0 three)                  3,163       1,896
   South channels, six (D0 three)                  1,609       1,896
   East end of the north row                       6           1,558
   East end of the south row and above the         720         728
   keep-out
   Free area                                       12,240      12,814
   ==============================================  ==========  ==========

The floorplan is judged at placement by the density of each region
(``flow/region_report.py``) against 75% in the band and 70% in a channel, and
at global route by the overflow, the congestion map and the bank step's
paths against their stages (``flow/path_stages.tcl``). Detailed routing
starts only when global route has no overflow and both cycles of the bank
step are near 833 ps in setup and hold.

Run 4 did not keep the slices in the band (``runs/layout_f0.rst``, section
7). At global route 1,486 of the slices' 2,635 cells stood in north channel
4, whose centre lies over the contexts' centroid, because every context
sends its requests to all four arbiters. 493 nets crossed that channel's
mouth against the 150 planned above and 575 free tracks, and three of the
four edges over capacity were there, two in the gcell column of an M5 strap
pair. A full-layer revision would give each bank's slice a region in the
band, or block the middle channels but for rows for the pairs' gates, hold
buffers and spares, and would time cycle 2 of the bank step again with the
arbiters farther from the contexts. F0 itself was not laid out again.

17.6.5 SRAM Clocks and Scan Chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 24 SRAMs has a clock gate of its own, enabled only for the half
that is read or written. E0 hung each gate on the tree net one level above
the leaf nearest its SRAM, beside the SRAM's clock pin. Up to six gates then
shared one net, whose added pins and wire made that net and the registers
below it late, and the SRAMs were clocked 31 ps after the registers' mean on
F0's first placement. The flow's hold repair then buffered the SRAM inputs,
whose hold time is 50 ps. In F0 each gate stands beside its SRAM's clock pin
and takes its clock from a BUFx8 of its own, placed beside the tree buffer
three levels above the nearest leaf. A tree net gains only that buffer's
input pin, the SRAMs are clocked within the registers' spread, and the
registers on the port paths stay within 6 ps of each other.

E0's scan chains ran out from the scan pins and back through wedges of the
die, so that many links joined leaves far apart in the tree, where the two
clock paths part near the root and the link needs a hold buffer. F0's chains
start and end at the flops nearest their scan pins, as E0's do, and run in
the clock tree's order between them, as D0's do, so that every link but a
chain's first and last stays within a leaf or between sibling leaves. The
hold buffers of the three signed-off layouts at global route, after which
the flow adds none, are given in the following table by the kind of endpoint
that each string of buffers ends at (``runs/layout_f0.rst``).

.. table:: Hold buffers at global route by endpoint

   ===========================  ======  ======  ======
   Endpoint                     D0      E0      F0
   ===========================  ======  ======  ======
   Scan input of a flop         169     562     155
   Data input of a flop         38      65      48
   SRAM pin                     158     166     59
   Logic gate input             88      196     127
   Output port                  0       0       2
   Several kinds                9       30      9
   All                          462     1,019   400
   ===========================  ======  ======  ======

17.7 Figures
------------

F0 met every target in its first routed layout that passed sign-off. Its
main figures are given in the following table, from its sign-off run and
project checks (``runs/layout_f0.rst``, run 4, and ``runs/power_f0_units.rst``),
beside E0's (``runs/layout_e0.rst``), both layouts without the port mends of
section 8. Run 4's database is the base of F1. Figures on paths through the SRAM,
power and drop are estimates, and the power rests on the SRAM view's
clock-pin energy (section 17.4).

.. table:: Figures of F0

   ================================  ======================  ======================
   Figure                            F0                      E0, for comparison
   ================================  ======================  ======================
   Power, workload at SS             71.02 mW (goal 74.1)    65.96 mW
   SRAMs, fixed                      43.2 mW                 40.5 mW
   SRAMs' view power                 16.55 mW                14.11 mW
   Standard cells' power             11.27 mW                11.34 mW
   Setup slack, ``func``, SS         +30.4 ps at 833 ps      +25.9 ps at 833 ps
   Bank step, cycle 1 and cycle 2    +30.4 ps, +41.7 ps      +39.7 ps, +35.1 ps
   SRAM gate enables, SS             +57.8 ps                +74.5 ps
   Hold slack, FF                    +12.5 ps                +13.5 ps
   Placed cells                      42,206                  40,903
   Hold buffers                      400                     1,023
   SLVT share of cells               10.22%                  8.15%
   Spare cells, farthest cell        2.06%, 22.03 um         1.92%, 22.27 um
   Static drop at SS                 0.67%                   0.70% (4.41 mV)
   Clock skew, port skew             18.7 ps, 5.7 ps         32.7 ps, 17.9 ps
   Tile time, cycles a probe         7,062, 1.018            6,972, 1.008
   ================================  ======================  ======================

F0 draws 71.02 mW, inside the estimate of section 17.4 (69.6 to 73.2 mW).
Its high halves' gates ran in 24.3% of cycles and its low halves' in 10.1%
(``runs/layout_f0.rst``). The address compare in the enable left the gates
57.8 ps at SS. The chain order of section 17.6.5 brought the hold buffers
below D0's 463.

18 Release F1
=============

Release F1 is F0 with one change in metal only: the ``tlast`` beat of a
packet carries a tile error mark, so that the gather engine can drop a
packet whose records rest on a read that failed its parity check. F0's
sticky flag (section 17.3) tells software of an error only over the 100 MHz
ring, long after the tile's records have left. F1 keeps F0's function,
ports, registers and clock, and it reads ``8'hF1`` in ``ID`` 7:0. Its
placement, clock tree and every layer below M1 are those of F0 laid out
without the two port mends of section 8 (F0's sources with
``eco/b1_port_rtl.patch`` taken out, built by ``make f1base-final`` in
``build/f1base/``, whose final DEF is that of F0 in release 1.6), and
it carries the mends in metal as B1 does. It is made from spare cells as B1
was made from A0's (section 13), and it is held to F0's limits, power
included (at most 74.1 mW on the workload test at SS and 833 ps).

18.1 Tile Error Mark
--------------------

Bit 31 of the low slot of a packet's ``tlast`` beat is the mark. It is 1
when a parity error was detected in a read whose data the tile's records
depend on: the sort's reads of the tile, the probe generator's centre reads
and the search steps of the tile's search. Every other beat has bit 31 at 0,
the reserved bits 30:27 and 63:32 stay 0, and the null beat of an empty tile
stays all zero. The sticky flag of ``STATUS`` bit 2 behaves as in F0.

A packet whose tile had such an error is always marked, unless the error
left the tile without a record. Such a tile leaves as the null beat of an
empty tile (interface, section 4.2), which stays all zero, so only the flag
reports it. A packet may also be marked for an error in a read of the other
tile in flight, or of a padding entry, in the cases of section 18.3. No
packet is marked in a run without a fault.

18.2 Mark State
---------------

The block reports a detected error as ``parity_event``, the OR of the four
bank slices' registered checks (section 17.3), which does not say which set
was read. The searched set and the two sort sets are all read while a tile
is searched and the next is sorted, so the mark is kept as two windows that
the rotations of section 4 bound. The registers are given in the following
table.

.. table:: Mark registers

   ========================  ==============  ===========================================
   Register                  Unit            Holds
   ========================  ==============  ===========================================
   ``sort_error_q``          search_retire   An error since the last rotation
   ``tile_error_q``          search_retire   An error since the rotation before the
                                             searched tile's sort began
   ``out_loaded_q``          map_writer      A beat was loaded into the output register
                                             at the last edge, or the core was in reset
   ``out_mark_q``            map_writer      Bit 31 of the beat in the output register
   ========================  ==============  ===========================================

At each ``clk`` edge, with ``rst`` the core reset, ``e`` the parity event and
``rotate`` the rotation strobe:

::

   sort_error_q <= !rst & (e | (sort_error_q & !rotate))
   tile_error_q <= !rst & (e | (rotate ? sort_error_q : tile_error_q))

So ``tile_error_q`` of tile N covers every error from the rotation that
started tile N's load to the cycle in which the tile's end token leaves the
retire stage. Tile N is loaded and sorted between rotation N-1 and rotation
N and searched after rotation N, so this window holds every read of the
tile.

The end token carries the mark through the 16-record buffer of section 5.8,
in bit 0 of its offset field, which no field of the token uses. The retire
stage drives that bit from ``tile_error_q`` while ``end_q`` is 1. A tile's
mark therefore never mixes with another's, even when several end tokens wait
in the buffer behind a low ``m_map_tready``.

The edge that loads a tlast beat into the output register also pops the
tile's end token into the held record, so in the cycle after the load bit 0
of the held record is the tile's mark. The map writer reads it there rather
than at the buffer head, because the load and the head's read multiplexer
are the latest signals of the unit (section 18.4). Bit 31 of the beat is

::

   beat_mark     = out_loaded_q ? held_bit0 & out_keep_q & out_last_q : out_mark_q
   out_mark_q   <= beat_mark
   out_loaded_q <= rst | load

The mark is kept in ``out_mark_q`` until the next load, when the held record
may already hold the next tile's first record. The kept mark needs no test
of ``tkeep`` and ``tlast``, because it was taken with the same beat in the
output register. The null beat, whose ``tkeep`` is 0, and every beat without
``tlast`` keep bit 31 at 0. Bit 31 is also driven while ``m_map_tvalid`` is
0, as the record bits are, and means nothing then.

18.3 Marks From the Other Tile
------------------------------

The parity event of a read of the other tile in flight falls in one of the
two windows in the cases given in the following table. Each is a case in
which the spare cells cannot tell the two tiles apart, since telling them
apart needs the set of each failing read, which F0 folds into one event in
each bank slice.

.. table:: Marks for the other tile's reads

   ===  ===========================================  ==========================================
   No.  Error detected in                            Packets marked
   ===  ===========================================  ==========================================
   1    A read of tile N-1's search after rotation   N-1 and N, since the error falls in
        N-1 (N is loaded and sorted meanwhile)       ``sort_error_q`` of tile N's window
   2    A read of tile N+1's sort before tile N's    N and N+1, since it falls in both
        end token leaves the retire stage            windows
   3    Padding entry N of a tile with N odd, which  N, although its records are exact, since
        the probe generator's last read takes with   masking that half of the read needs logic
        entry N-1                                    in F0's bank slices
   ===  ===========================================  ==========================================

An error in the reads of tile N+1's sort after tile N's end token has left
marks N+1 alone. No error is detected in the cycle of a rotation, because
an event follows its read by two cycles and no SRAM is read in the two
cycles before a rotation. The sort's last read is a mend read, which its
write, the next pick, the padding and the ready state follow before the
rotation, and the search's last read comes before its end token, which the
rotation waits for. The review bench found the nearest read 9 cycles before
a rotation in 18 rotations (``make f1-mark-review``, case ``margins``). If
an event did fall in that cycle, both registers would take it and both
tiles would be marked.

18.4 Last Check Before the End Token
------------------------------------

A tile's mark is taken when its end token leaves the retire stage, which is
before its ``tlast`` beat is loaded into the output register. Every check of
the tile's reads is complete by then. A search read granted in cycle c is
checked in cycle c+1, its register reports the event in cycle c+2, and
``tile_error_q`` holds it from cycle c+3. The last read of a tile is a
context's last step. Its word is compared in cycle c+1, the context is done
in cycle c+2 and free in cycle c+3, the drained flag is set in cycle c+4,
and ``end_q`` rises in cycle c+5 at the earliest, two cycles after the
event is held. A read granted for a word that a context took from the bus in
the same cycle comes one cycle before that context's last compare, so it
leaves one cycle of margin. The sort's reads of the tile end before the
tile is ready, which is before rotation N.

The mark's own paths start at flops. ``out_loaded_q`` takes the output
register's load term, which comes after ``m_map_tready`` (a path F0 already
has to ``out_last_q``). The path from the held record and the output
register to ``m_map_tdata[31]`` is timed against the map output's budget of
section 12 and passes one inverter, two gates and the port's buffer. F1's fault bench asserts, in
every run, that no SRAM of the searched set is read from two cycles before
an end token enters the buffer until the next rotation.

18.5 Cases at the Edges
-----------------------

The cases at the edges are settled as given in the following table.

.. table:: Edge cases of the mark

   ============================================  ==============================================
   Case                                          Outcome
   ============================================  ==============================================
   Error in the cycle of the rotation            Cannot occur (section 18.3). It would mark
                                                 both tiles
   Error in the tile's last read                 Marks the tile, with the margin of section 18.4
   Error that leaves the tile without a record   No mark, since the null beat stays all zero.
                                                 The flag reports it
   Error while ``m_map_tready`` is low           Marks as at any other time, since the mark
                                                 rides with the end token in the buffer
   End token waiting for buffer space            ``tile_error_q`` is read when the token enters,
                                                 so an error until then marks the tile
   Error in the cycle in which a core reset      Dropped with the rest of the core state, as
   ends                                          by the flag. The checks' registers are reset
                                                 too, so no event comes in the first two
                                                 cycles after the reset
   Core reset in mid-packet                      The packet is cut as in F0 (interface,
                                                 section 6.1). Bit 31 and the two windows are
                                                 0 from the first reset edge and
                                                 ``out_mark_q`` from the second, while
                                                 ``out_loaded_q`` is 1 in reset
   Ring reset                                    No effect on the mark
   Parity flag clear command                     No effect on the mark
   ============================================  ==============================================

18.6 ECO
--------

F1's RTL change is the patch ``eco/f1_rtl.patch`` on F0's sources, to
``search_retire``, ``map_writer``, ``ring_node`` (revision tie 0 high) and
``kmb`` (the parity event to the retire stage). F0's sources carry the port
mends, so F1's do too. The ECO stage (``flow/eco_f1.tcl``) edits a copy of
the routed F1 base and then makes the port mends as B1's stage does. It finds each
change site by its registers' names and the gates around them, takes each
spare from the group nearest the point that it serves, routes the changed
nets again and records the spares used with their distances. F0's flops
give only QN, so the gates work on complements. The load flag and the mark
are kept in their flops as complements, so that every input of the gates
before the port comes straight from a QN. The cells used are given in the
following table (``runs/eco_f1.rst``).

.. table:: F1 cells

   ==================================  ===================================================  =====
   Change                              Cells                                                Count
   ==================================  ===================================================  =====
   ``sort_error_q``                    Spare flop, OAI21 (event or held and no rotation),   3
                                       AND2 (core reset)
   ``tile_error_q``                    Spare flop, AO22 (rotation select on the QNs),       4
                                       NAND2 (event), AND2 (core reset)
   End token's bit                     Inverter (``tile_error_q``), AO22 (``end_q``         2
                                       select)
   ``out_loaded_q``                    Spare flop on the hold term, inverter                2
   ``out_mark_q``                      Spare flop, inverter from bit 31                     2
   Bit 31                              Inverter of the held bit, OR2 of the ``tkeep`` and   4
                                       ``tlast`` complements, NOR2 (held bit taken), AO22
                                       into the port's buffer
   One beat a cycle past 2,048         Inverter from a spare group's tie, for the loads     1
   voxels                              of ``second_drop_q``
   ``STATUS`` bit 0 at a rotation      AND2 of the idle term and ``rotate_q``'s QN          1
   Revision                            Loads of tie 0 moved to a high tie                   0
   Total, of the 29 allowed                                                                 19
   ==================================  ===================================================  =====

The plan counted 16 to 20 cells with the mark taken at the buffer head. The
first trials of the stage took it there and missed by up to 44 ps, on the
core reset's bound through the head's multiplexer and after
``m_map_tready``, which led to the held record (``runs/eco_f1.rst``). The
placement, clock tree and every layer below M1 stay as in the F1 base.
Sign-off holds F1 to the base's final DEF with no cell added, removed,
moved or resized, and the project's XOR of the layers below M1 against the
base's GDS must be empty.

18.7 Tests and Proofs
---------------------

The locked testbench with ``eco/f1_tb.patch``, which sets only ``8'hF1``,
must pass on F1's RTL and in sign-off. F1's fault bench (``eco/``), listed
as an extra bench of F1's sign-off, flips stored bits in the key part, the
row and valid part and a parity bit, in both halves, in a searched set (a
search step and a centre read) and in a sort set, in mid-traffic and under
``m_map_tready`` back-pressure, and in a tile's last read. It also resets
the core in mid-packet and checks the first packet after it. It checks
every packet against sections 18.1 and 18.3, the flag as F0's fault bench
does, and that no packet is marked in fault-free runs. It must fail on bad
copies of F1's RTL: a mark that misses the last read, a mark on the wrong
packet and a mark that a core reset does not clear. F0's proofs of the bank
arbiter, the SRAM enables, the parity flag and the SRAM clock wiring run on
F1's sources with their failing inputs, and sign-off's equivalence check
holds F1's routed netlist to its RTL.

19 Revision G0
==============

Revision G0 is the full-layer stepping after F1. It keeps F0's function,
ports, registers, clock, die, pins and SRAMs, and it makes F1's tile error
mark exact: a packet is marked for an error in its own tile's reads and for
no other. A tile whose records were all removed by an error leaves as a
beat that carries the mark, where F1 sends the all-zero null beat. Every
SRAM channel is closed to global placement, so that the bank slices stay in
the band and the cause of F0's congestion at the north channel mouths
(section 17.6.4) is removed (section 19.9). G0 is held to F0's
limits, power included (at most 74.1 mW on the workload test at SS and
833 ps). Its sources are F0's with the patches of ``g0/``, and F1's spare
cell changes are not carried over.

19.1 Tile Error Mark
--------------------

Bit 31 of the low slot of a packet's ``tlast`` beat is the mark. It is 1 if
and only if a parity error was detected in a read whose data the tile's
records depend on: the sort's reads of the tile, the probe generator's
centre reads of the tile and the search steps of its search. No packet is
marked for an error in a read of another tile, nor for an error in the
probe generator's read of the padding entry beside an odd tile's last
voxel, which is no centre. Search steps read padding entries too, that one
included, and a record depends on every entry that its search compared, so
an error in such a read marks the tile. Every other beat has bit 31 at 0,
and the reserved bits 30:27 and 63:32 stay 0. No packet is marked in a run
without a fault.

The sticky flag of ``STATUS`` bit 2 behaves as in F0 (section 17.3). It is
set by every detected error, the padding entry's included, and cleared by
the clear command and by a core reset.

19.2 Parity Report by Set and Role
----------------------------------

F0 ORs the six checks of a bank slice into one registered error, so an
error cannot be told from the set that was read. In G0 each slice registers
its checks three ways, as given in the following table.

.. table:: Registered checks of a bank slice

   ==================  ====================================================  ==================
   Register            Checks that it takes                                  Reported to
   ==================  ====================================================  ==================
   ``parity_error_q``  Every check, as F0                                    The sticky flag
   ``search_error_q``  Checks of reads of the searched set, except the       The tile window
                       high half of a centre read whose high entry is
                       padding
   ``sort_error_q``    Checks of reads of the two sort sets                  The sort window
   ==================  ====================================================  ==================

The role is taken with the read. At the edge after a read each slice keeps,
beside the read strobes of section 17.3, whether each set was the searched
set (``read_search_q``) and whether the read was the probe generator's
claim of an odd tile's last word (``read_pad_q``). The probe generator marks
that claim with ``claim_pad``, which is set when the tile's count is odd and
the claim is the tile's last word. The claim still reads both halves, so the
SRAM enables of section 17.2 and their proof are unchanged, and the high
half's check is kept from the tile window. The slice also leaves that half
off the return bus (``ret_half``), so a context that waits for the padding
entry does not take it from the claim's read, which is not checked for the
tile, but reads and checks it with a grant of its own. Without that, a
context would compare a failing entry and the tile could lose a record
unmarked (design review, G0P-1). ``kmb`` ORs the four slices'
registers of each kind into ``parity_event``, ``search_parity_event`` and
``sort_parity_event``. An error read at edge t is checked at edge t+1 and
seen as an event in the cycle after edge t+1, as in F0.

The searched set holds only the searched tile, and the sort sets hold only
the tile being loaded and sorted, since a tile is loaded after the rotation
that starts the search of the tile before it and sorted up to the rotation
that starts its own search. Every read of the sort sets is a read of that
tile's entries: the sort reads an entry only below the tile's count, and
the mend reads take the high entry that the same pass wrote.

19.3 Mark State
---------------

The mark is kept in two windows in ``search_retire`` and carried to the map
output with the tile's end token. The registers are given in the following
table.

.. table:: Mark registers of G0

   ================  ==============  ==========================================
   Register          Unit            Holds
   ================  ==============  ==========================================
   ``sort_error_q``  search_retire   A sort error of the tile in the sort sets
   ``tile_error_q``  search_retire   An error of the searched tile
   ``out_mark_q``    map_writer      Bit 31 of the beat in the output register
   ================  ==============  ==========================================

At each ``clk`` edge, with ``rst`` the core reset and ``rotate`` the
rotation strobe of section 4:

::

   if rst:          sort_error_q <= 0
                    tile_error_q <= 0
   else if rotate:  sort_error_q <= 0
                    tile_error_q <= sort_error_q | sort_parity_event
   else:            sort_error_q <= sort_error_q | sort_parity_event
                    tile_error_q <= tile_error_q | search_parity_event

Tile N is loaded and sorted between rotation N-1 and rotation N, so
``sort_error_q`` holds its sort errors at rotation N, which passes them to
``tile_error_q``. Tile N is searched after rotation N, and its end token
leaves the retire stage before rotation N+1, so ``tile_error_q`` then holds
every error of the tile's reads. The end token carries ``tile_error_q`` in
bit 0 of its offset field, which no field of the token uses, through the
16-record buffer of section 5.8, as in F1. A tile's mark therefore never
mixes with another's, also while several end tokens wait behind a low
``m_map_tready``.

The map writer loads bit 31 with the beat. When the head of the buffer is
an end token and loads the ``tlast`` beat, ``out_mark_q`` takes the token's
bit 0, and every other load clears it. The mark is a register of its own
beside ``out_last_q``, so the path from ``out_last_q`` to the ``TILES``
counter keeps F0's load, which F1's mark gate had added to
(``runs/eco_f1.rst``).

19.4 Lost-Tile Beat
-------------------

A tile may lose every record to an error, for example a one-voxel tile
whose entry's valid flag is flipped, so that its only probe misses. Such a
tile has no record to carry the mark, and a null byte carries no
information by the AXI4-Stream rules, so the null beat cannot be marked. A
marked tile without a record therefore leaves as the lost-tile beat, given
in the following table beside the other ``tlast`` beats.

.. table:: Beats that end a packet

   ===============================  ==================  ================  =============================
   Tile                             ``m_map_tkeep``     Bit 31            Bits 30:0 and 63:32
   ===============================  ==================  ================  =============================
   With records, no error           ``8'h0F``           0                 The last record
   With records, error              ``8'h0F``           1                 The last record
   No record, no error (empty)      ``8'h00``           0                 0 (the null beat of F0)
   No record, error (lost tile)     ``8'h08``           1                 0
   ===============================  ==================  ================  =============================

In the lost-tile beat only byte 3 of the low slot is kept, and it carries
the mark alone. The record slot is not complete, so the beat holds no
record, and ``RECORDS`` does not count it. ``TILES`` counts it as the end of
a tile. The map writer drives ``m_map_tkeep[3]`` from ``out_keep_q`` or
``out_mark_q``, and ``m_map_tkeep[2:0]`` from ``out_keep_q``.

19.5 Last Check Before the End Token
------------------------------------

Every check of a tile's reads is complete before its end token leaves the
retire stage, and so before its ``tlast`` beat is loaded. The argument of
section 18.4 stands in G0: the last search read of a tile is granted at
least five cycles before ``end_q`` rises, and its event is held in
``tile_error_q`` two cycles before. The sort's last read of the tile comes
before the tile is ready, which is before rotation N, and is followed by at
least the mend write, the padding and the capture.

The windows move at the rotation, so an event must not be in flight across
it. No SRAM is read in the rotation cycle or in the two cycles before it:
the search's last read comes at least six cycles before the rotation, which
waits for the end token to leave, and the sort's last read is followed by
its write, the next pick, the padding and the ready state. An event in the
rotation cycle itself, from a read two cycles before, is counted for the
tile that the rotation starts when it is a sort event, which is correct,
and a search event there would belong to a tile whose end token has left.
G0's fault bench asserts in every run that no SRAM of the searched set is
read from two cycles before an end token enters the buffer until the next
rotation, and that no SRAM of any set is read in the rotation cycle or in
the two cycles before it. The sort sets are read in the first window by the
next tile's sort, which is correct, since those reads count for that tile
(design review, G0P-3).

19.6 Cases at the Edges
-----------------------

The cases at the edges are settled as given in the following table.

.. table:: Edge cases of G0's mark

   ============================================  ==============================================
   Case                                          Outcome
   ============================================  ==============================================
   Error in a read of the other tile in flight   Marks only the tile that the read belongs to,
   (either direction)                            by the role of the set read
   Error in the padding entry beside an odd      In the probe generator's read, sets the flag
   tile's last voxel                             and marks no tile. In a search step's read,
                                                 marks the tile
   Error that leaves the tile without a record   The lost-tile beat (section 19.4)
   Error in the cycle of the rotation            Cannot occur (section 19.5). A sort event
                                                 there would mark the tile that the rotation
                                                 starts
   Error in the tile's last read                 Marks the tile, with the margin of section 18.4
   Error while ``m_map_tready`` is low           Marks as at any other time, since the mark
                                                 rides with the end token in the buffer
   Error in the cycle in which a core reset      Dropped with the rest of the core state. The
   ends                                          checks' registers are reset too, so no event
                                                 comes in the first two cycles after the reset
   Core reset in mid-packet                      The packet is cut as in F0 (interface,
                                                 section 6.1). ``out_mark_q`` and both windows
                                                 are 0 from the first reset edge, so the cut
                                                 packet and the first packet after the reset
                                                 carry no mark of the tiles before it
   Ring reset                                    No effect on the mark
   Parity flag clear command                     No effect on the mark
   ============================================  ==============================================

19.7 Revision Code
------------------

F0 and F1 read their revision as two hex digits in ``ID`` 7:0, the stepping's
letter and its metal revision. G is no hex digit, so from G0 on bits 7:4
count the steppings after F from 1 and bits 3:0 stay the metal revision.
G0 reads ``8'h10``, which no earlier revision used, since A0 to F1 hold A to
F in bits 7:4. The field still comes from kept tie cells (section 8).

19.8 Tests and Proofs
---------------------

The locked testbench with ``g0/tb.patch``, which sets only ``8'h10``, must
pass on G0's RTL and in sign-off (``make function-g0``). G0's fault bench
(``g0/mark_fault_tb.sv``, ``make g0-mark-bench``) is listed as an extra
bench of G0's sign-off, so it counts for coverage and mutants. It flips
stored bits through the SRAM model in the key part, the row and valid part
and a parity bit, in both halves, in a searched set (a search step and a
centre read) and in a sort set, in mid-traffic, under ``m_map_tready``
back-pressure and in a tile's last read, and it resets the core in
mid-packet and checks the first packet after it. It also runs the cases
that F1 lists as misses with G0's outcome: a tile whose error removes every
record (the lost-tile beat), an error in the probe generator's read of the
padding entry (flag, no mark), and an error in the other tile in flight in
each direction (only the tile that read it is marked). It checks every
packet against sections 19.1 and 19.4, the flag as F0's fault bench does,
and the assertions of section 19.5, and no packet may be marked in
fault-free runs. It must fail on bad copies of G0's RTL
(``make g0-mark-bench-fails``): a mark on the tile in flight, a lost tile
sent as the plain null beat, a mark that misses the last read and a mark
that a core reset does not clear.

The review bench of the design review's G0 rows (``g0/review_tb.sv``,
``make g0-review``) keeps the cases that found G0P-1 to G0P-3, and fails as
it must on a copy without the fix of G0P-1, on the window that section 19.5
first named, and with F1's sink on the lost-tile beat. F0's proofs run on
G0's sources with their failing inputs (``make proofs-g0``): the bank
arbiter as locked, the SRAM enables with the enable of the wrong half and
mutant 96, the parity flag with the clear before the set, and the SRAM
clock wiring with two enables swapped. Sign-off's equivalence check holds
G0's routed netlist to its RTL.

19.9 Floorplan
--------------

19.9.1 SRAM Rows
~~~~~~~~~~~~~~~~

G0 keeps F0's die, keep-out, pins and pin order, and the 24
``fakeram7_256x34`` SRAMs in F0's pairs, bank order and orientations
(section 17.6.1). Both rows have the south channels of F0, 6.35 um between
the macros and 4.35 um of rows inside the halos, so each row of twelve
macros is 145.44 um long. The south row starts at the core's west edge and
ends at 146.52 um, as F0's and D0's do. The north row ends at the core's
east edge (38.12 to 183.56 um), and the 37.0 um that F0's wider north
channels took are free at its west end, beside the voxel input pins. The
channels of each row are given in the following table, west to east, with
the centre of each channel.

.. table:: Pairs by channel of G0

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Row      Channel 1   Channel 2   Channel 3   Channel 4   Channel 5   Channel 6
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   North    Bank 0,     Bank 0,     Bank 0,     Bank 1,     Bank 1,     Bank 1,
            set 0,      set 1,      set 2,      set 2,      set 1,      set 0,
            50.2 um     74.5 um     98.7 um     123.0 um    147.2 um    171.4 um
   South    Bank 2,     Bank 2,     Bank 2,     Bank 3,     Bank 3,     Bank 3,
            set 0,      set 1,      set 2,      set 2,      set 1,      set 0,
            13.2 um     37.4 um     61.7 um     85.9 um     110.2 um    134.4 um
   =======  ==========  ==========  ==========  ==========  ==========  ==========

The ring pins on the north edge (148.6 to 180.6 um) stand above the north
row's macros, over 23.9 um of their 32.1 um, as 19.5 um of them stood over
F0's row. Their nets drop to M4 between the macros' top and the die edge and
run to their port buffers, which legalization places in north channels 5
and 6 (39 and 31 of the 194 port buffers, with the ``ring_clk`` root), so
the ring's nets reach the band through those two mouths, within the 4.5 ns
of the ring's budget (design review, G0P-6).

19.9.2 Channel Mouths
~~~~~~~~~~~~~~~~~~~~~

A channel holds only what the flow adds after global placement: the two
clock gates of its pair, the hold buffers at the pair's inputs and a spare
group. Every channel is closed to global placement by a soft blockage over
the space between its macros, which the floorplan stage draws and the
placement stage removes once the cells are spread, so that legalization,
repair, the clock tree and the spare groups still use its rows. The cells of
the slices, the contexts and the other units then stay out of the channels,
and the nets across a mouth are the pair's own and those of the cells in its
channel.

A mouth is planned for about 150 nets (section 17.6.3), and no mouth may be
crossed by more than that plan or by more than 60% of its free tracks. A
mouth of 250 free tracks or more meets both, which at about 46 free tracks a
micron on M3, M5 and M7 takes 5.5 um, so the 6.35 um of F0's south channels
serve both rows. The tracks of a mouth are given in the following table
after the M5 straps' via pads, the straps themselves and the global
router's adjustments (M3 0.30, M5 0.20, M7 0.15), beside F0's north mouth.
An M7 strap takes 20 of a mouth's 100 M7 tracks where it falls over the
channel, and none elsewhere.

.. table:: Channel mouth tracks and plan of G0

   ==============================  ==============  ==============
   Item                            G0, each mouth  F0, north
   ==============================  ==============  ==============
   Mouth width                     6.35 um         12.54 um
   M3 tracks, free of 177          118             232 of 348
   M5 tracks, free of 133          99 to 101       195 of 261
   M7 tracks, free of 100          67 to 85        138 to 149 of 196
   Tracks in all                   284 to 303      567 to 578
   Nets across the mouth, plan     about 150       about 150
   Share of the tracks, plan       50% to 53%      26%
   ==============================  ==============  ==============

A channel's rows (80 sites, 4.32 um, by 42.0 um) hold its two gates, room
for five hold buffers at each of the pair's 88 inputs (25.7 um2) and a
spare group of 28 cells with its tie (2.7 um2), about 16% of the rows. North
channel 6 and south channel 1 hold three spare groups each, since the spare
grid's first and last columns fall in them. Legalization and repair also
place repair buffers, rebuilt logic, the ring's port buffers and a few
cells of the slices there, and the fullest channel of run 11 holds
13.5 um2, 5.1% of its area (design review, G0P-7).

19.9.3 Centre Band and Regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band runs from 44.08 to 79.02 um, 34.94 um high, as F0's. The placer
gets no fences. The regions are given in the following table, as
``flow/region_report.py`` divides the free area (the core less the SRAMs and
the keep-out).

.. table:: Regions of G0

   ==============================================  ==========  ==========
   Region                                          G0 (um2)    F0 (um2)
   ==============================================  ==========  ==========
   Centre band, full width                         6,742       6,742
   North channels, six                             1,609       3,163
   South channels, six                             1,608       1,609
   West end of the north row                       1,557       0
   East end of the north row                       1           6
   East end of the south row and above the         721         720
   keep-out
   Free area                                       12,240      12,240
   ==============================================  ==========  ==========

With the channels closed, the cells of global placement (5,707 um2) fill
66.5% of the 8,585 um2 of rows left to them, and the timing-driven
placement adds 2.3% (5,838 um2), so the placement target density is 0.68,
which they fill exactly. The placer raises its own target when its growth
needs more, as it did to 0.691 in run 11, and that bounds the band's
density (design review, G0P-8). The
floorplan is judged at placement by the density of each region against 75%
in the band and 70% in a channel or a row's end, and at global route by the
nets across each mouth (``make g0-mouth-congestion``) and the gcell edges
over capacity. The densities of G0 at placement are given in the following
table (``runs/layout_g0.rst``, run 11).

.. table:: Placed density by region of G0

   ==============================  ==============  ==========
   Region                          Density         Limit
   ==============================  ==============  ==========
   Band, four columns              61.8% to 66.2%  75%
   North and south channels        1.5% to 3.8%    70%
   West end of the north row       66.9%           70%
   East end of the south row       59.4%           70%
   Above the keep-out              68.6%           70%
   ==============================  ==============  ==========

The sort fills the west end of the north row, and the voxel input and the
top levels the west of the band. The contexts hold the middle of the band,
with their centroid at (116.2, 58.4) um, and the probe generator stands
west of them. Each bank's slice stands at the band's edge facing its own
row, between the contexts and its pairs: banks 0 and 1 at (119.2, 71.2) and
(142.9, 74.4) um, banks 2 and 3 at (107.9, 47.4) and (133.2, 48.5) um. The
ring node holds the band's north-east corner below the ring pins, the retire
stage the band's east end, and the map writer the east end of the south row
and the space above the keep-out.

No mouth is crossed by more than 90 nets, 30% of its free tracks, where
F0's north channel 4 carried 493 (``runs/layout_g0.rst``, run 11). The
global route still leaves 11 gcell edges over their adjusted capacity, each
by one track, ten of them horizontal M2 and M4 edges in the band where the
contexts' broadcast nets run, and detailed routing ends without a
violation. The goal of no edge over capacity is missed. Routability-driven
placement, more rounds of congestion removal, a coarser M5 pitch,
interleaved straps and fences for the slices left 2 to 351 such edges
(``runs/layout_g0.rst``, section 6), so the miss is listed as an open item
with its figure.

19.10 Timing
------------

G0's RTL changes no path of the bank step: the role registers and the
error registers of section 19.2 are branches from the read strobes and the
SRAM outputs, and the pad claim's gate acts on ``ret_half_q``, a register.
The mark's own logic starts at registers (``tile_error_q`` through the end
token's bit 0, and ``out_mark_q``), so the path from ``out_last_q`` to the
``TILES`` counter keeps F0's load. The bank step was timed again on G0's
layout with sign-off's SS parasitics (``make path-stages``), and its classes
are given in the following table beside F0's (``runs/layout_g0.rst``, run
11, both layouts without the port mends of section 8).

.. table:: Bank step and gate enables of G0 at SS, 833 ps

   ================================  ========  ========
   Class                             F0        G0
   ================================  ========  ========
   Cycle 1, read data                +30.4 ps  +49.0 ps
   Cycle 1, return address           +58.6 ps  +99.1 ps
   Cycle 2, context request          +41.7 ps  +56.5 ps
   Cycle 2, word on the bus          +42.6 ps  +56.1 ps
   Cycle 2, arbiter state            +56.4 ps  +67.0 ps
   SRAM gate enables                 +57.8 ps  +81.4 ps
   ================================  ========  ========

The arbiters did not move farther from the contexts. Each slice stands at
the band's edge facing its own row, 10 to 16 um above or below the
contexts' centroid, where F0's stood in north channel 4 over it. Cycle 2's
worst path crosses 31 um from a context to bank 1's slice (294 ps), passes
the slice (326 ps) and runs 69.5 um to the ``ce_in`` pin of set 0's high
SRAM in north channel 6, with 56.5 ps in hand, so its stages call for no
retiming. In G0 hold repair may not spend setup slack below 40 ps, because
without that limit two hold buffers on the ``m_map_tready`` path cost the
map output 69 ps and left +22.5 ps at sign-off, and with it the same design
signed off at +30.1 ps (runs 9 and 10). The limit bounds what hold repair
spends and keeps no slack by itself: the global route read 27.1 ps on run
11, which sign-off read as +48.0 ps (design review, G0P-9).
