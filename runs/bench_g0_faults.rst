.. ============================================================================
.. bench_g0_faults.rst  Stored-bit faults and the exact tile error mark of G0
.. ============================================================================

==========================================================
Run: Stored-Bit Faults and the Exact Tile Error Mark of G0
==========================================================

1 Bench
=======

Revision G0 sets bit 31 of the low slot of a packet's ``tlast`` beat if and
only if a read that the tile's own records depend on failed its parity
check, and a marked tile without a record leaves as the lost-tile beat
(specification, sections 19.1 and 19.4). The fault bench
``g0/mark_fault_tb.sv`` (top ``g0_mark_fault_tb``) tests this from the
ports. It sends tiles of its own, flips one stored bit at a time through
F0's SRAM model and package (``f0/fakeram7_256x34.sv``,
``f0/sram_fault_pkg.sv``, unchanged), checks every record of every tile
whose own reads had no fault, and reads ``STATUS``, ``TILES`` and
``RECORDS`` through the ring. The expected outcomes were written from
section 19 of the specification and section 6.6 of the interface
document. F1's fault bench was the starting point for the traffic, the
observers and the ways of placing a fault. The RTL was read only to make
the bad copies of section 2.3 and the hand mutants of section 3.

Every packet is judged by the rules given in the following table. A fault
read at edge t is an event at edge t + 2 (specification, section 19.2).

.. table:: Rules for the last beat of a packet

   ================================================  ==================================================
   Tile                                              Last beat
   ================================================  ==================================================
   A fault in its own sort read, centre read or      Bit 31 set. ``tkeep`` ``8'h0F`` with the last
   search step read                                  record, or the lost-tile beat (``tkeep``
                                                     ``8'h08``, data ``64'h8000_0000``) when the tile
                                                     sent no record
   No such fault, with records                       Bit 31 at 0, and exactly the tile's records
   No such fault, no record                          The null beat, all zero, and no record was due
   Only a fault in the probe generator's read of     As a tile without a fault, records exact
   its padding entry beside the last voxel
   A fault of the tile in flight before or after it  As a tile without a fault, records exact
   Every beat                                        Bit 31 only on the ``tlast`` beat, bits 30:27 and
                                                     63:32 zero, ``tkeep`` one of ``8'h00``,
                                                     ``8'h08`` and ``8'h0F``
   ================================================  ==================================================

``RECORDS`` must equal the bench's count of ``8'h0F`` beats and ``TILES``
its count of ``tlast`` beats since the last core reset or clear, so the
lost-tile beat counts as a tile and not as a record. The bench holds the
output across each clear command, which also clears the counters. From the
first reset edge to the end of each core reset, ``m_map_tdata[31]``,
``m_map_tvalid`` and ``s_vox_tready`` must be 0. The flag must be 1 after
each faulted read, the padding read's included, and 0 after a clear, a core
reset and in fault-free stretches, as in F0's fault bench. After each
accepted ``tlast`` beat ``s_vox_tready`` must stay 0 until the next tile's
load can start (interface, section 3.3), which is the rotation that starts
the tile's search.

A bound observer in each SRAM model records its reads by bank, set and
half, and one in ``search_retire`` records each end token entering the
record buffer and each rotation. A search read that returns both halves of
a word is the probe generator's claim, and its high half is the padding
entry when the word is an odd tile's last. With the observers the bench
makes two assertions in every run (specification, section 19.5):

* no SRAM of the searched set is read from two edges before an end token
  enters the buffer until the next rotation;
* no SRAM of any set is read at a rotation's edge or at the two edges
  before it.

Each run prints the number of end tokens and rotations judged, the nearest
read to each and the number of ``tlast`` beats after which
``s_vox_tready`` was watched, and fails if it saw no end token or
rotation. With the rotations known,
the bench also checks that each fault read belongs by the roles of the sets
to the tile that its flip was placed for, and counts the cases of the other
tile in flight: a search read of the tile before, after this tile's load
began and before its rotation, and a sort read of the tile after, whose
event came before this tile's end token. Where a case is the point of a
tile, the run fails if it was not made.

