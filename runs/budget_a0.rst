.. ============================================================================
.. budget_a0.rst  Worst paths of A0 broken into budget stages
.. ============================================================================

=========================================
Run: Path Stages of A0 for the Budgets
=========================================

1 Run
=====

``flow/path_stages.tcl`` ran in the timer (``sta``) on the routed A0 of
release 1.0, through its make target:

::

   make path-stages THREADS=4 STAGES_SPEF=build/signoff/kmb/parasitics/SS.spef \
     STAGES_LABEL="A0, release 1.0, routed, sign-off SS parasitics"

The target takes ``LAYOUT_DIR`` (here ``build/layout``) and ``SDC_FUNC``
(here ``constraints/func.sdc``), gives 833 ps as the period at which the
slack is also shown, and wrote ``build/budget/path_stages.rpt``. The run
took about three minutes on four threads and ended with ``path stages:
PASS``. Its inputs are given in the following table.

.. table:: Inputs

   ==============================  ==========================================  ============
   Input                           File                                        SHA-256
   ==============================  ==========================================  ============
   Netlist                         ``build/layout/6_final.v``                  6c78987c6bc1
   Parasitics, SS                  ``build/signoff/kmb/parasitics/SS.spef``    d65ec817433a
   DEF, for the spans              ``build/layout/6_final.def``                747c7507b950
   Constraints                     ``constraints/func.sdc``                    4d89731155e5
   Constraints, sourced by it      ``constraints/common.sdc``                  20dedd8f181a
   Port-delay procedures           ``/opt/signoff/sdc.tcl``                    bda790724a69
   Script                          ``flow/path_stages.tcl``                    79bbcf96547b
   ==============================  ==========================================  ============

The netlist is the one that the final stage's record lists. The parasitics
are those that the sign-off run of ``runs/signoff_a0.rst``, section 6,
extracted from the same DEF, whose report.json records 747c7507b950 for
``build/layout/6_final.def``. With them the block's worst setup path is
+34.8 ps, as in that run. The libraries are the kit's SS views that
``flow/settings.tcl`` lists.

For each class the script finds the worst setup path at SS in ``func`` between
the registers and ports that its instance patterns select, and breaks its
arrival into stages by the instance hierarchy that it passes. A wire between
two units is a stage of its own. Cells without hierarchy, which are the layout
flow's repair cells and the netlist's top-level gates, count with the unit on
both sides of them. It times the same start and end pins again with the
derates off and checks that the path keeps its pins, and then with the path's
cells moved to LVT, or to SLVT where they are slower, hold buffers left as
they are. It counts the endpoints of each class that would miss 833 ps with
the same delays and the Vt of the cells in their fan-in, and reads the
placement of the path's cells from the DEF. It fails when a pattern matches
nothing, a class has no path, a loaded driver has no parasitics, or the stages
do not add up to the timer's own arrival and required times within 0.01 ps.

The same target times a revision at another period by its own layout folder
and constraints, for example ``make path-stages LAYOUT_DIR=...
SDC_FUNC=... STAGES_SPEF=... STAGES_DIR=...``.

2 Results
=========

The worst path of each class is given in the following table. At 833 is the
slack with the period at 833 ps and the same delays. Short is the number of
the class's endpoints that would then miss. OCV is the slack that the same
path gains with the derates off. In LVT and in SLVT are the slacks at 937 ps
with the path's cells moved to that Vt. The block class is the whole
``clk`` path group, whose worst path is the radix sort's.

.. table:: Worst path of each class at SS, func (ps)

   ==============  ======  ======  =====  ====  ======  =======
   Class           Slack   At 833  Short  OCV   In LVT  In SLVT
   ==============  ======  ======  =====  ====  ======  =======
   cycle1          61.7    -42.3   399    63.2  97.3    167.5
   cycle1_address  63.9    -40.1   5      42.3  255.0   356.2
   cycle2_sram     65.5    -38.5   52     52.2  79.7    133.9
   cycle2_bus      50.4    -53.6   47     49.9  105.8   135.8
   cycle2_arbiter  42.5    -61.5   22     47.1  165.1   213.3
   top_levels      85.5    -18.5   16     43.0  150.2   217.7
   sort            34.8    -69.2   45     43.5  271.4   394.5
   sort_sram       133.3   29.3    0      49.3  298.2   385.2
   vox_in          119.9   15.9    0      38.5  143.0   174.5
   vox_ready       306.1   202.1   0      10.5  364.0   397.2
   map_ready       95.8    -8.2    1      36.6  121.0   135.9
   map_out         189.3   85.3    0      11.8  253.1   290.0
   ring_in         5034.1  5034.1  0      19.1  5058.5  5070.8
   ring_out        4978.1  4978.1  0      10.6  5036.5  5069.6
   block           34.8    -69.2   544    43.5  271.4   394.5
   ==============  ======  ======  =====  ====  ======  =======

