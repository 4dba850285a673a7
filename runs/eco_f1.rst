.. ============================================================================
.. eco_f1.rst  Release F1 as a metal-only ECO of the routed F0
.. ============================================================================

================================================
Run: Release F1, Metal-only ECO of the Routed F0
================================================

1 Run
=====

``make f1-eco`` applied ``eco/f1_rtl.patch`` and ``eco/f1_tb.patch`` to a
copy of F0's sources, synthesized the patched RTL as the reference netlist
and ran ``flow/eco_f1.tcl`` on F0's routed database, rebuilt from main by
``make f0-final`` with its DEF equal to release 1.4's (SHA-256
e5381610f293). The stage checked the records of both inputs, found the
change sites by query, rewired 17 spare cells, destroyed the wires of every
net whose pins changed, routed those nets again and wrote F1's database,
DEF, netlist, GDS, parasitics, spare table and record to
``build/f1/layout``. It took 9 s, and F1's DEF has SHA-256 7e9a0cb7fa7f. The stage shares its inputs, procedures,
routing and outputs with B1's (``flow/eco_begin.tcl``,
``flow/eco_finish.tcl``), and B1's stage rebuilt from them gave B1's DEF
unchanged (SHA-256 bbbcc65adac0).

The stage found the change sites as given in the following table. Each is
found from register names and the gates around them, and the stage stops
when a site does not have the expected structure.

.. table:: Change sites

   ===============================  =========================================================
   Site                             Found as
   ===============================  =========================================================
   Parity event, complement         The AND4 whose inputs are exactly the QN of the four
                                    ``parity_error_q`` (``u_ring_node._1425_``)
   Rotation, both polarities        Nets of ``rotate_q``'s repeater tree, nearest each gate
   Offset bit 0 to the buffer       The 16 loads of ``offset_q[0]``'s plain net whose only
                                    endpoints are the record buffer's bit 0 (``_5107_``)
   ``end_q``, both polarities       Nets of its repeater tree, nearest the end token's gate
   Load and hold terms              The AO32 before ``out_last_q``: the A input whose fan-in
                                    is neither the head end flag nor the reset is the load
                                    term (``net2797``), and the B input beside the
                                    register's own state is the hold term (``net5872``)
   Held bit 0                       QN of ``held_record_q[0]``
   Bit 31                           The buffer that drives ``m_map_tdata[31]`` from a low
                                    tie (``_7895_``), whose input moves
   Core reset, low in reset         B1's search of the reset tree, nearest each reset gate
   Revision bit 0                   Loads of tie 0 moved to the nearest high tie
   ===============================  =========================================================

2 Spare Cells
=============

The cells used are given in the following table, 17 of the 29 allowed. The
distance is from the spare to the point that it serves. The windows' cells
took group g24 beside the retire stage, and the mark's cells groups g22 and
g23 between the held register and the port's buffer, which the stage places
first, since its paths are the tightest.

