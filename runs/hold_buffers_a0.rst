.. ============================================================================
.. hold_buffers_a0.rst  Hold buffers on the scan chains of A0
.. ============================================================================

================================
Run: Hold Buffers on Scan Chains
================================

1 Cause
=======

The A0 database (``runs/layout_route_a0.rst``, run 3) holds 3,418 hold
buffers, 2,678 from the clock tree stage and 740 more from global route.
``flow/report_hold_buffers.tcl`` sorts them by the pins past the end of each
string of buffers and sorts the scan links by where their two clock paths
part. It reads one database at the fast corner, with the parasitics of the
stage, and runs in the layout tool:

::

   HOLD_ODB=build/layout/5_1_grt.odb HOLD_SDC=constraints/func.sdc \
   HOLD_PARASITICS=global_routing HOLD_LIST=5_1_grt.hold \
   HOLD_EARLIER=4_cts.hold HOLD_SLACKS=5_1_grt.slacks \
   $(PNR_CMD) flow/report_hold_buffers.tcl

The hold buffers of A0 are given in the following table by endpoint class.
Nine in ten sit on scan links.

.. table:: Hold buffers of A0 by endpoint class

   ================  ==========  ============  ============
   Endpoint class    After the   After global  New at
                     clock tree  route         global route
   ================  ==========  ============  ============
   Scan input SI     2,557       3,111         555
   Flop data D       34          76            42
   SRAM input        16          83            67
   Logic gate input  71          137           66
   Mixed             0           11            10
   All               2,678       3,418         740
   ================  ==========  ============  ============

Clock skew does not explain them. At the clock tree stage 6,220 of the 7,307
flop-to-flop links had a skew within 2 ps at FF, and 1,787 of those were
buffered all the same:

::

   hold: scan link                   links buffered  buffers
   hold: same leaf                    2375        9        9
   hold: sibling leaves               1179       12       12
   hold: 4 or more apart              2863     2396     2399
   hold: skew -2 to 2                 6220     1787     1789

A link from QN to SI has no logic. At FF its hold slack is the clock to QN
less the hold time, the 8 ps uncertainty and about 10% of the clock latency
that the launch and capture paths do not have in common, because the 5%
derates act on that part in opposite directions and the pessimism removal
takes back only the common part. Within a leaf the link keeps more than the
15 ps margin. Where the two paths part near the root, about 100 ps of
latency is not common, which costs about 10 ps, and the link falls below
the margin. The chains were stitched by location in 5 um bands after global
placement, before the tree existed, and the tree's clusters and gated
branches do not follow those bands. So 2,863 of the 7,317 links joined flops
whose clock paths part four or more cells above them, and 84% of those were
buffered at the clock tree stage.

2 Fix
=====

The clock tree stage now stitches the chains again once the tree is built,
ahead of timing repair. The scan flops are ordered depth first along the
tree from the clock port, the flops of a leaf before the branches below it,
each group starting at the one nearest the last flop in the order. The
``clk`` order is cut into nine chains of equal length. The ports, the chain
lengths and domains and the spare flops stay as they were, and a chain that
would end on a synchronizer's first stage takes another flop last. The
stitch by location after global placement stays, so that the placed design
can be checked.

The hold margin stays at 15 ps. Its derivation is in section 4.

3 Results
=========

Two layouts were built in tree order. Run A took A0's placement and netlist
(``build/synth/kmb.v``, SHA-256 starting 047bce8d130a) and ran the clock tree
to final stages in ``build/layout_hold``. Run B is ``make final`` in
``build/layout_hold_make``, four threads, on a netlist synthesized from the
RTL of the time into the same folder, because the ring node had changed
since ``build/synth`` was written and the floorplan stage refused the old
record. Each ran ``signoff run --only timing``. The results are given in the
following table against A0. Setup is at SS and hold at FF, in ps, and the buffer counts are those of
the global route database unless a stage is named.

.. table:: Before and after

   =====================================  ===========  ===========  ===========
   Item                                   A0 (before)  Run A        Run B
   =====================================  ===========  ===========  ===========
   Hold buffers at the clock tree stage   2,678        157          150
   Hold buffers added at global route     740          225          162
   Hold buffers on scan inputs (SI)       3,111        37           38
   Cells after global route               46,906       43,660       43,473
   Design area (um2)                      14,627       14,451       14,419
   Global route congestion markers        1            1            0
   Detailed router violations             0            0            0
   Flow, final setup WNS                  35.2         38.4         29.5
   Flow, final hold WNS                   12.8         13.0         15.0
   Sign-off setup slack                   42.4         40.4         34.8
   Sign-off hold slack, func and shift    12.5         11.5         14.1
   =====================================  ===========  ===========  ===========