The ends of each worst path are given in the following table, without the
flops' name suffixes.

.. table:: Start and end of each worst path

   ==============  ===========================================  ============================================
   Class           Start                                        End
   ==============  ===========================================  ============================================
   cycle1          ``g_bank[0].u_bank.u_set0.u_ram/rd_out[0]``  ``g_ctx[4].u_ctx.select_q[7]/D``
   cycle1_address  ``g_ctx[7].u_ctx.select_q[7]/QN``            ``g_ctx[7].u_ctx.done_q/D``
   cycle2_sram     ``g_ctx[18].u_ctx.index_q[3]/QN``            ``g_bank[2].u_bank.u_set1.u_ram/addr_in[1]``
   cycle2_bus      ``g_bank[3].u_bank.ret_addr_q[4]/QN``        ``g_bank[3].u_bank.u_set2.u_ram/addr_in[5]``
   cycle2_arbiter  ``g_bank[3].u_bank.ret_addr_q[1]/QN``        ``g_bank[3].u_bank.after_last_q[23]/D``
   top_levels      ``u_probe_gen.dz_q[0]/QN``                   ``u_top_levels.s1_cand_row_q[4]/D``
   sort            ``u_radix_sort.pending_valid_q[0]/QN``       ``u_radix_sort.mend_onehot_q[30]/D``
   sort_sram       ``u_radix_sort.search_set_q[1]/QN``          ``g_bank[2].u_bank.u_set0.u_ram/addr_in[1]``
   vox_in          ``s_vox_tvalid``                             ``u_vox_in.ready_q/D``
   vox_ready       ``u_vox_in.ready_q/QN``                      ``s_vox_tready``
   map_ready       ``m_map_tready``                             ``u_map_writer.read_pointer[1]/D``
   map_out         ``u_map_writer.out_valid_q/QN``              ``m_map_tvalid``
   ring_in         ``ring_in_data[6]``                          ``u_ring_node.in_data_q[6]/D``
   ring_out        ``u_ring_node.out_data_q[9]/QN``             ``ring_out_data[9]``
   ==============  ===========================================  ============================================

The report's header gives the block's cells: 39,532, of which 29,989 RVT,
6,414 LVT and 3,129 SLVT (7.92%). The 544 short endpoints of the block lie
404 in the contexts, 56 at SRAM inputs, 45 in the radix sort, 22 in the bank
slices, 16 in the top levels and one in the map writer. Their fan-in holds
17,066 cells outside the clock network, 10,229 RVT, 4,198 LVT and 2,639 SLVT.

3 Stages by Class
=================

In each table SS is the delay with the sign-off derates, Library the same
pins with the derates off, and SLVT the same pins with the path's cells in
SLVT where the path kept its pins. The skew line is the launch latency less
the capture latency, before the pessimism removal. A port path counts from
the latency of the reference register of its delay. Span is the Manhattan
distance between the first and last pin of the stage. The block class is not
repeated, since its worst path is the radix sort's.

3.1 cycle1
----------

Bank step cycle 1, SRAM read data to the context and probe registers. The
worst path runs from ``g_bank[0].u_bank.u_set0.u_ram/rd_out[0]`` to
``g_ctx[4].u_ctx.select_q[7]/D``. Its stages are given in the following table.

