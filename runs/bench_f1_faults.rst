.. ============================================================================
.. bench_f1_faults.rst  Stored-bit faults and the tile error mark of F1
.. ============================================================================

=====================================================
Run: Stored-Bit Faults and the Tile Error Mark of F1
=====================================================

1 Bench
=======

Release F1 sets bit 31 of the low slot of a packet's ``tlast`` beat when a
read that the tile's records depend on failed its parity check
(specification, section 18). The fault bench ``eco/f1_mark_fault_tb.sv``
(top ``mark_fault_tb``) tests the mark from the ports. It sends tiles of its
own, flips one stored bit at a time through F0's SRAM model and package
(``f0/fakeram7_256x34.sv``, ``f0/sram_fault_pkg.sv``, unchanged), checks
every record of a tile whose own reads had no fault, and reads ``STATUS``
through the ring after each fault, as F0's fault bench does. The bench was
written from the specification. The RTL of the mark was read only to make
the bad copies of section 2.3.

Every packet is judged by the rules given in the following table. A fault
read at edge t is an event at edge t + 2 (specification, section 17.3).

.. table:: Rules for bit 31

   ================================================  ==================================================
   Packet                                            Rule
   ================================================  ==================================================
   Its tile had a faulted read of its own (sort,     Marked, unless the packet is a null beat
   centre read or search step)
   The tile before had a faulted search read         May be marked (case 1)
   The tile after had a faulted sort read whose      May be marked (case 2)
   event came before this tile's end token
   The tile before had a faulted sort read whose     May be marked (case 3)
   event fell on its rotation edge
   Any other packet                                  Not marked
   Every beat                                        Bit 31 only on the ``tlast`` beat, bits 30:27 and
                                                     63:32 zero, a null beat all zero
   ================================================  ==================================================

The bench knows the rotations and end tokens through two observers that it
binds into the design. One in each SRAM model records its reads (``ce_in``
high and ``we_in`` low at its clock edge), by bank, set and half found in its
instance path. One in ``search_retire`` records each end token entering the
record buffer (``rec_valid``, ``rec_end`` and ``rec_ready``) and the rotation
strobe. The searched set is the rotation count modulo 3. With these, the
bench asserts in every run on the RTL that no SRAM of the searched set is
read from two cycles before an end token enters the buffer until the next
rotation (specification, section 18.4), and it checks that each fault read
belongs to the tile that its flip was placed for, by the roles of the sets.

Every fault is placed by timing at the ports, so that the bench runs the
same way where the observers cannot be placed (section 3). The five ways
are the following:

* a flip that heals after the first read that returns it, so that exactly
  one read sees the fault;
* a flip after the records show that the probe generator has left the word
  (rank 66 for entry 63);
* a flip after the tile's last beat, while ``m_map_tready`` is held low so
  that the search before it stalls behind the full record buffer, once the
  tile's sort has ended (2,500 cycles);
* a flip armed to happen just after the next write of the word, where that
  write is the last one before the reads meant (the padding of word 128 or
  word 31, the load write of word 0 of a tiny tile);
* the repeat of a tile after a second core reset, for the tile's last read
  (below).

The last read of a tile's search cannot be known before it happens. The
search run therefore sends two 64-voxel tiles right after a core reset,
with ``m_map_tready`` high and no ring access, and records the last read of
the first tile's set, which nothing else reads before the next reset. After
a second core reset it sends copies of the same two tiles on the same edge,
and flips the recorded word just before the recorded edge. The bench checks
that the flipped word is read at exactly that edge, that it is the repeated
tile's last read, and that the tile is marked.

The fault cases of each run are given in the following table. Bits are drawn
from the key, the row and valid flag and the parity bits by the seed, so
that each of seeds 1 and 2 has all three fields in each half, in both the
searched and the sort sets.

