.. ============================================================================
.. port_mends.rst  Input rate and busy at a rotation, B1 to G0
.. ============================================================================

=============================================================
Run: Input Rate and Busy at a Rotation, Mended in B1 to G0
=============================================================

1 Faults
========

Two faults at the ports were found in logic that A0 to G0 share. Neither
loses data.

A tile of 2,088 voxels sent as 1,044 beats of two slots, with
``s_vox_tvalid`` held at 1, saw ``s_vox_tready`` at 0 in every other cycle
from beat 1,026 to the end of the tile, 18 cycles for 20 beats, against the
interface's one beat a cycle (section 3.3). ``vox_in`` held a beat whose two
voxels were both dropped at the head of its skid buffer for a second cycle,
so that ``overflow_event`` pulsed once for each dropped voxel. The flag is
sticky, so one event for each such beat serves it, and ``pop`` no longer
waits (``eco/b1_port_rtl.patch``).

``STATUS.busy`` read 0 in a snapshot taken at the ``clk`` edge after the
rotation that starts a tile's search. At that edge the sort returns to its
load state and raises ``rotate``, and the search leaves idle only at the
next edge, so no term of busy was 1 for one cycle. ``rotate`` is now the
fourth term of busy.

The patch is applied after B1's own, so C0 to G0 and F1 take both through
their sources. A0's masks have gone out, and A0 keeps both as errata
(interface, sections 5.3 and 6.3).

2 Tests
=======

The testbench's runs ``port_rate`` and ``busy_rotate`` (``eco/b1_port_tb.patch``,
specification, section 13) are part of the ``directed`` run of B1 to G0 and
F1, since each design file already holds the twelve runs that sign-off
allows. ``make port-bench`` ran both alone in the simulator on the sources
of B1, C0, D0, E0, F0, F1 and G0, and all 14 runs ended with BENCH PASS.
``make port-bench-fails`` ran them on copies of the same sources with the
patch taken out, and every run failed first on its fault::

   B1 port_rate:   s_vox_tready low in cycle 1027 of the tile, after 1026 beats
   B1 busy_rotate: trial 18: STATUS 00000000 read busy 0 (request at 32738.300 ns)
   C0, D0, E0 busy_rotate: trial 3: STATUS 00000000 read busy 0 (request at 7078.300 ns)
   F0, F1, G0 busy_rotate: trial 3 ..., at 7630.328 ns

C0 to G0 and F1 failed ``port_rate`` with the same line as B1. Sign-off's
lock, design and bench checks passed on B1 and G0 with the runs in
``directed`` (``make function-b1``, 168 s of bench, and ``make
function-g0``, 192 s). ``directed`` grew from 156,738 to 286,322 cycles on
B1.

3 B1 and F1 in Metal
====================

``flow/eco_port_mends.tcl`` makes both mends on a routed database, after
B1's or F1's own changes. The patched RTL has no ``second_drop_q``, and the
base's ``pop`` equals the patched one with that register at 1, so every
load of the register but its scan input takes 1. Its QN reaches the
``pop`` logic through an inverter, so both loads take a spare inverter
whose input is the nearest spare group's tie. The search's idle register
reaches the busy snapshot alone through one load, which moves to a spare
AND2 of that net and ``rotate_q``'s QN. The cells added to each ECO are
given in the following table.

.. table:: Spare cells of the mends

   =======  ====================  ========================================  ========  =============
   Release  Spare                 Change                                    Distance  Setup in, ps
   =======  ====================  ========================================  ========  =============
   B1       spare_g6_invx1_3      ``second_drop_q`` held at 1               11.9 um   constant
   B1       spare_g8_and2x2_0     Busy at a rotation, idle and not rotate   7.1 um    305.0
   F1       spare_g17_invx1_0     ``second_drop_q`` held at 1               15.1 um   constant
   F1       spare_g17_and2x2_1    Busy at a rotation, idle and not rotate   17.6 um   191.1
   =======  ====================  ========================================  ========  =============