.. table:: Stages of cycle1 (ps)

   ======================================  =====  ======  =========  ======  =======  ======
   Stage                                   Cells  R/L/SL  Span (um)  SS      Library  SLVT
   ======================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                              269.9   257.0    269.9
   clock to output, fakeram_256x64         1                         239.8   218.0    239.8
   wire, SRAM to top level                                74.3       10.0    9.5      10.0
   top level                               1      0/1/0   0.0        72.6    69.2     57.9
   wire, top level to repair buffers                      31.3       4.6     4.4      4.6
   repair buffers                          1      0/1/0   0.0        55.4    52.8     45.2
   wire, repair buffers to g_ctx[4].u_ctx                 46.4       7.7     7.4      7.7
   g_ctx[4].u_ctx                          12     2/4/6   20.2       380.5   362.4    314.2
   setup, SDFHx1 R                                                   36.5    36.5     22.0
   capture clock latency                                             -218.4  -229.9   -218.4
   clock reconvergence pessimism removal                             -13.3   -5.1     -13.3
   uncertainty                                                       30.0    30.0     30.0
   slack                                                             61.7    124.9    167.5
   skew, launch less capture latency                                 51.5    27.1     51.4
   ======================================  =====  ======  =========  ======  =======  ======

3.2 cycle1_address
------------------

Bank step cycle 1, return address and arrival to the context registers. The
worst path runs from ``g_ctx[7].u_ctx.select_q[7]/QN`` to
``g_ctx[7].u_ctx.done_q/D``. Its stages are given in the following table.

.. table:: Stages of cycle1_address (ps)

   =====================================  =====  ======  =========  ======  =======
   Stage                                  Cells  R/L/SL  Span (um)  SS      Library
   =====================================  =====  ======  =========  ======  =======
   launch clock latency                                             257.7   245.4
   clock to output, SDFHx2 R              1      R                  118.1   112.5
   g_ctx[7].u_ctx                         14     14/0/0  39.7       684.0   651.4
   setup, SDFHx1 R                                                  32.7    32.7
   capture clock latency                                            -219.0  -230.6
   clock reconvergence pessimism removal                            -30.3   -10.6
   uncertainty                                                      30.0    30.0
   slack                                                            63.9    106.2
   skew, launch less capture latency                                38.6    14.8
   =====================================  =====  ======  =========  ======  =======

3.3 cycle2_sram
---------------

Bank step cycle 2, context registers to the SRAM inputs. The worst path runs
from ``g_ctx[18].u_ctx.index_q[3]/QN`` to
``g_bank[2].u_bank.u_set1.u_ram/addr_in[1]``. Its stages are given in the
following table.

.. table:: Stages of cycle2_sram (ps)

   =================================================  =====  ======  =========  ======  =======
   Stage                                              Cells  R/L/SL  Span (um)  SS      Library
   =================================================  =====  ======  =========  ======  =======
   launch clock latency                                                         256.7   244.4
   clock to output, SDFHx1 L                          1      L                  72.2    68.7
   g_ctx[18].u_ctx                                    1      0/1/0   1.6        55.3    52.7
   wire, g_ctx[18].u_ctx to top level                                27.8       6.2     5.9
   top level                                          1      0/0/1   0.0        28.0    26.7
   wire, top level to g_bank[2].u_bank                               1.4        0.3     0.3
   g_bank[2].u_bank                                   13     1/3/9   18.1       469.9   447.5
   wire, g_bank[2].u_bank to g_bank[2].u_bank.u_set1                 50.2       4.0     3.8
   g_bank[2].u_bank.u_set1                            1      0/0/1   0.0        44.1    42.0
   wire, g_bank[2].u_bank.u_set1 to hold buffers                     39.3       2.1     2.0
   hold buffers                                       1      1/0/0   0.0        85.7    81.7
   wire, hold buffers to SRAM                                        1.5        0.4     0.4
   setup, fakeram_256x64                                                        50.0    50.0
   capture clock latency                                                        -220.0  -231.6
   clock reconvergence pessimism removal                                        -13.3   -5.1
   uncertainty                                                                  30.0    30.0
   slack                                                                        65.5    117.6
   skew, launch less capture latency                                            36.6    12.8
   =================================================  =====  ======  =========  ======  =======

3.4 cycle2_bus
--------------

Bank step cycle 2, bank slice registers to the SRAM inputs. The worst path
runs from ``g_bank[3].u_bank.ret_addr_q[4]/QN`` to
``g_bank[3].u_bank.u_set2.u_ram/addr_in[5]``. Its stages are given in the
following table.

