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

Release 1.7 is signed off. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from a clean checkout of commit 1750c61 with an empty build folder and
gave `SIGNOFF PASS` on all eight releases, A0 to G0, with every project
check passing and the XORs of B1 against A0 and of F1 against its base
empty (`runs/release_1_7.rst`). A first attempt from commit b634753 failed
F0's record check, whose recorded rows were still those of the layout
without the port mends. G0's own goal of no gcell edge over capacity at
global route is open (below). Later commits changed documents and run
records.

## Targets and results

The targets of the specification against the measured results of each
revision are given below. Each figure names the run record under `runs/`
that gave it: `release_1_1` for A0 (its final DEF is release 1.0's, and the
layout flow rebuilds it bit for bit) and `port_mends` for B1 to G0, whose
sign-off rows are in `runs/signoff.csv`, but the mutants, which come from
the release 1.7 run on the design's own bench with the port runs
(`release_1_7`). B1 to G0 carry the mends of two
faults at the ports, one beat a cycle past the 2,048th voxel and
`STATUS.busy` at a rotation, which A0 keeps as errata. C0 to G0 were laid
out again for them, B1 and F1 were made again by their ECOs, and F1's base
is F0 laid out without the mends, which is release 1.6's F0. B1 shares A0's
placement, clock tree and base layers, and F1 shares its base's, so the
figures that only those set are the same in both columns. C0 to G0 are
timed at 833 ps, A0 and B1 at 937 ps. G0 misses one goal of its own, no
gcell edge over capacity at global route: 15 edges stay over by one track
each, in the band's M2 and M4 under the contexts' broadcast nets, and
detailed routing ends with none (`runs/port_mends.rst`, section 5;
`runs/layout_g0.rst`, section 6; the row in `signoff/pending`).