B1 uses 10 spare cells and F1 19, of the 29 that ``make b1-gates`` and
``make f1-gates`` allow, and both passed. F1's base is F0 laid out from its
sources with ``eco/b1_port_rtl.patch`` taken out (``make f1base-final``),
whose final DEF is release 1.6's F0, e5381610f293, so F1 stays a
metal-only respin of that database. The XOR of the 17 layers below M1 was
empty for both, B1 against A0 (9,474,670 shapes) and F1 against its base
(7,264,175 shapes).

4 Layouts and Sign-off
======================

C0, D0, E0, F0 and G0 were laid out again from their mended sources with
their settings unchanged, each at four threads, and B1 and F1 were made by
their ECO stages. Every run routed with 0 violations. The final DEFs are
given in the following table.

.. table:: Final DEFs

   ========  =============  =============  =========================================
   Release   Before         After          Layout
   ========  =============  =============  =========================================
   A0        747c7507b950   747c7507b950   unchanged
   B1        bbbcc65adac0   d2b122863b13   ECO on A0
   C0        ba49da2f54e2   20e57f79b89a   new run
   D0        01616fc1b46f   ad85d3716de0   new run
   E0        823ae5a756b0   06145af4911e   new run
   F0        e5381610f293   07e20563065c   new run
   F1        7e9a0cb7fa7f   2b4f2bc180d4   ECO on the F1 base, e5381610f293
   G0        78c438d273e4   e182c5196e0d   new run
   ========  =============  =============  =========================================

``signoff run -j 4 --record`` ran on each of the seven, on the layouts of
the table, and each ended with ``SIGNOFF PASS ...: 29 passed``. Their
figures are given in the following table beside release 1.6's. Setup is
the func mode's at SS and 833 ps (B1 at 937 ps), hold the worst at FF, and
the mutants count F0's, F1's and G0's fault benches.

.. table:: Sign-off before and after the mends

   =======  ==========  =====  =========  =====  ==========  =====  ===========  ==========
   Release  Setup (ps)         Hold (ps)         Power (mW)         Mutants (%)
            before      after  before     after  before      after  before       after
   =======  ==========  =====  =========  =====  ==========  =====  ===========  ==========
   B1       +34.8       +34.8  +14.1      +14.1  82.24       82.24  96.7, 95.0   96.7, 90.0
   C0       +35.2       +21.3  +14.8      +14.4  93.16       92.83  96.7, 95.0   96.7, 90.0
   D0       +37.9       +36.9  +7.9       +14.7  92.70       93.03  96.7, 95.0   96.7, 90.0
   E0       +25.9       +31.0  +13.5      +11.9  65.96       66.40  93.3, 95.0   96.7, 90.0
   F0       +30.4       +36.6  +12.5      +14.5  70.76       71.44  96.7, 85.0   93.3, 85.0
   F1       +20.8       +20.8  +12.5      +13.6  70.76       70.76  93.3, 85.0   96.7, 85.0
   G0       +48.0       +48.0  +7.4       +7.6   71.67       71.44  96.7, 85.0   93.3, 85.0
   =======  ==========  =====  =========  =====  ==========  =====  ===========  ==========

The worst func paths of the seven runs, read from their reports by
``flow/signoff_paths.py``, are given in the following table.