.. table:: Stages of cycle2_bus (ps)

   =================================================  =====  ======  =========  ======  =======
   Stage                                              Cells  R/L/SL  Span (um)  SS      Library
   =================================================  =====  ======  =========  ======  =======
   launch clock latency                                                         263.8   251.3
   clock to output, SDFHx4 R                          1      R                  91.9    87.5
   g_bank[3].u_bank                                   16     8/4/4   9.7        631.2   601.1
   wire, g_bank[3].u_bank to g_bank[3].u_bank.u_set2                 12.4       0.9     0.9
   g_bank[3].u_bank.u_set2                            1      0/0/1   0.0        54.5    51.9
   wire, g_bank[3].u_bank.u_set2 to SRAM                             31.5       5.6     5.3
   setup, fakeram_256x64                                                        50.0    50.0
   capture clock latency                                                        -223.0  -234.7
   clock reconvergence pessimism removal                                        -18.2   -6.5
   uncertainty                                                                  30.0    30.0
   slack                                                                        50.4    100.3
   skew, launch less capture latency                                            40.8    16.5
   =================================================  =====  ======  =========  ======  =======

3.5 cycle2_arbiter
------------------

Bank step cycle 2, any register to the bank slice registers. The worst path
runs from ``g_bank[3].u_bank.ret_addr_q[1]/QN`` to
``g_bank[3].u_bank.after_last_q[23]/D``. Its stages are given in the following
table.

.. table:: Stages of cycle2_arbiter (ps)

   =====================================  =====  ======  =========  ======  =======
   Stage                                  Cells  R/L/SL  Span (um)  SS      Library
   =====================================  =====  ======  =========  ======  =======
   launch clock latency                                             263.5   250.9
   clock to output, SDFHx4 R              1      R                  84.3    80.3
   g_bank[3].u_bank                       18     12/3/3  22.1       749.0   713.4
   setup, SDFHx1 R                                                  20.3    20.3
   capture clock latency                                            -227.5  -239.4
   clock reconvergence pessimism removal                            -25.2   -8.1
   uncertainty                                                      30.0    30.0
   slack                                                            42.5    89.6
   skew, launch less capture latency                                36.0    11.5
   =====================================  =====  ======  =========  ======  =======

3.6 top_levels
--------------

Top levels, to their registers. The worst path runs from
``u_probe_gen.dz_q[0]/QN`` to ``u_top_levels.s1_cand_row_q[4]/D``. Its stages
are given in the following table.

.. table:: Stages of top_levels (ps)

   =====================================  =====  ======  =========  ======  =======
   Stage                                  Cells  R/L/SL  Span (um)  SS      Library
   =====================================  =====  ======  =========  ======  =======
   launch clock latency                                             255.1   243.0
   clock to output, SDFHx1 L              1      L                  95.2    90.7
   wire, u_probe_gen to u_top_levels                     2.6        0.5     0.5
   u_top_levels                           18     4/11/3  28.8       683.2   650.6
   setup, SDFHx1 R                                                  33.6    33.6
   capture clock latency                                            -218.5  -230.0
   clock reconvergence pessimism removal                            -27.6   -9.9
   uncertainty                                                      30.0    30.0
   slack                                                            85.5    128.6
   skew, launch less capture latency                                36.6    12.9
   =====================================  =====  ======  =========  ======  =======

3.7 sort
--------

Radix sort, to its registers. The worst path runs from
``u_radix_sort.pending_valid_q[0]/QN`` to
``u_radix_sort.mend_onehot_q[30]/D``. Its stages are given in the following
table.

.. table:: Stages of sort (ps)

   =====================================  =====  ======  =========  ======  =======  ======
   Stage                                  Cells  R/L/SL  Span (um)  SS      Library  SLVT
   =====================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                             254.4   242.3    254.4
   clock to output, SDFHx1 R              1      R                  115.0   109.5    70.3
   u_radix_sort                           16     16/0/0  9.2        717.6   683.4    416.1
   setup, SDFHx1 R                                                  32.6    32.6     19.0
   capture clock latency                                            -217.8  -229.3   -217.9
   clock reconvergence pessimism removal                            -29.6   -9.9     -29.6
   uncertainty                                                      30.0    30.0     30.0
   slack                                                            34.8    78.4     394.5
   skew, launch less capture latency                                36.6    13.0     36.6
   =====================================  =====  ======  =========  ======  =======  ======

