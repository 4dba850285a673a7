.. ============================================================================
.. index.rst  Table of layout and sign-off runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder. The runs are
given in the following table. WNS and TNS are setup figures at SS and hold is
the worst hold slack at FF, all in ps. They come from sign-off where a
sign-off run is named, else from the flow's own timing. Overflow is the
global router's, DRC count the detailed router's violations unless the
drc check is named, and area the design area with the SRAMs, or the die
area where so named. The runs of revisions C0 to G0 are timed at 833 ps,
the others at 937 ps. The power of each signed-off run on the workload test
at SS is in ``runs/signoff.csv``. E0's run 1 gave 65.96 mW and F0's run 4
71.02 mW against D0's 92.70 mW (``runs/power_d0.rst``), and F1's sign-off
70.76 mW. The record of F1's ECO stage gives the slack of the new cells'
paths alone, so its runs have no WNS here. F1's proofs are F0's, run on
F1's sources (``runs/proofs_f1.rst``), and its fault bench is recorded in
``runs/bench_f1_faults.rst``. G0's runs 9 to 11 left 8, 4 and 11 gcell
edges over their adjusted capacity, each with free tracks, and run 11 drew
71.67 mW (``runs/layout_g0.rst``), which its sign-off with ``--record``
confirmed (section 10 there). G0's proofs are recorded in
``runs/proofs_g0.rst``. The port mends' runs of B1 to G0 are recorded in
``runs/port_mends.rst``, where G0's new layout leaves 15 gcell edges over
their adjusted capacity, and release 1.7 in ``runs/release_1_7.rst``. Its
row of B1 to G0 gives the worst figure of the seven in each column.