.. table:: Spare cells used

   ====================  =====  ========  ============================  ===========================================  ========
   Spare                 Group  Master    Change                        Nets                                         Distance
   ====================  =====  ========  ============================  ===========================================  ========
   spare_g23_invx1_3     g23    INVx1     tlast mark, held bit          A=u_map_writer._0001_ Y=eco_held_bit         8.5 um
   spare_g22_ao22x1_1    g22    AO22x1    tlast mark, held or kept      A1=eco_held_bit A2=eco_mark_take             16.3 um
                                                                        B1=eco_mark_unloaded B2=spare_g22_flop_1_qn
                                                                        Y=eco_tile_mark
   spare_g22_flop_0      g22    SDFHx1    tlast mark, load seen         D=net5872                                    1.9 um
   spare_g22_flop_1      g22    SDFHx1    tlast mark                    D=eco_mark_n                                 3.4 um
   spare_g22_invx1_1     g22    INVx1     tlast mark, no load seen      A=spare_g22_flop_0_qn Y=eco_mark_unloaded    0.9 um
   spare_g22_nor2xp33_3  g22    NOR2xp33  tlast mark, held bit taken    A=eco_mark_unloaded B=eco_record_last_n      1.2 um
                                                                        Y=eco_mark_take
   spare_g22_invx1_3     g22    INVx1     tlast mark, next              A=eco_tile_mark Y=eco_mark_n                 0.8 um
   spare_g23_or2x2_0     g23    OR2x2     tlast beat with a record      A=_0652_ B=_0655_ Y=eco_record_last_n        7.1 um
   spare_g24_flop_0      g24    SDFHx1    sort window error             D=eco_sort_error_next                        12.8 um
   spare_g24_oai21xp5_0  g24    OAI21xp5  sort window, set and hold     A1=spare_g24_flop_0_qn A2=net1151            0.6 um
                                                                        B=u_ring_node._0822_ Y=eco_sort_error_hold
   spare_g24_and2x2_0    g24    AND2x2    sort window, core reset       A=eco_sort_error_hold B=net2988              0.6 um
   spare_g24_flop_1      g24    SDFHx1    tile error                    D=eco_tile_error_next                        1.3 um
   spare_g24_ao22x1_1    g24    AO22x1    tile error, rotation select   A1=net1151 A2=spare_g24_flop_0_qn            2.8 um
                                                                        B1=net1150 B2=spare_g24_flop_1_qn
   spare_g24_nand2xp5_3  g24    NAND2xp5  tile error, set               A=u_ring_node._0822_                         1.2 um
                                                                        B=eco_tile_error_kept_n
   spare_g24_and2x2_1    g24    AND2x2    tile error, core reset        A=eco_tile_error_hold B=net2988              0.9 um
   spare_g24_invx1_3     g24    INVx1     tile error to the end token   A=spare_g24_flop_1_qn Y=eco_tile_error       0.6 um
   spare_g24_ao22x1_0    g24    AO22x1    end token's bit 0             A1=net4299 A2=eco_tile_error B1=net4298      12.5 um
                                                                        B2=_5107_ Y=eco_token_offset_0
   ====================  =====  ========  ============================  ===========================================  ========

``_0652_`` and ``_0655_`` are the QN of ``out_keep_q`` and ``out_last_q``,
``net1151`` and ``net1150`` the rotation and its complement, ``net4299``
and ``net4298`` ``end_q`` and its complement, ``net2988`` a net of the core
reset tree low in reset, and ``u_ring_node._0822_`` the parity event's
complement. The load flag and the mark are held as complements: the flop
``spare_g22_flop_0`` takes the hold term, so its QN is 1 in the cycle after
a load, and ``spare_g22_flop_1`` takes the complement of bit 31. The
spare-gate check (``make f1-gates``) read the table:

::

   PASS spare_gates_used      17 spare cells, gates and flops (at most 29)

3 Routing, Cells and Base Layers
================================

The stage routed 34 nets again: the 16 new ones, the tie nets of the three
groups used, the QN nets of the four spare flops and the nets whose pins
changed, among them the parity event's complement, the rotation, ``end_q``,
the hold term, the held bit, the tie of ``m_map_tdata[31]`` and revision
bits 0 and 4. Sign-off counts 36 rerouted nets. The stage's lines were:

::

   eco: 34 nets to route again
   eco: detailed route took 1 s
   eco: 0 router violations
   eco: 95510 cells, each with the base release's master and place
   eco: 0 slew and 0 capacitance violations

Sign-off's frozen check compared F1's DEF with F0's final DEF and found no
change in placement, clock tree, base layers, outline, pins or pin order:
``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``nets_rerouted`` 36. ``make f1-xor`` XORed the layers
below M1 of F0's and F1's GDS, flattened:

::

   PASS base-layers            17 layers, 7264175 shapes in the reference, 0 layers differ (28 s)
   base layer xor check: PASS

On a copy of the F1 GDS with one standard cell moved by a site (``make
f1-xor-fails``) the check failed, as it must.

``runs/layout_f1_routed.png`` (``make f1-picture``) is the routed F1. At
that scale it cannot be told from F0's (``runs/layout_f0_routed.png``),
since the ECO changed 36 nets of 42,778 and no cell.

4 Development Runs
==================

The mark's cells took thirteen runs of the stage, each 8 to 10 s, before
every path met its limit in the stage's own extracted timing at SS. The
windows' and the end token's cells met theirs in the first run, at +99.7 ps
or more. Each mark run changed the structure for the path that the one
before had missed, as given in the following table. Each run before the
last stopped at a negative slack or a slew over the limit, and none was
signed off.