3.8 sort_sram
-------------

Radix sort registers to the SRAM inputs. The worst path runs from
``u_radix_sort.search_set_q[1]/QN`` to
``g_bank[2].u_bank.u_set0.u_ram/addr_in[1]``. Its stages are given in the
following table.

.. table:: Stages of sort_sram (ps)

   ===============================================  =====  ======  =========  ======  =======  ======
   Stage                                            Cells  R/L/SL  Span (um)  SS      Library  SLVT
   ===============================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                                       255.2   243.0    255.2
   clock to output, SDFHx2 R                        1      R                  125.6   119.6    70.2
   wire, u_radix_sort to repair buffers                            5.1        0.8     0.8      0.9
   repair buffers                                   1      1/0/0   0.0        58.2    55.5     34.2
   wire, repair buffers to top level                               31.6       4.4     4.2      4.4
   top level                                        2      2/0/0   0.3        91.3    87.0     51.7
   wire, top level to repair buffers                               5.6        0.7     0.6      0.7
   repair buffers                                   2      2/0/0   2.1        150.3   143.1    85.8
   wire, repair buffers to g_bank[2].u_bank.u_set0                 1.2        0.1     0.1      0.2
   g_bank[2].u_bank.u_set0                          3      2/0/1   4.1        194.3   185.1    126.2
   wire, g_bank[2].u_bank.u_set0 to hold buffers                   53.9       3.2     3.0      3.2
   hold buffers                                     1      1/0/0   0.0        75.6    72.0     75.3
   wire, hold buffers to SRAM                                      1.3        0.4     0.4      0.4
   setup, fakeram_256x64                                                      50.0    50.0     50.0
   capture clock latency                                                      -223.3  -235.0   -223.3
   clock reconvergence pessimism removal                                      -13.3   -5.1     -13.3
   uncertainty                                                                30.0    30.0     30.0
   slack                                                                      133.3   182.5    385.2
   skew, launch less capture latency                                          31.9    8.0      32.0
   ===============================================  =====  ======  =========  ======  =======  ======

3.9 vox_in
----------

Voxel input ports to registers. The worst path runs from ``s_vox_tvalid`` to
``u_vox_in.ready_q/D``. Its stages are given in the following table.

.. table:: Stages of vox_in (ps)

   ========================================  =====  ======  =========  ======  =======
   Stage                                     Cells  R/L/SL  Span (um)  SS      Library
   ========================================  =====  ======  =========  ======  =======
   launch clock latency, reference register                            254.6   242.4
   input external delay                                                380.0   380.0
   input driver                                                        0.0     0.0
   wire, port to port buffers                               1.5        1.8     1.7
   port buffers                              1      0/0/1   0.0        17.8    17.0
   wire, port buffers to u_vox_in                           0.2        0.0     0.0
   u_vox_in                                  8      3/4/1   15.9       296.0   282.0
   setup, SDFHx1 R                                                     52.0    52.0
   capture clock latency                                               -215.2  -226.5
   clock reconvergence pessimism removal                               0.0     0.0
   uncertainty                                                         30.0    30.0
   slack                                                               119.9   158.4
   skew, launch less capture latency                                   39.4    16.0
   ========================================  =====  ======  =========  ======  =======

3.10 vox_ready
--------------

Registers to ``s_vox_tready``. The worst path runs from
``u_vox_in.ready_q/QN`` to ``s_vox_tready``. Its stages are given in the
following table.

.. table:: Stages of vox_ready (ps)

   =========================================  =====  ======  =========  ======  =======  ======
   Stage                                      Cells  R/L/SL  Span (um)  SS      Library  SLVT
   =========================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                                 251.9   239.9    251.9
   clock to output, SDFHx1 R                  1      R                  107.4   102.3    61.4
   wire, u_vox_in to top level                               15.8       0.7     0.7      0.7
   top level                                  1      1/0/0   0.0        31.4    29.9     17.7
   wire, top level to port buffers                           0.8        0.1     0.1      0.1
   port buffers                               1      1/0/0   0.0        83.6    79.6     52.0
   wire, port buffers to port                                1.4        0.5     0.5      0.5
   output external delay                                                380.0   380.0    380.0
   capture clock latency, reference register                            -254.6  -242.4   -254.6
   clock reconvergence pessimism removal                                0.0     0.0      0.0
   uncertainty                                                          30.0    30.0     30.0
   slack                                                                306.1   316.6    397.2
   skew, launch less capture latency                                    -2.7    -2.6     -2.7
   =========================================  =====  ======  =========  ======  =======  ======

