.. ============================================================================
.. bench_f0_faults.rst  Stored-bit faults in F0's SRAMs and the parity flag
.. ============================================================================

=====================================================
Run: Stored-Bit Faults in the SRAMs of Revision F0
=====================================================

1 Bench
=======

Revision F0 keeps each entry in a 34-bit SRAM word with a parity bit over
the key and one over the row and valid flag, checks every half that the
design reads, and raises a sticky flag in ``STATUS`` bit 2. The fault bench
``f0/parity_fault_tb.sv`` tests that path from the ports. It sends tiles of
its own, checks every record of a tile that no fault reached, checks only
the framing of a tile that a fault reached, and reads ``STATUS`` through the
ring after each fault.

The bench flips stored bits through the sign-off model of the SRAM,
``f0/fakeram7_256x34.sv``, without a reference into the design. Each model
instance finds its bank position, set and half in its own instance path and
acts on the requests of the package ``f0/sram_fault_pkg.sv`` that name it.
A flip is made at once or just after the next write of the word, and may
heal after the first read that returns it, so that exactly one read sees it.
The model also counts the reads and writes of the flipped word, which tells
the bench whether a half was read at all. A write replaces the word, and the
output holds the last read through idle edges. The kit's model instead ORs
each write into the word and drives X on an edge with ``ce_in`` low.

Every case runs in mid-traffic. The cases of each run are given in the
following table.

.. table:: Fault cases

   ======  ============================================  =====================  ==========
   Run     Flipped bit                                   Reader                 Flag
   ======  ============================================  =====================  ==========
   search  Word 0, low half, before the rotation         Probe generator only   Set
   search  Entry 63 (word 31, high) after rank 66,       Search steps only      Set, again
           left flipped across a clear                                          after clear
   search  One word ahead of the search in each of the   Probe generator or     Set
           8 SRAMs of each of the 3 sets (24 faults)     search step
   search  Entries 127 and 255, left flipped             Probe generator, once  Set
   search  Entry 318 (word 159, low), left flipped       None                   0
   search  Entry 256 (word 128, low)                     Step 0 only            Set
   search  Entry 319 (word 159, high)                    Step 6 only            Set
   sort    Words 0 to 3 of the load set, both halves     Pass 0                 Set
   sort    Word 40 above a 64-voxel tile                 None, padded over      0
   sort    Word 31, high half, of a 63-voxel tile        None, pass 1 writes    0
   sort    Stale low half of a word that pass 0 mends    None, the mend writes  0
   sort    High half of such a word                      Mend of pass 0         Set
   ======  ============================================  =====================  ==========

Bits are drawn from the key, from the row and valid flag and from the parity
bits in turn. A key bit that a sort read returns stays above the first digit,
because a flipped first digit sends the entry to another bucket than the
load counted. Pass 1 then reads a position that no entry filled, which a
four-state simulator takes as unknown from then on.

The sort run also checks the flag against the other bits and the resets:
``STATUS`` reads 7 after a parity fault in the sort of a 2,049-voxel tile,
one clear takes both flags, a core reset in mid-traffic clears the flag, and
a ring reset leaves it set. Fault-free tiles before, between and after the
faults read 0 in bit 2.

2 Results
=========

The runs were made on F0's sources from the committed ``f0/rtl.patch``. Both runs pass in
the simulator (``make parity-bench``, with the kit's cell models in four
states) on seeds 1 to 8, and in sign-off's two-state simulator. The bench
draws its tiles with its own generator, so both simulators give the same
log lines. ``make
parity-bench-fails`` makes three copies of F0's sources, and the bench fails
on each as it must:

::

   flag never set:             tile 1, set 2, bank 0 low read by pass 0, after the read: STATUS 00000001, expected parity 1
   no check of the high SRAMs: tile 2, set 0, bank 1 high, after the read: STATUS 00000001, expected parity 1
   both halves read:           tile 6, entry 318 was read 10 times