The scan links of A0 and of run A are given in the following table by the
number of clock cells on the capture path below the last cell that the two
paths have in common, at global route.

.. table:: Scan links by clock tree distance, global route

   ===================  ==========  ========  ==========  ========
   Clock cells apart    A0 links    Buffered  Run A       Buffered
   ===================  ==========  ========  ==========  ========
   0 (same leaf)        2,375       9         6,361       21
   1 (sibling leaves)   1,179       13        825         7
   2                    420         30        77          1
   3                    470         120       23          0
   4 or more            2,863       2,547     21          1
   From a scan port     10          7         10          6
   ===================  ==========  ========  ==========  ========

The report of run A at global route reads:

::

   hold: 382 hold buffers in 295 strings, 225 not in the earlier list
   hold: scan input SI                  36       37        7
   hold: SRAM pin                      102      106       88

The remaining hold buffers sit mostly on SRAM inputs and on logic into flop
data pins, which the reorder does not touch. The chain tails now lie where
the tree order ends, away from the scan outputs on the south edge, and the
``func`` output paths to ``scan_out`` are repaired at the clock tree stage.
Their sign-off slack in run A is at least 202.2 ps at SS.

Sign-off of run A and run B, ``--only timing``, passed every item:

::

   PASS  slack        42 of 42 items passed, 421 s
   figures: period_ns=0.937 setup_slack_ns=0.040417 hold_slack_ns=0.011527 ...
   PASS  slack        42 of 42 items passed, 375 s
   figures: period_ns=0.937 setup_slack_ns=0.034831 hold_slack_ns=0.014117 ...

Run B's setup slack is 7.6 ps below A0's. Its worst path lies in the radix
sort of the later netlist, and its flow WNS was 29.5 ps against A0's 35.2 ps
on the older netlist, so the two are not compared path for path.

4 Hold Margin
=============

The flow repairs hold against the sign-off constraints and keeps 15 ps in
hand. ``HOLD_SLACKS`` writes the hold slack of every endpoint at global
route, which was compared with sign-off's at FF endpoint by endpoint
(``timing/func/FF/sta.tsv``). Only the endpoints that the repair leaves near
the margin count, 15 to 25 ps at global route. The largest losses are given
in the following table, in ps.

.. table:: Hold slack lost from global route to sign-off

   ==========================  ==========  ==========  ==========
   Endpoint class              A0          Run A       Run B
   ==========================  ==========  ==========  ==========
   Scan link, flop to flop     6.8         4.6         3.6
   Flop data input             1.2         2.0         0.6
   SRAM input                  2.7         13.4        6.8
   From an input port          3.9         0           9.5
   ==========================  ==========  ==========  ==========

The loss grows with the wire on a path. It reaches 28 ps on SRAM inputs and
36 ps in all, but only where global route reads 60 ps or more. The worst
endpoint of run A at sign-off is an SRAM data input,
``g_bank[2].u_bank.u_set1.u_ram/wd_in[25]``, at 11.5 ps against 24.9 ps at
global route. A margin below its 13.4 ps loss could leave such an input
short, so the margin stays at 15 ps.

The shift paths are repaired together with the ``func`` paths, with
``scan_en`` left free, against 8 ps of uncertainty. The limits give both
clocks 8 ps of hold uncertainty in both modes, and the check at SI does not
depend on the scan enable, so sign-off times the same links in both modes
and found the same hold slack in each. The shift repair therefore uses the
right uncertainty.

5 Not Checked
=============

The chain and shift checks passed on both runs (``make check-chains
check-shift`` with ``CHECK_DEF_FILE`` and ``CHECK_NETLIST`` on each final
database), every chain at 785 to 793 flops and chain 9 at 188. The chain
check's bad input still fails it, and the clock and spare checks passed on
run B. Neither run had a full sign-off, so DRC, LVS, antennas, the static
drop and equivalence are unchecked on the tree order. Run B's netlist comes
from RTL later than A0's, and no bench or equivalence run was made on it
here.
