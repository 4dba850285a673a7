.. ============================================================================
.. place_select_fanout_a0.rst  Placed timing before and after the lane selects
.. ============================================================================

=====================================================
Run: Placed Timing at 24 Contexts, Select Fan-out Fix
=====================================================

1 Runs
======

Synthesis and the layout flow through detailed placement ran twice at
``NUM_CONTEXTS`` = 24, four threads, before any timing repair, with the
timing of the placement stage at SS in ``func`` (placement parasitics, ideal
clocks). The first run took the RTL before commit 1a2ffdb, the second the
RTL of that commit. Clock tree and routing were not part of either run.

2 Cause and Fix
===============

The worst path of the first run started at a bank slice's registered
read-data select and ended at a context's candidate register:

::

   Startpoint: g_bank[3].u_bank.search_sel_q[2]
   Endpoint:   g_ctx[11].u_ctx.cand_valid_q
   rebuffer583/Y (INVxp33_ASAP7_75t_R)   slew 303.1   delay 156.4
   _4024_/Y (AO222x2_ASAP7_75t_SL)       delay 138.7
   slack (VIOLATED) -127.8

One select flop drove the 64 gates of its set's read data, and placement
buffered that net with a weak inverter in front of the whole return path.
Each 16-bit lane of the return bus now has its own copy of the selects.

The second path class was the core reset pin to ``m_map_tvalid`` and
``s_vox_tready``. Both handshakes were cleared by the synchronized reset as
well as by their registers, a path from ``rst_n`` through the synchronizer's
set arc and the reset tree to two ports, which has 182 ps between the 40%
budget of ``rst_n`` and the output budgets. Both outputs now come from their
registers alone.

3 Results
=========

The placed timing of the two runs is given in the following table.

.. table:: Placed timing at SS, func (ps)

   =================================  ==========  ==========
   Class                              Before      After
   =================================  ==========  ==========
   Worst of all (WNS)                 -127.8      +26.6
   TNS                                not kept    0
   Bank step 1 (SRAM to context)      +6.3        +52.3
   Bank step 2 (context to SRAM)      +1.4        +26.6
   Sort                               -17.6       +106.6
   Input ports                        -56.8       +51.0
   Output ports                       -56.8       +73.7
   =================================  ==========  ==========

All ten bench runs passed in four states on the changed RTL.