Faults are placed by timing at the ports, in F1's five ways (a flip that
heals after its first read, a flip after the records show that the probe
generator has left the word, a flip while the search before is stalled
behind a held output, a flip armed for the next write of the word, and the
repeat of a tile after a second core reset). The repeat also serves a new
case. After a core reset the bench records the first edge at which the last
claim of a 63-voxel tile comes with a step read of a high half in another
bank, and after a second reset it flips that other word just before the
same edge.

The fault cases of each run are given in the following table. Bits are
drawn from the key, the row and valid flag and the parity bits by the seed.
Over seeds 1 and 2 the judged fault reads of the searched set cover all
three fields in both halves, and so do those of the sort sets.

.. table:: Fault cases

   =========  ==============================================  ===============  =================================
   Run        Flipped entry and its tile                      Reader           Outcome demanded
   =========  ==============================================  ===============  =================================
   search     Entry 63 of a 256-voxel tile, after rank 66     Search step 6    Own marked, next not marked
   search     Entry 127, output held at the tile's end        Probe generator  Own marked
   search     Entry 256, armed for the padding write          Search step 0    Own marked, next not marked
   search     Entry 0, output held at the tile's end          Probe generator  Own marked, next not marked
   search     Entry 0 of a one-voxel tile in a chain of       Probe generator  Own marked (lost-tile beat if no
              seven under a held ``m_map_tready``                              record), empty next not marked
   search     Entry 63 of a one-voxel tile in the chain,      Search step 6    Own marked, next not marked
              armed for the padding write
   search     Entry 63 of a tile then cut by a core reset     Search step 6    First packet after the reset not
              after about 350 records                                          marked, records exact
   search     The last read of a 64-voxel tile, repeated      Search step 0    Own marked, next not marked
              after a second core reset
   sort       Word 0 to 3 of a 64-voxel tile, pass 0, while   Sort             Own marked, searched tile not
              a 256-voxel tile is searched                                     marked
   sort       A 256-voxel tile's pass 0, after a one-voxel    Sort             Own marked, one-voxel tile not
              tile's end token                                                 marked
   sort       A 64-voxel tile's pass 0 behind a held          Sort             Own marked, stalled tile not
              output, the search before it stalled                             marked
   sort       High half of a word that pass 0 mends           Mend of pass 0   Own marked
   sort       Word 0 low and high of two tiny tiles in a      Sort, pass 0     Own marked, the four others not
              chain of six under a held ``m_map_tready``                       marked
   sort       A 64-voxel tile's pass 0, then a core reset     Sort             First packet after the reset not
              in mid-packet of the tile on the output                          marked
   sort       A 64-voxel tile's pass 0, then a ring reset     Sort             Own marked
              and a clear before its end token
   clean      None, 12 tiles of 0 to 511 voxels, 60% ready    None             None marked, counters exact
              and a hold of 3,000 cycles. One of 511 voxels
              has a voxel beside the empty far corner
   null_beat  Valid flag of the only entry of a one-voxel     Probe generator  Lost-tile beat, tiles before and
              tile, between two tiles with records            and step 0       after not marked, counters exact
   null_beat  The same in a tile whose lost-tile beat         Probe generator  Bit 31 0 from the first reset
              waits at the port when a core reset comes       and step 0       edge, next two tiles not marked
   null_beat  The same in a chain of lost, empty, clean and   Probe generator  Lost-tile beat, null beats and the
              empty tiles under a held ``m_map_tready``       and step 0       clean tile not marked
   pad_read   Row parity bit of padding entry 255 of a        Probe generator  Not marked, records exact, flag
              255-voxel tile, flipped for good                                 set
   pad_read   Entry 255 of a 256-voxel tile, its last centre  Probe generator  Own marked
   pad_read   Padding entry 127 of a 127-voxel tile           Probe generator  Not marked, records exact, flag
                                                                               set
   pad_read   Padding entry 1 of a one-voxel tile, healed by  Probe generator  Not marked, records exact, flag
              the claim before any probe                                       set
   pad_read   A high half in another bank, read by a step at  Search step      Own marked
              the edge of a 63-voxel tile's last claim,
              repeated after a second core reset
   =========  ==============================================  ===============  =================================