.. table:: Worst func paths

   =======  =========  ========  =============================================  ============================================
   Release  Check      Slack     Startpoint                                     Endpoint
   =======  =========  ========  =============================================  ============================================
   B1       setup, SS  +34.8 ps  ``u_radix_sort.pending_valid_q[0]$_DFFE_PP_``  ``u_radix_sort.mend_onehot_q[30]$_DFFE_PP_``
   B1       hold, FF   +14.1 ps  ``u_radix_sort.write_data_q[2]$_DFFE_PP_``     ``g_bank[0].u_bank.u_set2.u_ram``
   C0       setup, SS  +21.3 ps  ``m_map_tready``                               ``u_map_writer.fill[2]$_DFFE_PP_``
   C0       hold, FF   +14.4 ps  ``u_radix_sort.histogram_b[4][8]$_DFF_P_``     ``u_radix_sort.histogram_b[4][9]$_DFF_P_``
   D0       setup, SS  +36.9 ps  ``u_map_writer.records_count[0]$_DFFE_PP_``    ``u_map_writer.records_count[31]$_DFFE_PP_``
   D0       hold, FF   +14.7 ps  ``u_retire.after_last_q[0]$_DFFE_PP_``         ``u_top_levels.s1_row_q[7]$_DFFE_PP_``
   E0       setup, SS  +31.0 ps  ``m_map_tready``                               ``u_map_writer.out_last_q$_DFFE_PP_``
   E0       hold, FF   +11.9 ps  ``u_radix_sort.write_data_q[10]$_DFFE_PP_``    ``g_bank[1].u_bank.u_set0.u_ram``
   F0       setup, SS  +36.6 ps  ``g_bank[1].u_bank.u_set0.u_high``             ``g_ctx[12].u_ctx.cand_row_q[6]$_DFFE_PP_``
   F0       hold, FF   +14.5 ps  ``ring_in_data[11]``                           ``u_ring_node.in_data_q[11]$_DFF_P_``
   F1       setup, SS  +20.8 ps  ``u_map_writer.out_last_q$_DFFE_PP_``          ``u_map_writer.tiles_count[31]$_DFFE_PP_``
   F1       hold, FF   +13.6 ps  ``scan_in[1]``                                 ``u_top_levels.next_q[254]$_DFFE_PP_``
   G0       setup, SS  +48.0 ps  ``g_bank[1].u_bank.u_set2.u_low``              ``g_ctx[15].u_ctx.select_q[7]$_DFFE_PP_``
   G0       hold, FF   +7.6 ps   ``ring_in_data[16]``                           ``u_ring_node.in_data_q[16]$_DFF_P_``
   =======  =========  ========  =============================================  ============================================

C0's worst setup path moved to ``m_map_tready`` into the map writer's
output register, +21.3 ps, within the same 833 ps clock. E0's to G0's power
stays within the 74.1 mW goal. Each revision's mutants were drawn anew from its changed
RTL. F0's new survivor 19 and G0's 20 widen bank 0's compare of the sort's
read set with set 1 to set 3, which the sort roles proof shows never comes
(``make proof-sort-roles-f0`` in ``make proofs`` and ``make
proof-sort-roles-g0`` in ``make proofs-g0``, each with its failing
inputs). The mutant report names the source line and not the value of the
loop's ``s``. The compare with set 2 would stop every sort read of set 2 in
bank 0, which the records would show, so the survivor was taken to be the
compare with set 1, as F1's mutant 19 was. The new control survivor 109 of B1 to E0 inverts ``load`` in
the state update of context 11, which then stays busy and is never given a
probe. It costs one context of 24 and keeps its group's clock running, so
only the rate and the power change, and no test was added: the rate stays
far inside the goal, and no port-level figure of the specification tells 23
working contexts from 24.

5 G0's Global Route
===================

G0's global route leaves 15 gcell edges over capacity, each by one track,
all in the band's M2 and M4 under the contexts' broadcast nets, against 11
on the earlier layout (``make g0-mouth-congestion``). The goal of none stays
open in ``signoff/pending``. The busiest mouth, South 2, carries 95 nets on
33% of its free tracks.

6 Continuous Integration
========================

``.ci/run`` ran in a clean clone of commit b634753 with only ``PATH`` in its
environment and ``CI_CORES=6``, while the first release attempt shared the
machine. All 57 steps passed, ``port-bench`` and
``port-bench-fails`` among them (40 s each), in 1,770 s as ``make ci``
timed it. Each lane had one core. The time is not a figure of 15
cores.

7 Not Run
=========

The sign-off runs of this record took the testbench before the port runs
joined ``directed``. The release run gives the bench with them on every
level. Gate-level simulation of the new runs was not run here. The mutants
were not run against the new runs.