.. table:: Runs of the mark's cells

   ====  ==============================================  ==========================================  ========
   Run   Structure                                       Worst path                                  Slack
   ====  ==============================================  ==========================================  ========
   1     Flop loaded with AND2(head end, head bit) by    ``rst_n`` bound through the read            -44.4 ps
         an AO22 on the load term                        pointer's decode and the head bit
   2     Head bit straight into the AO22, head end       ``m_map_tready`` through the hold term and  -30.5 ps
         with the hold term in a NOR2                    the weak NOR2
   3     Bit 0 of every loaded beat, AO22 with an        ``rst_n`` bound, head bit; bit 31's NOR2    -26.7 ps
         inverter of the hold term                       driving the 14 um to the port's buffer
   4     NAND2 pairs in place of the AO22                ``m_map_tready``, flop 16 um off            -35.6 ps
   5     Mark placed first, windows after                Slew 427 ps at the rotation net that fed    violation
                                                         both windows' groups
   6     Each gate takes the rotation and event from     Held record (new), then a flop QN through   -29.6 ps
         its nearest net; mark from the held record      an inverter to the port path
   7     Both load flag polarities in flops, AND2 last   Held bit through the far INVxp33 of         -139.5 ps
                                                         ``held_record_q[0]``
   8     Select on complements, NOR2 last                AO22 driving the far mark flop and NOR2     -61.4 ps
   9     Held bit by a spare inverter, AND2 last         Inverter in g24, north of the register      -21.0 ps
   10    That inverter between the register and port     Held bit to ``m_map_tdata[31]``             +0.3 ps
   11    Record-last term folded into the select         ``out_keep_q`` through OR2, NOR2, AO22      -2.0 ps
   12    That OR2 between ``out_keep_q`` and the port    The same path                               +0.8 ps
   13    Kept mark without the record-last term          ``out_keep_q`` to ``m_map_tdata[31]``       +7.8 ps
   ====  ==============================================  ==========================================  ========

Runs 1 to 5 took the mark at the buffer head when a beat loads, as the plan
did. The load term follows ``m_map_tready``, whose input delay leaves it
921 ps into the 1,028 ps of the capture, and the head bit comes from the
read multiplexer, whose decode holds the core reset and reaches the head bit
at 423 ps of the reset's 500 ps bound. No choice of spare gates met both.
From run 6 the mark reads ``held_record_q[0]`` in the cycle after the load,
when it holds the end token, and keeps it in a flop until the next load.
The RTL patch was changed to match, and the design was checked again against
the specification. Runs 6 to 13 then moved cells and polarities for the
output path, which has 306 ps after the clock at the register for the clock
to QN, the logic and the port's buffer. Runs 10 to 13 keep the load flag and the
mark as complements, so every input of the select comes from a QN, and
run 13 drops the record-last term from the kept side, which holds it
already. Run 13 is the run of this record.

5 Timing of the Changed Paths
=============================

The slacks through each spare, from the stage's own extraction and timer,
are given in the following table for the paths into and out of it. Sign-off
(extracted parasitics, 5% OCV) gave the worst figures of section 6.

.. table:: Changed paths, ECO stage (ps)

   ===========================  ========  =======  ========  =======
   Spare's change               SS setup  FF hold  SS setup  FF hold
                                in        in       out       out
   ===========================  ========  =======  ========  =======
   tlast mark, held bit         +26.4     +73.7    +26.4     +73.7
   tlast mark, held or kept     +7.8      +64.3    +7.8      +64.3
   tlast mark, load seen        +71.4     +60.7    +47.1     +25.6
   tlast mark                   +463.9    +66.7    +55.2     +37.1
   tlast mark, no load seen     +47.1     +64.3    +47.1     +64.3
   tlast mark, held bit taken   +7.8      +76.3    +7.8      +76.3
   tlast mark, next             +463.9    +66.7    +463.9    +66.7
   tlast beat with a record     +7.8      +83.9    +7.8      +83.9
   sort window error            +154.3    +56.4    +551.9    +30.1
   tile error                   +108.8    +68.2    +427.2    +27.5
   end token's bit 0            +184.5    +86.5    +184.5    +86.5
   ===========================  ========  =======  ========  =======

The gates of each window share their flop's figures. Sign-off's worst paths
that end at the change are given in the following table.

