.. ============================================================================
.. power_d0.rst  Power of revision D0 on the workload at SS
.. ============================================================================

===================================
Run: Power of D0 on the Workload
===================================

1 Run
=====

The figures below are those of the release 1.2 sign-off of D0 (record "Run:
Release 1.2, A0, B1, C0 and D0", section 2). Sign-off took the routed
netlist with its SS parasitics at 833 ps, ran the testbench's workload on it
for 36,313.3 ns (43,593 cycles, six tiles), and computed each leaf instance's
internal, switching and leakage power from that activity with the ASAP7 SS
libraries and the SRAM's view.

The following files of that run were read, from
``/var/cache/release_1_2/signoff/kmb_d0/``: ``report.json``,
``power/instances.tsv``, ``power/power.tcl``, ``power/macro0.lib`` and
``activity/activity.tcl``, with the sign-off limits of D0. No flow,
simulation or power run was made for this record. The tables of sections 3
and 5 were written by ``make power-d0-record
POWER_TSV=/var/cache/release_1_2/signoff/kmb_d0/power/instances.tsv``, which
ran ``flow/power_by_unit.py`` on the instance table and the report and wrote
``runs/power_d0_units.rst``. The SRAM table of section 4 takes each SRAM's
``ce_in`` duty from the activity file and its clock-pin power from the view.
The SRAM figures rest on its typical-only view (0.7 V, 25 C) and are
estimates.

2 Totals
========

The report's power figures are given in the following table, beside the sums
of ``power/instances.tsv`` by cell class (mW).

.. table:: Power by class on the workload at SS (mW)

   ======================  ===========  ===============  ==========
   Figure                  report.json  instances.tsv    Difference
   ======================  ===========  ===============  ==========
   sequential_power_mw          4.3347           4.3347      0.0000
   combinational_power_mw       4.4993           4.4993      0.0000
   clock_power_mw               2.7693           2.7693      0.0000
   macro_power_mw              81.0984          40.5984     40.5000
   power_mw                    92.7017          52.2017     40.5000
   internal_power_mw           45.8477          45.8477      0.0000
   switching_power_mw           4.3536           4.3536      0.0000
   leakage_power_mw             2.0004           2.0004      0.0000
   ======================  ===========  ===============  ==========

The table's 91,576 instances add up to 52.2017 mW. The report's total is
40.5000 mW higher, and the whole difference lies in the macros. It is 12 x
3.375 mW, the fixed power that the limits add to each SRAM (the
specification's 3 mW a SRAM at 1.067 GHz, scaled to 1.2 GHz) on top of the
view's own power. ``macro_power_mw`` therefore holds both the view's
40.5984 mW (43.8% of ``power_mw``) and the fixed 40.5000 mW (43.7%), and
the standard cells make up the remaining 11.6033 mW (12.5%). The report's
``workload_energy_nj`` of 3,366.30 nJ is ``power_mw`` times ``workload_ns``
(36,313.3 ns).

3 Power by Unit
===============

Each instance is given a unit by its hierarchical name, or by the name that
the layout flow gives the cells it adds. The sums by unit are given in the
following table (mW). The share is that of the instances' 52.2017 mW, so
the limits' fixed SRAM power is not in it.

.. table:: Power by unit on the workload at SS (mW)

   =============================  =========  ========  =========  =======  =======  ======
   Unit                           Instances  Internal  Switching  Leakage  Total    Share
   =============================  =========  ========  =========  =======  =======  ======
   SRAMs (12)                            12   38.7793     0.2723   1.5468  40.5984   77.8%
   clock tree and clock gates           843    1.0440     1.6897   0.0367   2.7704    5.3%
   search contexts (24)              11,912    2.9280     0.5992   0.1172   3.6445    7.0%
   search retire                        455    0.0953     0.0247   0.0020   0.1221    0.2%
   radix sort                         8,199    0.7278     0.0414   0.0388   0.8080    1.5%
   top levels                         3,001    0.1494     0.0270   0.0110   0.1873    0.4%
   probe generator                      785    0.2152     0.0132   0.0029   0.2313    0.4%
   map writer                         1,944    0.3573     0.0342   0.0107   0.4022    0.8%
   ring node                            870    0.1098     0.0032   0.0019   0.1149    0.2%
   voxel input                          980    0.2732     0.0019   0.0038   0.2789    0.5%
   bank slices without SRAMs (4)      2,713    0.5639     0.2194   0.0724   0.8557    1.6%
   top-level gates and reset          1,101    0.0975     0.1674   0.0201   0.2850    0.5%
   repair buffers and logic           5,967    0.4320     1.2428   0.1342   1.8090    3.5%
   hold buffers                         463    0.0064     0.0076   0.0004   0.0144    0.0%
   port buffers                         196    0.0040     0.0096   0.0007   0.0143    0.0%
   spare cells                          814    0.0645     0.0000   0.0009   0.0653    0.1%
   fill, decap and taps              51,321    0.0000     0.0000   0.0000   0.0000    0.0%
   other                                  0    0.0000     0.0000   0.0000   0.0000    0.0%
   total                             91,576   45.8477     4.3536   2.0004  52.2017  100.0%
   =============================  =========  ========  =========  =======  =======  ======

The units add up to the table's 52.2017 mW, and no instance fell into other.
The top module's own gates (1,098 cells that synthesis names ``_N_``) and
the core reset synchronizer have a row of their own. The clock tree holds
738 clock buffers (2.3992 mW), the 12 buffers that drive the SRAMs' clock
pins (0.2106 mW), 44 clock-gate cells (0.1595 mW) and the enable gates of
the clock-gate wrappers (0.0011 mW). Its sum is 0.0011 mW above the
report's clock class, because the class counts only the clock-gate cells
and buffers. The 24 contexts take 0.140 to 0.165 mW each. The repair
buffers and logic that the layout flow added cannot be given to a unit by
name, and two thirds of their power is switching.

4 SRAMs and Their Clock Pins
============================

The SRAM's view gives pin ``clk`` one internal power group with
``rise_power`` and ``fall_power`` of 1.345 at both input slews (0.009 and
0.227 ns) and no ``when`` condition. The library's units (1 V, 1 pF) make
that 1.345 pJ on every clock edge, rising or falling, whatever ``ce_in``,
``we_in`` and the address do. The other pins (``ce_in``, ``we_in``,
``addr_in``, ``wd_in`` and ``rd_out``) are charged 0.013 pJ a transition,
and the leakage is 128.9 uW a SRAM.

The clock pins of the twelve SRAMs therefore draw 12 x 1.345 pJ x 2 edges x
1.2 GHz = 38.74 mW. At the workload's clock rate (2.40094e9 edges a second
on each SRAM's ``clk`` in the activity, 1.2005 GHz at 833 ps) this is
3.2293 mW a SRAM and 38.7512 mW for the twelve. The SRAMs' internal power in
the instance table is 38.7793 mW, so the clock pins make 99.93% of it, and
the other pins the remaining 0.0281 mW. The clock pins alone are 95.5% of
the SRAMs' 40.5984 mW, 74.2% of the instances' 52.2017 mW and 41.8% of
``power_mw``.

Each SRAM's ``ce_in`` duty over the workload, the fraction of cycles in
which it reads or writes, is given in the following table with its internal
power and the share of its clock pin (mW).

.. table:: SRAM enable duty and internal power on the workload

   =================================  ===========  ========  =========
   SRAM                               ce_in duty   Internal  Clock pin
   =================================  ===========  ========  =========
   ``g_bank[0].u_bank.u_set0.u_ram``  0.288        3.2312    3.2293
   ``g_bank[0].u_bank.u_set1.u_ram``  0.285        3.2313    3.2293
   ``g_bank[0].u_bank.u_set2.u_ram``  0.290        3.2312    3.2293
   ``g_bank[1].u_bank.u_set0.u_ram``  0.283        3.2313    3.2293
   ``g_bank[1].u_bank.u_set1.u_ram``  0.292        3.2312    3.2293
   ``g_bank[1].u_bank.u_set2.u_ram``  0.286        3.2312    3.2293
   ``g_bank[2].u_bank.u_set0.u_ram``  0.231        3.2320    3.2293
   ``g_bank[2].u_bank.u_set1.u_ram``  0.240        3.2321    3.2293
   ``g_bank[2].u_bank.u_set2.u_ram``  0.238        3.2319    3.2293
   ``g_bank[3].u_bank.u_set0.u_ram``  0.234        3.2320    3.2293
   ``g_bank[3].u_bank.u_set1.u_ram``  0.233        3.2321    3.2293
   ``g_bank[3].u_bank.u_set2.u_ram``  0.241        3.2319    3.2293
   total                              0.262 mean   38.7793   38.7512
   =================================  ===========  ========  =========

An SRAM is enabled in 23% to 29% of the cycles, yet its clock pin is charged
in every cycle, so its internal power hardly depends on its work. Charged
only in the cycles with ``ce_in`` high, the twelve clock pins would come to
about 10.1 mW (the sum of each duty times 3.2293 mW). This figure is
arithmetic on the view and the activity, not a run. The limits' fixed
3.375 mW a SRAM comes on top of the view's 3.38 mW in ``macro_power_mw``.

5 Leakage by Vt Class
=====================

The leakage of each Vt class is given in the following table. Cells are
counted without fill, decap and taps.

.. table:: Leakage by Vt class at SS

   =========  ======  ======  ============  ======
   Vt class   Cells   Share   Leakage (mW)  Share
   =========  ======  ======  ============  ======
   SLVT        5,598   13.9%        0.3285   16.4%
   LVT         7,287   18.1%        0.0768    3.8%
   RVT        27,358   68.0%        0.0484    2.4%
   SRAM view      12    0.0%        1.5468   77.3%
   total      40,255  100.0%        2.0004  100.0%
   =========  ======  ======  ============  ======

The SLVT cells are 13.9% of the cells, as the release's Vt check gave, and
carry 72% of the standard cells' 0.4536 mW of leakage.

6 Not Checked
=============

The power was not computed again. The cell classes of the script are found
by name and cell (clock buffers by name, clock gates, flops and the SRAM),
not by the power tool's own rule. They give the report's sequential,
combinational and clock figures to the last digit on this run, but may part
from them on another. ``power/unannotated.txt`` is empty, so every one of
the 175,553 pins that the power script counted had the workload's activity.
The activity covers the whole workload run, reset and the two warm-up tiles
included, and glitches are not counted. The SRAM's view is typical only, so
its clock-pin energy and leakage at SS are estimates.