.. table:: Runs

   ===========================  =====================  =======  =======  =====  ========  ==========  =============
   Run                          Stage reached          WNS      TNS      Hold   Overflow  DRC count   Area (um2)
   ===========================  =====================  =======  =======  =====  ========  ==========  =============
   layout_place_a0              3_place (16 contexts)  -16.6    -151.4   n/a    n/a       n/a         54.2% used
   place_select_fanout_a0       3_place (24 contexts)  26.6     0        n/a    n/a       n/a         n/a
   layout_route_a0, run 1       5_2_route, failed      -31.8    -45.1    15.0   1         22          n/a
   layout_route_a0, run 1 (b)   6_final, slack         -29.4    -31.3    12.9   1         0           n/a
   layout_route_a0, run 2       6_final, slack         48.6     0        11.3   0         0           14,627
   layout_route_a0, run 2       full sign-off, FAIL    48.6     0        11.3   0         0 (drc)     14,627
   layout_route_a0, run 3       full sign-off, FAIL    42.4     0        12.5   0         0 (drc)     14,627
   signoff_a0 (run 3)           full sign-off, PASS    42.4     0        12.5   0         0 (drc)     14,627
   hold_buffers_a0, run A       timing sign-off, PASS  40.4     0        11.5   0         0           14,451
   hold_buffers_a0, run B       timing sign-off, PASS  34.8     0        14.1   0         0           14,419
   signoff_a0, section 6        full sign-off, PASS    34.8     0        14.1   0         0 (drc)     14,419
   eco_b1                       full sign-off, PASS    34.8     0        14.1   0         0 (drc)     14,419
   release_1_0, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_0, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   budget_a0                    path stages, PASS      34.8     n/a      n/a    n/a       n/a         n/a
   layout_c0, run 0             5_1_grt, A0's netlist  22.7     0        n/a    n/a       n/a         n/a
   layout_c0, run 1             3_place, failed        n/a      n/a      n/a    n/a       n/a         n/a
   layout_c0, run 2             full sign-off, FAIL    36.6     0        13.8   0         0 (drc)     n/a
   layout_c0, run 3             full sign-off, FAIL    33.6     0        14.8   0         0 (drc)     n/a
   layout_c0, run 4             full sign-off, PASS    33.3     0        15.0   0         0 (drc)     14,524
   release_1_1, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_1, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_1, C0              release run, PASS      33.3     0        15.0   0         0 (drc)     14,524
   layout_c0, run 5             full sign-off, PASS    35.2     0        14.8   0         0 (drc)     n/a
   layout_d0, run 0             1_floorplan, stopped   n/a      n/a      n/a    n/a       n/a         n/a
   layout_d0, run 1             5_1_grt, flow          22.4     0        15.0   0         n/a         n/a
   layout_d0, run 1             full sign-off, FAIL    36.2     0        14.8   0         0 (drc)     22,738 die
   layout_d0, run 2             full sign-off, PASS    37.9     0        7.9    0         0 (drc)     22,738 die
   release_1_2, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_2, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_2, C0              release run, PASS      35.2     0        14.8   0         0 (drc)     n/a
   release_1_2, D0              release run, PASS      37.9     0        7.9    0         0 (drc)     22,738 die
   power_d0                     D0's power read        n/a      n/a      n/a    n/a       n/a         n/a
   layout_e0, run 1             full sign-off, PASS    25.9     0        13.5   0         0 (drc)     22,738 die
   release_1_3, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_3, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_3, C0              release run, PASS      35.2     0        14.8   0         0 (drc)     n/a
   release_1_3, D0              release run, PASS      37.9     0        7.9    0         0 (drc)     22,738 die
   release_1_3, E0              release run, PASS      25.9     0        13.5   0         0 (drc)     22,738 die
   layout_f0, run 1             5_1_grt, flow          18.3     0        15.0   0         n/a         n/a
   layout_f0, run 3             6_final, slack         32.0     0        10.9   0         0           22,738 die
   layout_f0, run 4             full sign-off, FAIL    30.4     0        12.5   0         0 (drc)     22,738 die
   layout_f0, run 4             full sign-off, PASS    30.4     0        12.5   0         0 (drc)     22,738 die
   release_1_4, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_4, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_4, C0              release run, PASS      35.2     0        14.8   0         0 (drc)     n/a
   release_1_4, D0              release run, PASS      37.9     0        7.9    0         0 (drc)     22,738 die
   release_1_4, E0              release run, PASS      25.9     0        13.5   0         0 (drc)     22,738 die
   release_1_4, F0              release run, PASS      30.4     0        12.5   0         0 (drc)     22,738 die
   proofs_f1                    proofs, PASS           n/a      n/a      n/a    n/a       n/a         n/a
   bench_f1_faults              fault bench, PASS      n/a      n/a      n/a    n/a       n/a         n/a
   bench_g0_faults              fault bench, PASS      n/a      n/a      n/a    n/a       n/a         n/a
   eco_f1, runs 1 to 12         ECO stage, stopped     n/a      n/a      n/a    n/a       n/a         n/a
   eco_f1, run 13               ECO stage              n/a      n/a      n/a    n/a       0           n/a
   eco_f1                       full sign-off, PASS    20.8     0        12.5   n/a       0 (drc)     22,738 die
   release_1_5, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_5, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_5, C0              release run, PASS      35.2     0        14.8   0         0 (drc)     n/a
   release_1_5, D0              release run, PASS      37.9     0        7.9    0         0 (drc)     22,738 die
   release_1_5, E0              release run, PASS      25.9     0        13.5   0         0 (drc)     22,738 die
   release_1_5, F0              release run, PASS      30.4     0        12.5   0         0 (drc)     22,738 die
   release_1_5, F1              release run, PASS      20.8     0        12.5   n/a       0 (drc)     22,738 die
   layout_g0, run 9             6_final, slack         22.5     0        10.8   0         0           22,738 die
   layout_g0, run 10            6_final, slack         30.1     0        10.2   0         0           22,738 die
   layout_g0, run 11            6_final, slack, power  48.0     0        7.4    0         0           22,738 die
   layout_g0, run 11            full sign-off, PASS    48.0     0        7.4    0         0 (drc)     22,738 die
   proofs_g0                    proofs, PASS           n/a      n/a      n/a    n/a       n/a         n/a
   release_1_6, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_6, B1              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_6, C0              release run, PASS      35.2     0        14.8   0         0 (drc)     n/a
   release_1_6, D0              release run, PASS      37.9     0        7.9    0         0 (drc)     22,738 die
   release_1_6, E0              release run, PASS      25.9     0        13.5   0         0 (drc)     22,738 die
   release_1_6, F0              release run, PASS      30.4     0        12.5   0         0 (drc)     22,738 die
   release_1_6, F1              release run, PASS      20.8     0        12.5   n/a       0 (drc)     22,738 die
   release_1_6, G0              release run, PASS      48.0     0        7.4    0         0 (drc)     22,738 die
   port_mends, B1               full sign-off, PASS    34.8     0        14.1   0         0 (drc)     14,419
   port_mends, C0               full sign-off, PASS    21.3     0        14.4   0         0 (drc)     n/a
   port_mends, D0               full sign-off, PASS    36.9     0        14.7   0         0 (drc)     22,738 die
   port_mends, E0               full sign-off, PASS    31.0     0        11.9   0         0 (drc)     22,738 die
   port_mends, F0               full sign-off, PASS    36.6     0        14.5   0         0 (drc)     22,738 die
   port_mends, F1               full sign-off, PASS    20.8     0        13.6   n/a       0 (drc)     22,738 die
   port_mends, G0               full sign-off, PASS    48.0     0        7.6    0         0 (drc)     22,738 die
   release_1_7, first           release run, FAIL      36.6     0        14.5   0         0 (drc)     F0's record
   release_1_7, A0              release run, PASS      34.8     0        14.1   0         0 (drc)     14,419
   release_1_7, B1 to G0        release run, PASS      20.8     0        7.6    0         0 (drc)     as port_mends
   ===========================  =====================  =======  =======  =====  ========  ==========  =============