Entries 127 and 255 stand in the top levels, so no search step reads them
and the probe generator's claim is their only reader. In the clean run's
511-voxel tile the probe of the empty far corner ends on entry 511, the
first padding entry, which is the top levels' entry of step 9. The tile
must give no record for it, since the hit test needs the valid flag. The
one-voxel padding case relies on the claim coming before any probe, which
the bench checks by the reader of the one read that sees the flip.

2 Results
=========

2.1 Runs in the Simulator
-------------------------

``make g0-mark-bench`` runs ten runs in the simulator on G0's sources
(``make g0-sources``, ``build/g0/src``), with the kit's cell models in four
states, in 10.4 s. Each passes and makes both read checks. The runs, with
the bench and patches of commit 0a129ca, are given in the following table.

.. table:: Runs of make g0-mark-bench

   ===========  ======  ======  ==========  ===============  =======  ======================  ==========================
   Run          Cycles  Marked  Lost-tile   Unmarked beside  Padding  Tokens, nearest read    Rotations, nearest read
                                beats       the other tile   reads    before one (edges)      before one (edges)
   ===========  ======  ======  ==========  ===============  =======  ======================  ==========================
   search-1     83,065  7       0           6                0        21, 7                   23, 11
   search-2     82,957  7       1           6                0        21, 7                   23, 9
   sort-1       64,170  7       0           2                0        17, 7                   18, 14
   sort-2       64,578  7       0           2                0        17, 7                   18, 11
   clean-1      41,577  0       0           0                0        12, 7                   12, 13
   clean-2      41,481  0       0           0                0        12, 7                   12, 14
   null_beat-1  28,059  3       3           2                0        12, 7                   12, 15
   null_beat-2  28,167  3       3           2                0        12, 7                   12, 12
   pad_read-1   56,823  2       0           2                3        13, 7                   13, 14
   pad_read-2   56,967  2       0           2                3        13, 7                   13, 14
   ===========  ======  ======  ==========  ===============  =======  ======================  ==========================

Every mark was for the tile's own fault. In search-2 the chain's centre
fault flips a key bit of the only voxel of its tile, which then sends no
record and ends with the lost-tile beat, where F1 sent a null beat without
a mark. Seeds 3 to 6 of all five tests also pass. The nearest searched-set
read to an end token was 7 edges before it in every run, against the 5 of
the specification's reasoning, and the nearest read of any SRAM to a
rotation 9 edges, against the 6 it gives for the search. Lines from
search-1 and pad_read-1::

   tile 1 (step read of entry 63): marked for its own search step read of set 2 word 31 high (bank 1 address 7, entry 63, bit 28, row and valid) at edge 10813
   tile 2 (after a step fault): not marked for tile 1's search step read of set 2 word 31 high (bank 1 address 7, entry 63, bit 28, row and valid) at edge 10813, while this tile was loaded or sorted
   tile 0 (fault in its last read): marked for its own search step read of set 1 word 32 low (bank 2 address 8, entry 64, bit 16, key) at edge 80948
   tile 1 (255 voxels, padding entry 255 flipped): not marked for its padding probe generator read of set 2 word 127 high (bank 2 address 31, entry 255, bit 33, parity) at edge 18161
   tile 0 (odd, its last claim recorded): its last claim, 2432 edges after the reset, came with a step read of word 29 high in bank 3
   tile 0 (odd, step fault beside its last claim): marked for its own search step read of set 1 word 29 high (bank 3 address 7, entry 59, bit 20, row and valid) at edge 54090

2.2 Runs in Sign-off
--------------------

The bench is the extra bench of ``signoff/kmb_g0.toml`` in place of F0's
parity bench. F0's three bad copies of that bench (``make
parity-bench-fails``), made by the same ``sed`` lines on copies of G0's
sources, fail this bench as well: the flag never set (sort-1, ``pass 0
read during a search, after the read: STATUS 00000001, expected parity
1``), no check of the high SRAMs (search-1, the same line for ``tile 1,
entry 63``) and a search that reads both halves (search-1, ``tile 1, entry
63: read at edge 10813 by probe generator, where the search step was
meant``). The runs are given below:

::

   [[extra_bench]]
   top       = "g0_mark_fault_tb"
   files     = ["g0/mark_fault_tb.sv"]
   timescale = "1ns/1ps"
   plusargs  = ["+test=search", "+test=sort", "+test=clean", "+test=null_beat", "+test=pad_read",
                "+test=search +seed=2", "+test=sort +seed=2"]

Sign-off's two-state simulator gives the same log lines and cycle counts as
the simulator of section 2.1, and takes 0.26 to 0.54 s of processor time a
run in the coverage check of section 3. Its bench check runs only the
design's own bench, so the extra bench runs in the coverage and mutant
checks alone. ``signoff run -j 4 signoff/kmb_g0.toml --only
lock,design,bench --out build/signoff/g0_bench`` on commit 76077ba passed
lock (2 of 2 items), design (14 of 14) and the design's bench (16 of 16,
7,062 cycles a tile, 1.018 cycles a probe) in 2 min 5 s.

2.3 Bad Copies
--------------

``make g0-mark-bench-fails`` changes one line of G0's patched sources in
each of eight copies, checks with ``diff`` that exactly that line changed,
and runs the bench on it. The bench fails on each as it must, in 8.8 s
for all eight, with the changes given in the following table.

.. table:: Bad copies

   ==============  ==================================================  ===========
   Copy            Change                                              Run
   ==============  ==================================================  ===========
   in_flight       ``tile_error_q`` also takes ``sort_event``          sort-1
   null_lost       ``m_map_tkeep[3]`` from ``out_keep_q`` alone        null_beat-1
   last_read       ``tile_error_q`` takes the search event only        search-1
                   while the probe generator is not done
   no_sort_reset   The core reset leaves ``sort_error_q``              sort-1
   no_mark_reset   The core reset leaves ``out_mark_q``                null_beat-1
   pad_kept        The padding half of the last claim is kept in       pad_read-1
                   ``search_error_q``
   pad_every_bank  ``read_pad_q`` without ``claim_here``               pad_read-1
   early_end       The drained flag leaves out the free contexts       search-1
   ==============  ==================================================  ===========

The first failure that each copy is held to, as the target matches it::

   in_flight:      tile 0 (searched during a sort fault): marked with no fault in its own reads, only tile 1's sort read of set 2 word 3 low (bank 3 address 0, entry 6, bit 24, row and valid) at edge 2019, event before this tile's end token
   null_lost:      tile 1 (one voxel, valid flag flipped): null beat 0000000080000000, tlast 1 after 0 records
   last_read:      tile 0 (fault in its last read): not marked, though its own search step read of set 1 word 32 low (bank 2 address 8, entry 64, bit 16, key) at edge 80948 failed its parity check
   no_sort_reset:  tile 0 (first after the reset): marked with no fault in its own reads
   no_mark_reset:  1 edges into a core reset: m_map_tdata[31] 1, m_map_tvalid 0, s_vox_tready 0
   pad_kept:       tile 1 (255 voxels, padding entry 255 flipped): marked with no fault in its own reads, only its padding probe generator read of set 2 word 127 high (bank 2 address 31, entry 255, bit 33, parity) at edge 18161
   pad_every_bank: tile 0 (odd, step fault beside its last claim): not marked, though its own search step read of set 1 word 29 high (bank 3 address 7, entry 59, bit 20, row and valid) at edge 54090 failed its parity check
   early_end:      searched set 2 is read within two cycles before the end token at edge 16291

The early_end copy must also fail the rotation check, and does
(``an SRAM is read at edge 16293, within two edges before the rotation at
edge 16293``). In the four-state simulator the no_sort_reset copy fails
first on tile 0, whose mark is unknown because ``sort_error_q`` starts
unknown and the rotation loads it into the tile window. The bench closes
that packet and goes on, and the copy then fails on the first tile after
the core reset as meant.

3 Coverage and Mutants
======================

