.. ============================================================================
.. model_bank_occupancy.rst  Bank occupancy and search rate, model run
.. ============================================================================

=====================================
Bank Occupancy and Search Rate: Model
=====================================

1 Model
=======

``model/bank_occupancy.sv`` is a cycle model of the search engine as the
specification (*Vinaros-KMB Kernel-Map Builder: Specification*, sections 3 to
7) describes it. It is a plain SystemVerilog program, not the RTL, and every
figure below is an estimate of that model. It covers the design review's
finding DR-10, which asks for each bank's occupancy with read sharing on and
off.

The model builds lidar-like tiles of 256 voxels from a seeded generator of
its own: a sloped ground patch, three boxes and three poles, sampled on their
surfaces with x and y in 0 to 127 and z in 0 to 63. The keys are sorted and
padded to 2,048 entries. ``probe_gen`` reads one word of two centre voxels
with the first claim on its bank and issues the surviving probes of one
centre, one a cycle. Dropped probes cost no cycle and are not searched.
``top_levels`` is a two-cycle pipeline that hands each probe to the lowest
free context. A context makes seven bank steps of two cycles, request and
grant in one cycle and the compare on the return bus in the next. Each bank
grants one read a cycle, round robin over the contexts, and a request for the
word granted in the previous cycle is not eligible. A context is free again
two cycles after its last compare. A copy that issued only the (0, 0, 0)
probe of a one-voxel tile took 18 cycles from issue to retire, as the
specification states.

With sharing on, every context whose request names the word on its bank's
return bus takes it in that cycle, including a request formed in that same
cycle. With sharing off, only the granted requester takes the word, and the
eligibility rule is dropped because it could only delay a request.

The model checks every probe as it finishes. A valid entry with an equal key
must be found exactly when the probe key is in the tile, and the probe of
offset (0, 0, 0) must find its own centre. The compare takes the entry from
the word on the bus, not from the requested index, so a context that takes
the wrong word fails the check. A copy that matched bus words on the bank
alone stopped with exit status 1 and 3,405 errors in one tile.

2 Commands
==========

The table of section 3 was printed by Verilator 5.046, built and run in the
build folder ``build/occupancy`` with one thread:

.. code-block:: sh

   verilator --binary --timing --top-module bank_occupancy \
       --Mdir build/occupancy/verilator --build-jobs 1 --threads 1 \
       model/bank_occupancy.sv
   build/occupancy/verilator/Vbank_occupancy
   build/occupancy/verilator/Vbank_occupancy +same_cycle_take=0

The program reads the plusargs ``+tiles`` (16), ``+voxels`` (256, at most
256), ``+seed`` (1) and ``+same_cycle_take`` (1). The same program under the
team's simulator printed both tables to the last digit. Seeds 2 and 3 moved the rate and tile figures by at most 1.2% and a
bank's occupancy by at most 2.6%.

3 Results
=========

The following table gives the run with default plusargs: 16 tiles of 256
voxels, seed 1, 6,886 searched probes a tile on average. Bank columns are
reads a cycle, which include the probe generator's 128 reads a tile. Reads a
probe count the contexts' reads only. The goals are 2.0 cycles a probe and
16,000 cycles a tile at 16 contexts, scaled by 16/``NUM_CONTEXTS``, and the
tile goal is held against the largest tile.

.. table:: Model estimates, sharing on and off

   ========  =======  ======  ======  ======  ======  =====  ==============  ======  ======  ======
   Contexts  Sharing  Bank 0  Bank 1  Bank 2  Bank 3  Reads  Cycles a probe  Tile    Tile    Tile
                                                      a      (goal)          mean    max     goal
                                                      probe
   ========  =======  ======  ======  ======  ======  =====  ==============  ======  ======  ======
   8         on       0.532   0.526   0.404   0.408   3.89   2.092 (4.00)    14,401  14,606  32,000
   8         off      0.729   0.716   0.540   0.548   7.00   2.772 (4.00)    19,083  19,491  32,000
   16        on       0.752   0.742   0.568   0.575   3.00   1.144 (2.00)    7,878   8,090   16,000
   16        off      0.816   0.802   0.604   0.613   7.00   2.476 (2.00)    17,044  17,476  16,000
   24        on       0.780   0.772   0.594   0.599   2.74   1.003 (1.33)    6,908   6,944   10,667
   24        off      0.832   0.818   0.616   0.626   7.00   2.426 (1.33)    16,705  17,218  10,667
   ========  =======  ======  ======  ======  ======  =====  ==============  ======  ======  ======

Without sharing, banks 0 and 1 carry 2.02 and 1.99 reads a probe at 16
contexts, as the specification predicts from entries 63 and 191, so the rate
sits above 2 cycles a probe at every context count. With sharing the same
banks carry 0.86 and 0.85 reads a probe, and a probe needs 3.0 reads instead
of 7.

The second run (``+same_cycle_take=0``) lets a context take a shared word
only from the cycle after its first request. Probes of one centre are issued
a cycle apart, so this costs much of the sharing, as the following table
shows for sharing on. The unshared lines do not change.

.. table:: Sharing on, word taken a cycle after the first request

   ========  =====  ==============  ======  ======
   Contexts  Reads  Cycles a probe  Tile    Tile
             a      (goal)          mean    max
             probe
   ========  =====  ==============  ======  ======
   8         5.33   2.323 (4.00)    15,989  16,154
   16        3.65   1.286 (2.00)    8,851   9,055
   24        3.02   1.012 (1.33)    6,965   7,035
   ========  =====  ==============  ======  ======

4 Not Modelled
==============

The model leaves out the following, each of which can only lengthen a tile:

* retire contention (one finished probe a cycle), since every finished probe
  is taken at once;
* back-pressure from the map output and the record buffer;
* the sort of the next tile, the rotation and the gap between tiles, since
  each tile starts with every context free;
* resets, the ring and clock gating;
* tiles other than 256-voxel lidar-like ones, so full 2,048-voxel tiles were
  not run.

The figures were not compared with the RTL, which does not exist yet, and
none rests on a timing or SRAM view.

5 Implications
==============

Read sharing is needed for the goals. Without it the model misses both goals
at 16 and 24 contexts (2.48 cycles a probe and 17,476 cycles for the largest
tile at 16), and passes at 8 only because the goals are then twice as loose.
With it, 16 contexts reach 1.14 cycles a probe and about 7,900 cycles a tile,
which leaves a margin of about 40% on 2.0 cycles and 50% on 16,000 cycles for
what section 4 leaves out. The margin holds, at 1.29 cycles a probe, if the
RTL can only take a shared word from the cycle after its request.

The rate at 8 contexts (2.09 cycles a probe) is set by the contexts, eight
probes held for about 17 cycles each. At 24 contexts it is set by the front
end, which issues one probe a cycle (1.003 cycles a probe). The eight contexts
added between 16 and 24 therefore gain only 12% in rate, and the scaled goal
at 24 (1.33 cycles a probe) is met with a margin of about 25%.