.. table:: Fault cases

   ======  =============================================  ====================  ===========================
   Run     Flipped entry and its tile                     Reader                Packets
   ======  =============================================  ====================  ===========================
   search  Entry 63 of a 256-voxel tile, after rank 66    Search step 6         Own marked, next case 1
   search  Entry 127, output held at the tile's end       Probe generator       Own marked
   search  Entry 256, armed for the padding write         Search step 0         Own marked, next case 1
   search  Entry 0, output held at the tile's end         Probe generator       Own marked, next case 1
   search  Entry 0 of a one-voxel tile in a chain of      Probe generator       Own marked, or a null
           seven under a held ``m_map_tready``                                  beat; next, empty, zero
   search  Entry 63 of a one-voxel tile in the chain,     Search step 6         Own marked, next case 1
           armed for the padding write
   search  Entry 63 of a tile then cut by a core reset    Search step 6         First packet after the
           after about 350 records                                              reset not marked
   search  The last read of a 64-voxel tile, repeated     Search step 0         Own marked, next case 1
           after a second core reset
   sort    Word 0 to 3 of a 64-voxel tile, pass 0, while  Sort                  Own marked, searched
           a 256-voxel tile is searched                                         tile case 2
   sort    A 256-voxel tile's pass 0, after a one-voxel   Sort                  Own marked, one-voxel
           tile's end token                                                     tile not marked
   sort    A 64-voxel tile's pass 0 behind a held         Sort                  Own marked, stalled
           output, the search before it stalled                                 tile case 2
   sort    High half of a word that pass 0 mends          Mend of pass 0        Own marked
   sort    Word 0 low and high of two tiny tiles in a     Sort, pass 0          Own marked
           chain of six under a held ``m_map_tready``
   sort    A 64-voxel tile's pass 0, then a core reset    Sort                  First packet after the
           in mid-packet of the tile on the output                              reset not marked
   sort    A 64-voxel tile's pass 0, then a ring reset    Sort                  Own marked
           and a clear before its end token
   clean   None, 11 tiles of 0 to 256 voxels, 60% ready   None                  None marked
           and a hold of 3,000 cycles
   ======  =============================================  ====================  ===========================

Both fault runs also check the flag as F0's bench does: ``STATUS`` bit 2 is
set after each faulted read, a clear takes it back, a core reset clears it,
a ring reset leaves it, and fault-free stretches read 0. The clear after
each fault comes before the tile's end token, so every mark in the table is
also a mark that a clear did not take away (specification, section 18.5).

2 Results
=========

2.1 Runs in the Simulator
-------------------------

``make mark-bench`` runs the five runs of the sign-off configuration in the
simulator on F1's sources from the committed patches, with the kit's cell
models in four states, in 7 s. Each passes, and each makes the check
of the searched set's reads. The runs are given in the following table.

.. table:: Runs of make mark-bench, commit 813ffc4

   ============  ======  ===============  ==========  ============  =====================
   Run           Cycles  Packets marked   Own faults  Other tile    Most end tokens
                                                      in flight     waiting in the buffer
   ============  ======  ===============  ==========  ============  =====================
   search-1      82,681  12               7           5             7
   search-2      82,585  11               6           5             7
   sort-1        63,833  9                7           2             6
   sort-2        64,242  9                7           2             6
   clean-1       26,367  0                0           0             2
   ============  ======  ===============  ==========  ============  =====================

In search-2 the centre fault of the chain flips key bit 7 of the only voxel
of its tile, so the tile yields no record and is sent as a null beat, all
zero and without a mark (section 4). The cut tile of each fault run ends in
the core reset and is not judged. Seeds 1 to 8 of the search and sort runs
and 1 to 4 of the clean run also pass.

In every run the last read of the searched set came at least 7 edges before
its tile's end token, against the 5 of the specification's reasoning
(section 18.4). The recorded last read of the repeated tile came 1,749 edges
after its rotation and 14 edges (seed 1) or 13 edges (seed 2) before its end
token::

   tile 0 (first after the reset): last read of its set 2580 edges after the reset, bank 2, address 8, halves 01, 1749 edges after its rotation and 14 before its end token
   the last read: read at edge 80563 by the search step, for tile 0
   tile 0 (fault in its last read): marked for its own search step read of set 1 word 32 low (bank 2 address 8, entry 64, bit 16, key) at edge 80563