``signoff run -j 4 signoff/kmb_g0.toml --only
lock,design,bench,coverage,mutants --out build/signoff/g0_mut`` on the
sources and configuration of commit 87394a9 passed every group in 35 min
27 s. The design's bench passed its twelve runs (7,062 cycles a tile, 1.018
cycles a probe). A second draw (``--only mutants --seed 2 --out
build/signoff/g0_mut_seed2``) on the same commit left mutants 6 and 12
alive among others. Mutant 6 holds the valid flag of the top levels' step 9
entry at 1, so a probe of the empty far corner that ends on entry 511 or
1535 hits the padding there. The clean run gained the 511-voxel tile beside the far corner for it. Mutant
12 inverts the voxel input's ``last_transfer``, which opens
``s_vox_tready`` again while a tile's sort and the search before it still
hold the sets. The bench gained the check of ``s_vox_tready`` after each
``tlast`` beat for it. In the flat netlist of the mutant check, where the
rotations are not seen, that check runs while the tile before still has
more than 20 records to send, since its end token cannot have left the
retire stage then. Copies of G0's sources with each change fail the bench
in the simulator, the copy of 12 also with the retire stage's observer
left unused.

Both draws were then run again on commit 0a129ca, with the figures given
in the following table (``--only coverage,mutants --out
build/signoff/g0_mut``, 29 min 44 s, and ``--only mutants --seed 2 --out
build/signoff/g0_mut_seed2``, 14 min 10 s).

.. table:: Coverage and mutants of G0

   ==========================  ===================  ========================  ======================
   Figure                      All benches          The design's bench alone  Commit 87394a9, all
   ==========================  ===================  ========================  ======================
   Lines                       100% (936 of 936)    99.8%                     100%
   Branches                    99.7% (359 of 360)   99.4%                     99.7%
   Mutants, all                96.7% (29 of 30)     93.3%                     96.7%
   Mutants, control            85.0% (17 of 20)     85.0%                     85.0%
   Mutants, all, seed 2        96.7% (29 of 30)     86.7%                     90.0%
   Mutants, control, seed 2    85.0% (17 of 20)     85.0%                     85.0%
   ==========================  ===================  ========================  ======================