3.11 map_ready
--------------

``m_map_tready`` to registers. The worst path runs from ``m_map_tready`` to
``u_map_writer.read_pointer[1]/D``. Its stages are given in the following
table.

.. table:: Stages of map_ready (ps)

   ========================================  =====  ======  =========  ======  =======  ======
   Stage                                     Cells  R/L/SL  Span (um)  SS      Library  SLVT
   ========================================  =====  ======  =========  ======  =======  ======
   launch clock latency, reference register                            254.6   242.4    254.6
   input external delay                                                470.0   470.0    470.0
   input driver                                                        0.0     0.0      0.0
   wire, port to port buffers                               1.7        2.5     2.4      2.5
   port buffers                              1      0/0/1   0.0        23.6    22.5     23.6
   wire, port buffers to u_map_writer                       35.4       2.7     2.6      2.7
   u_map_writer                              6      1/1/4   1.9        185.6   176.7    158.7
   wire, u_map_writer to hold buffers                       0.2        0.0     0.0      0.0
   hold buffers                              2      2/0/0   0.6        58.8    56.0     58.6
   wire, hold buffers to u_map_writer                       0.4        0.0     0.0      0.0
   setup, SDFHx1 R                                                     31.9    31.9     19.0
   capture clock latency                                               -218.5  -230.0   -218.6
   clock reconvergence pessimism removal                               0.0     0.0      0.0
   uncertainty                                                         30.0    30.0     30.0
   slack                                                               95.8    132.4    135.9
   skew, launch less capture latency                                   36.0    12.4     36.0
   ========================================  =====  ======  =========  ======  =======  ======

3.12 map_out
------------

Registers to the map output ports. The worst path runs from
``u_map_writer.out_valid_q/QN`` to ``m_map_tvalid``. Its stages are given in
the following table.

.. table:: Stages of map_out (ps)

   =========================================  =====  ======  =========  ======  =======  ======
   Stage                                      Cells  R/L/SL  Span (um)  SS      Library  SLVT
   =========================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                                 255.1   242.9    255.1
   clock to output, SDFHx1 R                  1      R                  107.4   102.2    61.6
   wire, u_map_writer to top level                           1.6        0.1     0.1      0.2
   top level                                  1      1/0/0   0.0        45.5    43.4     26.8
   wire, top level to port buffers                           33.6       2.7     2.6      2.7
   port buffers                               1      1/0/0   0.0        91.0    86.7     54.7
   wire, port buffers to port                                1.9        0.5     0.4      0.5
   output external delay                                                470.0   470.0    470.0
   capture clock latency, reference register                            -254.6  -242.4   -254.6
   clock reconvergence pessimism removal                                0.0     0.0      0.0
   uncertainty                                                          30.0    30.0     30.0
   slack                                                                189.3   201.1    290.0
   skew, launch less capture latency                                    0.5     0.5      0.5
   =========================================  =====  ======  =========  ======  =======  ======

3.13 ring_in
------------

Ring input ports to registers. The worst path runs from ``ring_in_data[6]`` to
``u_ring_node.in_data_q[6]/D``. Its stages are given in the following table.

.. table:: Stages of ring_in (ps)

   ========================================  =====  ======  =========  ======  =======  ======
   Stage                                     Cells  R/L/SL  Span (um)  SS      Library  SLVT
   ========================================  =====  ======  =========  ======  =======  ======
   launch clock latency, reference register                            152.0   144.8    152.0
   input external delay                                                4500.0  4500.0   4500.0
   input driver                                                        0.0     0.0      0.0
   wire, port to port buffers                               1.4        1.6     1.6      1.7
   port buffers                              1      1/0/0   0.0        29.1    27.7     19.2
   wire, port buffers to u_ring_node                        1.5        0.1     0.1      0.1
   u_ring_node                               1      1/0/0   0.0        31.6    30.1     18.8
   wire, u_ring_node to hold buffers                        1.4        0.1     0.1      0.1
   hold buffers                              1      1/0/0   0.0        44.7    42.6     44.8
   wire, hold buffers to u_ring_node                        0.7        0.0     0.0      0.0
   setup, SDFHx1 R                                                     34.3    34.3     20.2
   capture clock latency                                               -127.7  -134.4   -127.7
   clock reconvergence pessimism removal                               0.0     0.0      0.0
   uncertainty                                                         300.0   300.0    300.0
   slack                                                               5034.1  5053.1   5070.8
   skew, launch less capture latency                                   24.4    10.4     24.3
   ========================================  =====  ======  =========  ======  =======  ======