.. table:: Changed paths, sign-off (ps)

   ==============================================  ======  ========
   Path                                            Corner  Slack
   ==============================================  ======  ========
   ``out_last_q`` to ``tiles_count[31]``, func     SS      +20.8
   ``out_keep_q`` to ``m_map_tdata[31]``, func     SS      +28.3
   ``out_keep_q`` to ``m_map_tdata[31]``, func     FF      +184.0
   Worst hold, func and shift (a scan input)       FF      +12.5
   ==============================================  ======  ========

F0's worst setup path was +30.4 ps. F1's is an F0 path whose start,
``out_last_q``, now also drives the spare OR2 of the record-last term, 7 um
away, and it lost 9.6 ps to that load. The worst slew is 260.2 ps at the
sort window's OAI21 input from the rotation net, against 320 ps.

6 Sign-off
==========

``signoff run -j 8 signoff/kmb_f1.toml --record`` ran on the files of this
run, with the locked bench and ``eco/f1_tb.patch``, F1's fault bench as an
extra bench, both modes and the SS, TT and FF corners, in 1,175 s. It wrote
F1's rows of ``runs/signoff.csv``, so its record check was not applicable.
The verdict line was:

::

   SIGNOFF PASS kmb_f1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table beside F0's of release
1.4 (``runs/release_1_4.rst``). Power and drop take the SRAM's power from
its typical-only view and the specification's 1.8 mW, and paths through the
SRAM rest on that view, so those figures are estimates.

.. table:: Sign-off figures of F1

   ================================  ==========================  ================
   Figure                            F1                          F0
   ================================  ==========================  ================
   Setup slack, func, SS             +20.8 ps at 833 ps          +30.4 ps
   Hold slack, func and shift, FF    +12.5 ps                    +12.5 ps
   Setup slack, shift, SS            +543.0 ps                   +543.0 ps
   Port skew, clk and ring_clk, SS   5.7 ps, 1.0 ps              5.7 ps, 1.0 ps
   Power at SS, workload             70.76 mW (limit 74.1)       70.755 mW
   Static drop at SS                 0.66% (4.19 mV)             0.67%
   Router violations, DRC            0, 0                        0, 0
   Equivalence with the RTL          7,349 of 7,349 registers    as F0's
   Coverage, lines and branches      100.0%, 99.7%               100.0%, 99.7%
   Mutants, all and control          93.3%, 85.0%                96.7%, 85.0%
   Tile time, cycles a probe         7,062, 1.018                7,062, 1.018
   Frozen against F0                 0 cells added, removed,     --
                                     moved or resized; 36 nets
                                     rerouted
   ================================  ==========================  ================

The power rose by 3 uW over F0's in release 1.4, within the rounding of
the figure, because the mark's gates switch only with the output beats and
rotations. Sign-off's mutants survived are 19, 26, 96, 98 and 109, none in
the mark's logic. 26 and 96 are F0's (caught by the arbiter proof and by
``make proof-sram-gate-f1-mutant-fails``). 19, 98 and 109 are new to F1's
draw: bank 0's compare of the sort's read set, bank 0's low-half search
request, and ``vox_in``'s output-free term. None can be seen at the ports.
Proofs in ``make proofs-f1`` show that 19 and 109 cannot act and catch 98,
which only adds clock edges (``runs/proofs_f1.rst``, section 4).

The project's checks on the routed F1 (``make f1-checks f1-xor``) all
passed: the ten chains with all 64 spare flops on them, the four in use
included, the shift
through 7,345 flops, the four-state reset run on the patched RTL and the
routed netlist, the Vt share, 31 spare groups with no cell short, the clock
tree at both corners with the port registers within 3.4 ps of the clock's
mean, the floorplan against D0's pins, and the spare-gate count. Each
bad-input target of the ECO (``make f1-checks-fails``) failed as it must.
``make f1-views`` wrote the hand-off views of F1 and read them back, and
``make f1-views-check-fails`` failed on its bad inputs as it must.

7 Not Checked
=============

The ECO stage's timer and sign-off's differ by up to 20 ps on the mark's
output path (+7.8 against +28.3 ps), and the record takes sign-off's. The
mark's runs of section 4 were judged by the stage's timer alone. No run
targeted the three new survivors on the locked bench. The figures rest on F0's database rebuilt
from main, whose DEF equals release 1.4's.