2.2 Runs in Sign-off
--------------------

Sign-off runs the bench as an extra bench of ``signoff/kmb_f1.toml``, with
the runs ``+test=search``, ``+test=sort``, ``+test=clean``, ``+test=search
+seed=2`` and ``+test=sort +seed=2``. Its two-state simulator gives the same
log lines and cycle counts as the simulator above, and takes 0.16 to 1.04 s
of processor time a run in the coverage and mutant checks of section 3. Note that sign-off's bench check runs only the
design's own bench: the extra bench runs in the coverage and mutant checks.
``signoff run -j 4 signoff/kmb_f1.toml --only lock,design,bench --out
build/signoff/kmb_f1.bench`` passed lock, design (14 of 14 items, with no
layout built) and the design's twelve runs (7,062 cycles a tile, 1.018
cycles a probe).

2.3 Bad Copies
--------------

``make mark-bench-fails`` changes one line of the patched
``search_retire.sv`` in each of four copies of F1's sources. The bench fails
on each as it must, with the lines below.

.. table:: Bad copies

   ===============  =====================================================  ========
   Copy             Change                                                 Run
   ===============  =====================================================  ========
   last_read        ``tile_error_q`` takes the event only while the        search-1
                    probe generator is not done
   wrong_packet     The end token takes ``sort_error_q``, the next         sort-1
                    window's state
   no_reset         The core reset leaves ``sort_error_q``                 sort-1
   early_end        The drained flag leaves out the free contexts          search-1
   ===============  =====================================================  ========

::

   last_read:    tile 0 (fault in its last read): not marked, though its own search step read of set 1 word 32 low (bank 2 address 8, entry 64, bit 16, key) at edge 80563 failed its parity check
   wrong_packet: tile 1 (pass 0 read during a search): not marked, though its own sort read of set 2 word 3 low (bank 3 address 0, entry 6, bit 24, row and valid) at edge 2019 failed its parity check
   no_reset:     tile 0 (first after the reset): marked with no fault in its own reads and none of the other tile in flight
   early_end:    searched set 2 is read within two cycles before the end token at edge 16243

In the last_read copy only the repeated last read goes unmarked. Every other
search fault of the run is read before the probe generator is done. The
wrong_packet copy fails on each of its seven tiles with a sort fault of its
own, whose mark went to the tile before it.

3 Coverage and Mutants
======================

``signoff run -j 4 signoff/kmb_f1.toml --only
lock,design,bench,coverage,mutants --out build/signoff/kmb_f1.mutants`` on
commit 813ffc4 gave the figures in the following table. The second draw
(``--only lock,design,mutants --seed 2 --out
build/signoff/kmb_f1.mutants_seed2``) ran on the same bench before an unused
constant was removed from it.

.. table:: Coverage and mutants of F1

   ======================  ==================  ========================
   Figure                  All benches         The design's bench alone
   ======================  ==================  ========================
   Lines                   100% (920 of 920)   99.8%
   Branches                99.7% (358 of 359)  99.4%
   Mutants, all            96.7% (29 of 30)    96.7%
   Mutants, control        85.0% (17 of 20)    85.0%
   Mutants, all, seed 2    90.0% (27 of 30)    90.0%
   Mutants, control,       85.0% (17 of 20)    85.0%
   seed 2
   ======================  ==================  ========================

The one branch left is the ``else`` of ``vox_in.sv`` line 213. No mutant of
either draw lies in ``sort_error_q``, ``tile_error_q``, the end token's bit
or ``out_mark_q``. The survivors of the first draw are mutants 26 and 96 of
F0's record (the arbiter's round-robin mask and bank 1's word-on-the-bus
term), 98 (bank 0's low-half search request held at 1, which only opens the
low half's gate) and 109 (``vox_in``'s ``out_free``). Those of the second
are 5 (``top_levels``), 6 (an arbiter mask bit), 12 and 107 (``vox_in``), 106
(a histogram reset bit) and 94, the core reset of ``out_last_q`` in
``map_writer``. Mutant 94 shares the output register's reset with
``out_mark_q`` but is not in the mark path. It changes ``m_map_tlast`` only
while ``m_map_tvalid`` is 0 after a core reset, which means nothing at the
port, and the first beat loaded after the reset writes it. Every mutant
caught in either draw was caught first by a run of the design's own bench,
which sign-off tries first.

