# Vinaros-KMB kernel-map builder

`kmb` builds the kernel map of a sparse 3x3x3 convolution for a lidar
detection accelerator. It takes the active voxels of one tile on a 64-bit
AXI4-Stream, sorts them by Z-order key with a radix sort in SRAM, searches the
sorted tile for the 27 neighbours of every voxel, and sends one record
(offset, input row, output row) for each neighbour found on a second 64-bit
AXI4-Stream. A 32-bit register ring on its own clock reads status and counters.
The block is hardened flat in ASAP7 at 1.067 GHz with twelve 256x64 SRAMs.
Release A0 is the database that masks go out from, and release B1 is its
metal-only respin with two fixes made from spare cells. Revision C0 is B1's
function at 1.2 GHz (833 ps) in A0's die and pins, D0 is C0 in a die 15%
smaller, E0 is D0 with a clock gate ahead of each SRAM, and F0 is E0 with
parity on every stored entry, in 24 SRAMs of 256x34. Release F1 is F0
respun in metal only, from spare cells, with a tile error mark on the last
beat of each packet whose tile met a parity error. Revision G0 is the next
stepping of F0 on all layers, with that mark made exact, a lost-tile beat
for a marked tile without a record, and every SRAM channel closed to
global placement.

![Routed G0 layout](runs/layout_g0_routed.png)