The branch left is the ``else`` of ``vox_in.sv`` line 213, as in F1. In the
first draw mutant 4 was proved equivalent and mutant 20 (F1's 19) set aside
by rule and drawn again. Mutant 16, ``odd_count_q`` inverted in
``claim_pad``, was caught by the pad_read run alone. In the second draw
this bench alone caught mutants 5 (the set role of a read, ``search_set``
bit 0 held at 1 in bank 2's ``read_search_q``), 6 (the clean run) and 12
(the null_beat run). Mutants 16 and 5 are in the mark's logic. The other
mutants of both draws in ``search_retire`` and ``map_writer`` were caught
by the design's bench, but for 94 of the second draw. The survivors are
given in the following table. They are F0's and F1's survivors drawn again,
outside the mark's logic, and none can be seen at the ports, so no test was
added for them.

.. table:: Surviving mutants of G0

   ========  ==============================================  ================================================
   Mutant    Change                                          Why no port shows it
   ========  ==============================================  ================================================
   27        Bit 0 of bank 2's round-robin mask held at 0    Bit 0 is set only by reset and cleared by any
             in the subtraction                              grant, so one grant after reset goes to another
                                                             context or a cycle passes without a read. Words
                                                             are taken by address and no cycle count is
                                                             promised (A0's mutant 6)
   96        Bank 1's word-on-the-bus term held at 1         The word on the bus is granted again, an extra
                                                             read of the same word, which changes timing and
                                                             power only (the SRAM enable proof's mutant
                                                             target fails on it)
   98        A term of bank 0's low-half search request      Bank 0's low SRAM is clocked without a read,
             held at 1                                       power only (rule (b) of the SRAM enable proof)
   109       ``out_valid_q`` inverted in the voxel input's   Acts only while ``load_ready`` is 0, when the
             ``out_free``                                    voxel input holds nothing (the hold proof)
   17, s2    Bit 8 of bank 1's round-robin mask held at 0    Changes which context is granted first, so
                                                             timing only
   94, s2    ``out_last_q`` without its core reset           Changes ``m_map_tlast`` only while
                                                             ``m_map_tvalid`` is 0 after a core reset, and
                                                             the first beat loaded writes it (F1's 94)
   106, s2   Histogram bucket 13 takes its scan value in     The reset edges after the first clear bucket 14,
             reset as well                                   and every core reset holds ``rst`` for two edges
                                                             or more, so the bucket leaves reset at 0
   107, s2   ``second_drop_q`` inverted in the voxel         A beat whose two voxels are both past the 2,048th
             input's pop                                     leaves in one cycle instead of two. Both are
                                                             dropped and the sticky flag is set either way
   ========  ==============================================  ================================================

The mark path was also mutated by hand. Each change in the following table
was made in a copy of G0's sources, and the search, sort, clean, null_beat
and pad_read runs of seed 1 were made on it in the simulator.

.. table:: Hand mutants of the mark path

   ====  ======================================================  ==================================================
   No.   Change                                                  First failure
   ====  ======================================================  ==================================================
   1     ``tile_error_q`` kept over a core reset                 None, see below
   2     ``sort_error_q`` not cleared at a rotation              sort: a tile marked with no fault of its own
   3     ``tile_error_q`` loaded with 0 at a rotation            sort: tile 1's own sort fault not marked
   4     ``tile_error_q`` kept at a rotation                     search: tile 2 marked for tile 1's step fault
   5     ``sort_error_q`` without the sort event                 sort: tile 1's own sort fault not marked
   6     ``tile_error_q`` without the search event               search: tile 1's own step fault not marked
   7     The sort event of the rotation cycle dropped            None, see below
   8     The end token takes ``sort_error_q``                    search and sort: own faults unmarked, others
                                                                 marked
   9     ``out_mark_q`` without the end flag                     Every run: bit 31 on a beat without ``tlast``
   10    ``m_map_tkeep[3]`` from ``out_mark_q`` alone            Every run: a record beat with ``tkeep`` ``8'h07``
   11    Search errors taken from every set                      sort: tile 0 marked for tile 1's sort fault
   12    Sort errors taken from every set                        search: tile 2 marked for tile 1's step fault
   13    ``read_pad_q`` without ``claim_here``                   pad_read: the step read beside the last claim
                                                                 not marked
   14    ``claim_pad`` without the odd count                     pad_read: the 256-voxel tile's last centre not
                                                                 marked
   15    Both halves of the padding claim kept out               search: the one-voxel tile's centre read not
                                                                 marked
   16    The search event of the rotation cycle taken            None, see below
   17    Bank 3's search errors dropped                          search: tile 4's centre read not marked
   ====  ======================================================  ==================================================

Change 1 cannot be seen at the ports, because the first rotation after a
core reset loads ``tile_error_q`` from the sort window before any end token.
Changes 7 and 16 act only on an event in the rotation cycle, which the
rotation check shows never comes. Change 13 passed every run at first, and
the pad_read run gained the step read beside a claim for it. The last
centre of an even tile was added to the same run for change 14 before that
change was tried, so its outcome without the case was not run.

4 Open Items
============

The bench does not catch a copy without the fix of the design review's row
G0P-1, in which a context takes the padding entry from the last claim's
read without a check of its own. All five tests of seed 1 and pad_read of
seed 2 pass on it with the bench of commit 0a129ca. The review bench's ``pad_share`` case, which times a
flip for that read, fails on that copy as it must (``make g0-review``, 12
cases pass and 3 fail as they must).

Sign-off's mutant check simulates a flat netlist without a
``search_retire`` instance, so the retire stage's observer is not placed
there. The bench then says so on a line of its own and leaves out both
read checks and the check of each fault read's tile by the set roles, and
it watches ``s_vox_tready`` by the weaker rule of section 3. The outcome
of every packet is judged as in the RTL runs, since the owner of each
fault is known from where it was placed. ``make g0-mark-bench`` fails a
run whose log lacks either check's summary line.

No event falls on a rotation's edge in any run, and the bench has no means
of making one from the ports. The specification (section 19.5) says it
cannot occur, and the rotation check holds that in every run. Changes that act only on such an
event (hand mutants 7 and 16) are therefore not seen. The reads counted by
the checks are those of the SRAM model, so a clock gate enabled without a
read is outside them.

The constant-output list of ``signoff/kmb_g0.toml`` still names
``m_map_tdata[31]``, which carries the mark in G0. F1's configuration
leaves it out. The bench makes that bit change in the null_beat, search,
sort and pad_read runs.