The mark path was mutated by hand instead. Each change in the following
table was made in a copy of F1's sources, and the search, sort and clean
runs of seed 1 were made on it in the simulator.

.. table:: Hand mutants of the mark path

   ====  ================================================  ===================================================
   No.   Change                                            First failure
   ====  ================================================  ===================================================
   1     ``tile_error_q`` kept over a core reset           None, see below
   2     ``out_mark_q`` kept over a core reset             None, see below
   3     ``tile_error_q`` not loaded at a rotation         search: clean tile 3 marked
   4     ``sort_error_q`` not cleared at a rotation        search: clean tile 3 marked
   5     ``sort_error_q`` without the event                sort: tile 1's own sort fault not marked
   6     ``tile_error_q`` without the event                search: tile 1's own step fault not marked
   7     Offset bit 0 of every record from the mark        clean: a record not due
   8     ``out_mark_q`` without the end flag               clean: bit 31 on a beat without ``tlast``
   9     Bit 31 without ``out_keep_q``                     search: null beat 0000000080000000
   10    The mark in bit 30                                search: malformed record beat
   11    ``tile_error_q`` loaded with 0 at a rotation      sort: tile 1's own sort fault not marked
   12    ``tile_error_q`` cleared when no rotation         search and sort: own faults not marked
   13    ``out_mark_q`` from offset bit 1                  clean: clean tile 0 marked
   14    ``tile_error_q`` blind while the end token waits  None, see below
   ====  ================================================  ===================================================

Changes 1 and 2 cannot be seen at the ports. The first rotation after a core
reset loads ``tile_error_q`` from ``sort_error_q`` before any end token, and
``out_keep_q``, which is reset, holds bit 31 at 0 until the first beat loads
``out_mark_q``. Only the reset of ``sort_error_q`` shows, as the no_reset
copy does. Change 14 drops only events that arrive while an end token waits
for buffer space. Those can come only from the next tile's sort reads, whose
mark section 18.1 allows and does not demand, so the bench takes it as
allowed.

4 Open Items
============

A fault can remove every record of a tile that holds voxels. The tile is
then sent as a null beat, which section 18.2 keeps all zero, so the packet
carries no mark although section 18.1 says that it always does. Run search-2
shows it with a one-voxel tile whose centre key was read with bit 7 flipped.
The specification does not say which rule wins, and the gather engine takes
such a packet as an empty tile. The interface document still gives bits 31:27
of a record slot as 0 and does not describe F1's mark.

Sign-off's mutant check simulates the RTL as a flat netlist that keeps the
ports and the macros' instance names and no other name. The SRAM observers
are placed there too, but the retire stage's observer is not, since no
``search_retire`` instance is left. In the mutant runs the bench says so on a
line of its own, takes the ``tlast`` beat for the end token in case 2,
allows no case 3 mark, and leaves out the check of the searched set's reads.
The check runs in every run on the RTL, in the simulator and in sign-off's
coverage runs. ``make mark-bench`` fails a run whose log lacks the check's
summary line, as the logs of the flat netlist do. The unmutated runs on
sign-off's flat netlist pass, and so do the search, sort and clean runs of
seeds 1 and 2 in the simulator on that netlist.

The bench never makes an event fall on a rotation edge (case 3). A sort read
two edges before a rotation would need the tile's last mend or padding read
to meet the rotation, which the bench cannot time from the ports. Marks of
the other tile in flight are allowed and not demanded, as section 18.1 puts
it, though every case 1 and case 2 that the runs made was marked. A flipped
key bit 4 to 0 in a sort read is not drawn, for the reason given in F0's
record. The check of the searched set's reads counts the reads of the SRAM
model, so it says nothing of clock gate enables without a read, which F0's
enable proof covers.