3.14 ring_out
-------------

Registers to the ring output ports. The worst path runs from
``u_ring_node.out_data_q[9]/QN`` to ``ring_out_data[9]``. Its stages are given
in the following table.

.. table:: Stages of ring_out (ps)

   =========================================  =====  ======  =========  ======  =======  ======
   Stage                                      Cells  R/L/SL  Span (um)  SS      Library  SLVT
   =========================================  =====  ======  =========  ======  =======  ======
   launch clock latency                                                 151.3   144.1    151.3
   clock to output, SDFHx1 R                  1      R                  83.4    79.4     47.2
   wire, u_ring_node to top level                            1.4        0.0     0.0      0.0
   top level                                  1      1/0/0   0.0        45.2    43.0     28.3
   wire, top level to port buffers                           2.8        0.2     0.2      0.2
   port buffers                               1      1/0/0   0.0        93.4    88.9     54.8
   wire, port buffers to port                                1.4        0.5     0.5      0.5
   output external delay                                                4500.0  4500.0   4500.0
   capture clock latency, reference register                            -152.0  -144.8   -152.0
   clock reconvergence pessimism removal                                0.0     0.0      0.0
   uncertainty                                                          300.0   300.0    300.0
   slack                                                                4978.1  4988.7   5069.6
   skew, launch less capture latency                                    -0.8    -0.7     -0.7
   =========================================  =====  ======  =========  ======  =======  ======

4 What the Run Shows
====================

The plan's bank-step budget was short in logic and long in wire. In cycle 1
the read multiplexer is one AO222 per bit, which synthesis placed at the top
level of the netlist, 74 um of wire from the SRAM pin. The return bus is
78 um with one repair buffer and costs 67.7 ps against the 120 ps planned.
The context then takes 380.5 ps in 12 cells, five of them restructured by
the layout flow's repair: 116.8 ps to select the bank and half of the entry
(an AO32 and an OR4) and 263.7 ps to compare the key and choose the next
select. The plan gave both 150 ps.

In cycle 2 the bank slice takes 469.9 ps in 13 cells. Read off the netlist's
connections, 149.0 ps of it is the test of the request against the word on the
bus (to an OA33 whose output feeds the priority chain and the grant gate),
233.7 ps the round robin and the grant (to an AO32 whose output, a grant, fans
out to nine gates, the address gates among them), and 87.2 ps the address
multiplexer (to the OR3 that drives the role multiplexers of the three sets
and ``ret_addr_q``). This split is a reading of the netlist, not a figure of
the script. The plan gave the arbiter 150 ps and the address multiplexer 90
ps. The same test and round robin make the two other cycle 2 classes, from
``ret_addr_q`` to the SRAM inputs (+50.4 ps) and to the grant pointer (+42.5
ps), which is the worst path of the bank step. The return address class of
cycle 1 is 14 RVT cells in the context, from its select register through the
choice of the bus address to the arrival test.

The derates cost 42.3 to 63.2 ps on the internal classes, 36.6 and 38.5 ps on
the core's input ports and 10.5 and 11.8 ps on its output ports, where the
reference latency of the capture takes the same late derate as the launch and
the two cancel. With library delays the two worst bank-step paths keep 124.9
and 117.6 ps.