The routed A0, C0, D0, E0, F0 and F1 are pictured in
[runs/layout_routed.png](runs/layout_routed.png),
[runs/layout_c0_routed.png](runs/layout_c0_routed.png),
[runs/layout_d0_routed.png](runs/layout_d0_routed.png),
[runs/layout_e0_routed.png](runs/layout_e0_routed.png),
[runs/layout_f0_routed.png](runs/layout_f0_routed.png) and
[runs/layout_f1_routed.png](runs/layout_f1_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan and of the signed-off A0 in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The release run, the sources of
each revision and the open items, each with its reason and the record or
proof that bears on it, are in [doc/status.rst](doc/status.rst). Every make
target and what `make ci` runs are in [doc/commands.rst](doc/commands.rst).
Runs are recorded under [runs/](runs/index.rst).

## Status

Release 1.6 is signed off. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from a clean checkout of commit 87d9886 with an empty build folder and
gave `SIGNOFF PASS` on all eight releases, A0 to G0, with every project
check passing, F1's XOR against F0 empty and the DEFs of A0 to F1 equal to
release 1.5's (`runs/release_1_6.rst`). G0's own goal of no gcell edge over
capacity at global route is open (below). Later commits added proof targets
to `make proofs-g0` and changed documents and run records.

## Targets and results

The targets of the specification against the measured results of each
revision are given below. Each figure names the run record under `runs/`
that gave it: `release_1_1` for A0 and B1 (their final DEFs are release
1.0's, and the layout flow rebuilds them bit for bit), `layout_c0` run 5
for C0, `layout_d0` run 2 for D0, `layout_e0` run 1 for E0, `layout_f0`
run 4 for F0, `eco_f1` for F1 and `layout_g0` run 11 for G0, whose
sign-off rows are in `runs/signoff.csv`. The release 1.6 run rebuilt all eight with the same
figures, but the mutant figures of F1 and G0, which it gives for the
design's own bench alone (`release_1_6`). The release 1.4 run rebuilt the same six DEFs and gave
the same sign-off figures, but F0's power (`release_1_4`), and the release
1.5 run rebuilt all seven, F1's included, with the same figures
(`release_1_5`). B1 shares A0's
placement, clock tree and base layers, and F1 shares F0's, so the figures
that only those set are the same in both columns. C0 to G0 are timed at
833 ps, A0 and B1 at 937 ps. G0 misses one goal of its own, no gcell edge
over capacity at global route: 11 edges stay over by one track each, in the
band's M2 and M4 under the contexts' broadcast nets, after five trials, and
detailed routing ends with none (`runs/layout_g0.rst`, section 6; the row
in `signoff/pending`).

| Target | Specification | A0 | B1 | C0 | D0 | E0 | F0 | F1 | G0 |
|---|---|---|---|---|---|---|---|---| --- |
| Setup, func, SS | slack >= 0 | +34.8 ps at 937 ps | +34.8 ps at 937 ps | +35.2 ps at 833 ps | +37.9 ps at 833 ps | +25.9 ps at 833 ps | +30.4 ps at 833 ps | +20.8 ps at 833 ps | +48.0 ps at 833 ps |
| Hold, func and shift, FF | slack >= 0 | +14.1 ps | +14.1 ps | +14.8 ps | +7.9 ps | +13.5 ps | +12.5 ps | +12.5 ps | +7.4 ps |
| Setup, shift, SS (10 ns) | slack >= 0 | +676.6 ps | +676.6 ps | +594.5 ps | +593.8 ps | +586.3 ps | +543.0 ps | +543.0 ps | +569.8 ps |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | 6,974 cycles | 6,972 cycles | 6,972 cycles | 6,972 cycles | 7,062 cycles | 7,062 cycles | 7,062 cycles |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | 1.007 | 1.008 | 1.008 | 1.008 | 1.018 | 1.018 | 1.018 |
| Die area | A0, B1, C0: 26,900 to 26,903 um2; D0 to G0: at most 22,866 um2, 3:2 | 26,901.8 um2 (200.88 x 133.92 um) | same die | same die | 22,737.8 um2 (184.68 x 123.12 um) | D0's die | D0's die | F0's die | F0's die |
| Starting utilization | 53% (A0); D0 near 62% | 53.13% | same | 53.28% | 63.19% | 63.12% | 66.73% | F0's | 66.67% |
| Placed cells | estimated at about 50,000; the measured size is stated (specification, section 2.1) | 39,532 | 39,532 | 41,043 | 40,243 | 40,903 | 42,206 | 42,206 (F0's) | 41,165 |
| SLVT share | <= 32% of cells | 7.92% | 7.92% | 11.96% | 13.91% | 8.15% | 10.22% | F0's | 26.13% |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | met | met, A0's pins | met, A0's pin order | met, D0's pins | met, D0's pins | met, F0's pins | met, F0's pins |
| Spare cells | about 2%, every cell within 25 um | 2.62%, farthest 20.54 um | the same, 8 of them used | 2.53%, farthest 21.70 um | 1.95%, farthest 22.28 um | 1.92%, farthest 22.27 um | 2.06%, farthest 22.03 um | F0's, 17 of them used | 2.04%, farthest 21.78 um |
| Spare gates of the respin | under 30 | | 8 | | | | | 17 | |
| Frozen against A0 (E0, F0: against D0; F1, G0: against F0's final DEF) | B1: placement, clock tree, base layers, outline, pins, pin order; C0: outline, pins, pin order; D0: pin order; E0, F0, G0: outline, pins, pin order; F1: as B1 | | 0 added, moved, removed, resized; 23 nets rerouted | kept | kept | kept | kept | 0 added, moved, removed, resized; 36 nets rerouted | outline, pins, pin order kept |
| XOR of the layers below M1 | empty | | empty, 17 layers | | | | | empty, 17 layers | |
| Clock skew over all registers, sign-off at SS (`release_1_4`) | not limited | 19.6 ps | 19.6 ps | 18.5 ps | 16.9 ps | 32.7 ps | 18.7 ps | 18.7 ps (`eco_f1`) | 19.0 ps (`layout_g0`) |
| Port register skew on `clk`, sign-off, func at SS (`release_1_4`) | within 5% of the period | 6.7 ps | 6.8 ps | 6.5 ps | 5.1 ps | 17.9 ps | 5.7 ps | 5.7 ps (`eco_f1`) | 5.5 ps (`layout_g0`) |
| Port register skew on `ring_clk`, sign-off, func at SS (`release_1_4`) | within 5% of the period | 3.2 ps | 3.3 ps | 2.0 ps | 4.8 ps | 3.6 ps | 1.0 ps | 1.0 ps (`eco_f1`) | 0.8 ps (`layout_g0`) |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | no global route, 0, 0 | 11 gcell edges over capacity at global route (goal 0, open), 0, 0 |
| Static IR drop, 3 mW a SRAM (3.375 mW in C0, D0 and E0, 1.8 mW a 256x34 SRAM in F0 to G0) | <= 2.5% a rail | 0.85% at SS | 0.85% at SS | 0.96% at SS | 1.04% at SS | 0.70% at SS | 0.67% at SS | 0.66% at SS | 0.67% at SS |
| Power, workload test at SS | E0 to G0: at most 74.1 mW (80% of D0's); others not limited | 82.2 mW at 937 ps (`signoff_a0`) | 82.2 mW at 937 ps (`eco_b1`) | 93.2 mW (`layout_c0` run 5) | 92.7 mW (`layout_d0` run 2) | 65.96 mW (`layout_e0` run 1) | 71.02 mW (`layout_f0` run 4), 70.76 mW (`release_1_4`) | 70.76 mW | 71.67 mW |
| Coverage, lines and branches | >= 90% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% with the fault bench (`bench_f0_faults`); 99.8%, 99.4% on the locked bench alone (`layout_f0` run 4) | 100.0%, 99.7% with the mark bench; 99.8%, 99.4% on the locked bench alone | 100.0%, 99.7% with the fault bench (`bench_g0_faults`); 99.8%, 99.4% on the locked bench alone |
| Mutants, all and control | >= 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 93.3%, 95.0% | 96.7%, 85.0% with the fault bench (`bench_f0_faults`) and alone (`layout_f0` run 4) | 93.3%, 85.0% with the mark bench and alone | 96.7%, 85.0% with the fault bench; 93.3%, 85.0% alone |
| Revision field (`ID` 7:0) | one a revision | `8'hA0` | `8'hB1` | `8'hC0` | `8'hD0` | `8'hE0` | `8'hF0` | `8'hF1` | `8'h10` |
| CI, clean clone | about 20 minutes | 831 s, 55 steps passed on 15 cores, clean clone of 69eca43 (`ci_g0`) | | | | | | | |

Every figure on a path through an SRAM, and power and drop, rest on the
SRAM's typical-only view and are estimates. E0's to G0's power rest on the
view's clock-pin energy ([doc/status.rst](doc/status.rst), section 3). The DRC deck ran on a
sample of each die's windows (59 of 294 for A0's die, 50 of 247 for D0's),
and LVS traces metal to the pins with the SRAMs as black boxes. The sign-off
records quote the worst setup path of each mode at SS and the worst hold
path at FF (`runs/signoff_a0.rst`, `runs/eco_b1.rst`, `runs/layout_c0.rst`,
`runs/layout_d0.rst`, `runs/layout_e0.rst`, `runs/layout_f0.rst`,
`runs/layout_g0.rst`).

## Building

The tools that the flow needs are named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs. The machine's `signoff`
command is the project's sign-off and must be installed. A release is signed
off only when one `make signoff` run gives `SIGNOFF PASS` on every revision
and the project's checks pass. `build/` may be an empty folder or a link to
one. The XORs of B1 and F1 in `make signoff`, `make b1-xor` and `make f1-xor`
run under the Python that `PYTHON_EXE` names in the environment, which must
have the klayout module; with `PYTHON_EXE` unset the XOR fails.

A user starts from the commands in the following table. Every other
target and the steps of `make ci` are given in
[doc/commands.rst](doc/commands.rst), and every clean clone that CI was
timed on in [doc/status.rst](doc/status.rst), section 4.

| Command | Result |
|---|---|
| `make ci` | The continuous-integration checks, which `.ci/run` calls |
| `make c0-final` to `make g0-final` | Synthesis and layout of C0, D0, E0, F0 or G0 at 833 ps to GDS, in `build/c0/` to `build/g0/` |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, SDC, netlist and SPEF of the eight revisions, in `views/` under each layout folder |
| `make signoff` | A0 to GDS with B1 from it, side by side with C0 to F0 and G0 to GDS and F1 from F0, the eight sign-offs side by side, five at a time, their worst-path excerpts, and then for each revision the project's checks, the hand-off views with their read-back and the failing inputs of both, and the XORs of B1 and F1; it checks that the files that sign-off judged are unchanged after the checks and lists the stages that ran, each of which must run once; `SIGNOFF_FLAGS=--release` for a release, which starts from an empty `build/` |

`THREADS` sets the thread count of every tool (4 unless given).