The sign-off model replaces the kit's model in every bench, so the design's
own bench runs on it too. ``signoff run -j 2 signoff/kmb_f0.toml --only
lock,design,bench`` passed its twelve runs with 7,062 cycles a tile and
1.018 cycles a probe. The fault bench stands in ``signoff/kmb_f0.toml`` as an
extra bench with four runs (search and sort, each with seeds 1 and 2), which
take about 1.6 s together. ``--only coverage,mutants`` then gave the figures
in the following table.

.. table:: Coverage and mutants, sign-off's own draw

   =====================  ==================  ========================
   Figure                 All benches         The design's bench alone
   =====================  ==================  ========================
   Lines                  100%                99.8%
   Branches               99.7%               99.4%
   Mutants, all           96.7% (29 of 30)    96.7%
   Mutants, control       85.0% (17 of 20)    85.0%
   =====================  ==================  ========================

No mutant of this draw lies in the parity check or the flag, and 19 were set
aside by rule as changing only idle SRAM pins or unused reads. The four
survivors are two in the bank arbiter (bit 0 of bank 2's round-robin mask,
and the return-bus exclusion of bank 1 held true), one in the voxel input,
and one in bank 0's low-half clock enable of the searched set. The enable
only opens a gate, and the read strobe that qualifies the check also needs
``ce_in``, so no port shows it. F0's enable proof covers it (an enable is off
without a need of its half). Draws with seeds 2 and 3 on an earlier draft of the patch (whose search-half
gates opened for every valid request, a draft that does not stand in the
repository's history) also left no survivor in the parity path.

3 Mutants of the Parity Path
============================

Each change in the following table was made by hand in a copy of F0's
sources, and both runs of the fault bench were made on it.

.. table:: Hand mutants

   ====  ==============================================  ===========================================
   No.   Change                                          First failure
   ====  ==============================================  ===========================================
   1     Read strobe of bank 2, set 1, high held at 0    search: bank 2 high of set 1, flag 0
   2     Read strobe also on writes                      search: entry 318 flags; sort: word 40
   3     Check of bank 0, set 2, low held at 0           search: word 0 by the probe generator
   4     Bank 3 left out of the parity event             search and sort: bank 3, flag 0
   5     Flag never set                                  both runs, first fault
   6     Clear leaves the flag                           both runs, first clear
   7     Core reset leaves the flag                      sort: after the core reset
   8     Clear before set in one cycle                   none (see section 4)
   9     Snapshot of the flag held at 0                  both runs, first fault
   10    ``STATUS`` bit 2 taken from the overflow flag   both runs, first fault
   11    Low half read on every search grant             both runs, records missing
   12    Pass read of the high half on the last word     sort: a record not due
   13    Mend reads the low half too                     sort: stale low half of the mended word
   14    High half written with inverted parity          both runs, fault-free tile flags
   15    Strobe without the gate enable                  none, equivalent
   16    Sort reads both halves                          sort: high half of word 31 read
   ====  ==============================================  ===========================================

Change 15 is equivalent, because every cycle with ``ce_in`` high has its gate
open. Change 7 passes the search run, which has no core reset.

4 Open Items
============

A parity error in the same cycle as the clear must leave the flag set. The
clear reaches the core through a synchronizer about 10 ns after its answer,
and the snapshot is taken at most every few ring cycles, so that cycle cannot
be hit from the ports. The bench leaves entry 63 flipped while a clear goes
in, and the search steps' later reads set the flag again, but a flag whose
clear comes first passes this as well (change 8). A proof on the flag's next
state, as for B1's overflow flag, would cover it.

A flip in the first digit of a key returned by a sort read is not tested, for
the reason given in section 1. A version of the bench that drew such bits
passed seeds 2 and 5 of the sort run, whose faults hit the first digit, in
the two-state simulator, with every tile framed, and stopped in the four-state
simulator with the sort's pending flags unknown.

The stale half that a mend leaves is tested in pass 0 alone. The bench finds
the mended word from the tile's keys and the first digit, and the other
passes' mends would need the same search over later digits.