At 833 ps with the same delays 544 endpoints miss, and every internal class
but the radix sort's path to the SRAMs is short. The Vt what-ifs show the
size of that lever on each worst path. In cycle 1, which kept its pins, the
read multiplexer went from 72.6 to 57.9 ps (0.80) and the repair buffer from
55.4 to 45.2 ps (0.82), both from LVT. In the radix sort, which also kept
its pins, 16 RVT cells went from 717.6 to 416.1 ps (0.58) and the launching
flop's clock to QN from 115.0 to 70.3 ps (0.61). The other classes moved to
other pins once their path was faster, so only their slack between the same
ends is given. With SLVT every worst path has slack at 833 ps, the least
being the context request to the SRAMs (+29.9 ps) and the word on the bus
(+31.8 ps). With LVT alone cycle 1 (-6.7 ps) and the context request
(-24.3 ps) still miss. The fan-in of the short endpoints holds about 14,400
RVT and LVT cells, against room for about 9,500 more SLVT cells under the
32% limit, so C0 cannot take SLVT everywhere in those cones. The
specification, section 12.1.1, derives C0's budget from these figures.

Of the ports, the voxel inputs keep +15.9 ps at 833 ps and ``m_map_tready``
misses by 8.2 ps, while the outputs keep more than 85 ps. The input paths
start at the reference register's late latency and end at a register's
early latency, which puts 36 to 39 ps of skew into their budget. The core
reset is not a class of the script. The setup report of the sign-off run
(``build/signoff/kmb/timing/func/SS/setup.rpt``) gives its worst path, from
``rst_n`` to ``u_map_writer.held_record_q[22]``, +93.7 ps against a bound of
562.2 ps, 60% of the period. At 833 ps the bound is 499.8 ps, which leaves
+31.3 ps with the same delays.

5 Parasitics of the Flow
========================

The same target ran with the layout flow's own parasitics
(``build/layout/6_final.spef``, 37e6fbdf6efb), with ``STAGES_DIR`` at
``build/budget/flow_spef``. The slack of each class with both sets is given
in the following table. The flow's extraction reads 0.2 to 12.5 ps below
sign-off's, so it errs on the safe side, and the budget uses sign-off's.

.. table:: Slack by parasitics (ps)

   ==============  ======  ========  ==========
   Class           Flow    Sign-off  Difference
   ==============  ======  ========  ==========
   cycle1          60.3    61.7      1.4
   cycle1_address  54.7    63.9      9.2
   cycle2_sram     54.8    65.5      10.7
   cycle2_bus      39.6    50.4      10.8
   cycle2_arbiter  34.9    42.5      7.6
   top_levels      77.7    85.5      7.8
   sort            29.6    34.8      5.2
   sort_sram       120.8   133.3     12.5
   vox_in          114.0   119.9     5.9
   vox_ready       305.9   306.1     0.2
   map_ready       92.8    95.8      3.0
   map_out         188.1   189.3     1.2
   ring_in         5032.9  5034.1    1.2
   ring_out        4974.9  4978.1    3.2
   block           29.6    34.8      5.2
   ==============  ======  ========  ==========

6 Failing Inputs
================

``make path-stages-fails THREADS=4 STAGES_SPEF=build/signoff/kmb/parasitics/SS.spef``
ran the script on two bad inputs, and both failed with exit 1 and no report:

::

   path stages: FAIL sort: pattern sort (u_sort.*) matches no register
   path stages failed on the bad input sort_pattern, as it must
   path stages: FAIL 1 loaded drivers have no parasitics in build/budget/bad_input/one_net_less.spef, such as clk
   path stages failed on the bad input one_net_less, as it must

The first replaces the sort's instance pattern with one that names no
instance. The second drops the first net, the clock's, from the parasitics.

7 Not Run or Not Checked
========================

* Only setup at SS in ``func`` was broken into stages. Hold at FF, the TT
  corner and the ``shift`` mode were not.
* Each class gives its worst path only. The short counts and the fan-in
  cover the class, but the next paths of a class may have another
  structure.
* The Vt what-ifs move the cells of one path in the timer only. They do not
  resize, place or repair, and their effect on hold was not checked. The
  fan-in count is an upper bound on the cells that a Vt change may touch.
* The clock, reset and test ports are not classes. The figure for the core
  reset comes from the sign-off run's report, not from this script.
* Spans are Manhattan distances between cell origins in the DEF, and between
  the SRAM pins' centres taken from its LEF, not routed lengths.
* The split of the bank slice's stage into the test, the arbiter and the
  address multiplexer was read off the netlist by hand.
* Every figure on a path through an SRAM rests on its typical-only view and
  is an estimate.