| Target | Specification | A0 | B1 | C0 | D0 | E0 | F0 | F1 | G0 |
|---|---|---|---|---|---|---|---|---|---|
| Setup, func, SS | slack >= 0 | +34.8 ps at 937 ps | +34.8 ps at 937 ps | +21.3 ps at 833 ps | +36.9 ps at 833 ps | +31.0 ps at 833 ps | +36.6 ps at 833 ps | +20.8 ps at 833 ps | +48.0 ps at 833 ps |
| Hold, func and shift, FF | slack >= 0 | +14.1 ps | +14.1 ps | +14.4 ps | +14.7 ps | +11.9 ps | +14.5 ps | +13.6 ps | +7.6 ps |
| Setup, shift, SS (10 ns) | slack >= 0 | +676.6 ps | +676.6 ps | +553.0 ps | +556.9 ps | +564.7 ps | +473.4 ps | +543.0 ps | +518.0 ps |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | 6,974 cycles | 6,972 cycles | 6,972 cycles | 6,972 cycles | 7,062 cycles | 7,062 cycles | 7,062 cycles |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | 1.007 | 1.008 | 1.008 | 1.008 | 1.018 | 1.018 | 1.018 |
| Die area | A0, B1, C0: 26,900 to 26,903 um2; D0 to G0: at most 22,866 um2, 3:2 | 26,901.8 um2 (200.88 x 133.92 um) | same die | same die | 22,737.8 um2 (184.68 x 123.12 um) | D0's die | D0's die | F0's die | F0's die |
| Starting utilization | 53% (A0); D0 near 62% | 53.13% | same | 53.24% | 63.20% | 63.13% | 66.54% | 66.73% (its base) | 66.70% |
| Placed cells | estimated at about 50,000; the measured size is stated (specification, section 2.1) | 39,532 | 39,532 | 41,837 | 40,470 | 41,553 | 41,681 | 42,206 (its base's) | 41,679 |
| SLVT share | <= 32% of cells | 7.92% | 7.92% | 10.41% | 13.97% | 10.00% | 17.78% | 10.22% (its base's) | 21.92% |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | met | met, A0's pins | met, A0's pin order | met, D0's pins | met, D0's pins | met, F0's pins | met, F0's pins |
| Spare cells | about 2%, every cell within 25 um | 2.62%, farthest 20.54 um | the same, 10 of them used | 2.48%, farthest 21.74 um | 1.94%, farthest 22.29 um | 1.89%, farthest 22.29 um | 2.09%, farthest 21.99 um | its base's, 2.06%, farthest 22.03 um, 19 of them used | 2.02%, farthest 21.59 um |
| Spare gates of the respin | under 30 |  | 10 |  |  |  |  | 19 |  |
| Frozen against A0 (E0, F0: against D0; F1: against its base; G0: against F0's final DEF) | B1: placement, clock tree, base layers, outline, pins, pin order; C0: outline, pins, pin order; D0: pin order; E0, F0, G0: outline, pins, pin order; F1: as B1 |  | 0 added, moved, removed, resized; 30 nets rerouted | kept | kept | kept | kept | 0 added, moved, removed, resized; 42 nets rerouted | outline, pins, pin order kept |
| XOR of the layers below M1 | empty |  | empty, 17 layers |  |  |  |  | empty, 17 layers |  |
| Clock skew over all registers, sign-off at SS | not limited | 19.6 ps (`release_1_4`) | 19.6 ps | 18.0 ps | 19.7 ps | 28.6 ps | 18.7 ps | 18.7 ps | 20.2 ps |
| Port register skew on `clk`, sign-off, func at SS | within 5% of the period | 6.7 ps (`release_1_4`) | 6.8 ps | 3.5 ps | 6.6 ps | 8.1 ps | 5.4 ps | 5.7 ps | 4.9 ps |
| Port register skew on `ring_clk`, sign-off, func at SS | within 5% of the period | 3.2 ps (`release_1_4`) | 3.3 ps | 3.0 ps | 2.1 ps | 3.5 ps | 3.5 ps | 1.0 ps | 3.0 ps |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | no global route, 0, 0 | 15 gcell edges over capacity at global route (goal 0, open), 0, 0 |
| Static IR drop, 3 mW a SRAM (3.375 mW in C0, D0 and E0, 1.8 mW a 256x34 SRAM in F0 to G0) | <= 2.5% a rail | 0.85% at SS | 0.85% at SS | 0.96% at SS | 1.13% at SS | 0.70% at SS | 0.67% at SS | 0.66% at SS | 0.67% at SS |
| Power, workload test at SS | E0 to G0: at most 74.1 mW (80% of D0's); others not limited | 82.2 mW at 937 ps (`signoff_a0`) | 82.2 mW at 937 ps | 92.8 mW | 93.0 mW | 66.40 mW | 71.44 mW | 70.76 mW | 71.44 mW |
| Coverage, lines and branches | >= 90% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% with the fault bench; 99.8%, 99.4% alone | 100.0%, 99.7% with the mark bench; 99.8%, 99.4% on the design's own bench alone | 100.0%, 99.7% with the fault bench; 99.8%, 99.4% alone |
| Mutants, all and control | >= 85%, 70% | 96.7%, 95.0% | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% | 93.3%, 90.0% | 93.3%, 85.0% | 96.7%, 90.0% | 90.0%, 85.0% |
| Revision field (`ID` 7:0) | one a revision | `8'hA0` | `8'hB1` | `8'hC0` | `8'hD0` | `8'hE0` | `8'hF0` | `8'hF1` | `8'h10` |
| CI, clean clone | about 20 minutes | 1,770 s, 57 steps passed with 6 cores beside a release run, clean clone of b634753 (`port_mends`); 831 s on 15 cores at 69eca43 (`ci_g0`) |  |  |  |  |  |  |  |

Every figure on a path through an SRAM, and power and drop, rest on the
SRAM's typical-only view and are estimates. E0's to G0's power rest on the
view's clock-pin energy ([doc/status.rst](doc/status.rst), section 3). The DRC deck ran on a
sample of each die's windows (59 of 294 for A0's die, 50 of 247 for D0's),
and LVS traces metal to the pins with the SRAMs as black boxes. The sign-off
records quote the worst setup path of each mode at SS and the worst hold
path at FF (`runs/signoff_a0.rst`, and for B1 to G0 `runs/port_mends.rst`).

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
