# Vinaros-KMB kernel-map builder

`kmb` builds the kernel map of a sparse 3x3x3 convolution for a lidar
detection accelerator. It takes the active voxels of one tile on a 64-bit
AXI4-Stream, sorts them by Z-order key with a radix sort in SRAM, searches the
sorted tile for the 27 neighbours of every voxel, and sends one record
(offset, input row, output row) for each neighbour found on a second 64-bit
AXI4-Stream. A 32-bit register ring on its own clock reads status and counters.
The block is hardened flat in ASAP7 at 1.067 GHz with twelve 256x64 SRAMs.
Release A0 is the database that masks go out from, and release B1 is its
metal-only respin with two fixes made from spare cells. Revision C0 is a new
tapeout of B1's function at 1.2 GHz (833 ps) in A0's die, with A0's pins.

![Routed A0 layout](runs/layout_routed.png)

The routed C0 is pictured in [runs/layout_c0_routed.png](runs/layout_c0_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan and of the signed-off A0 in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded under
[runs/](runs/index.rst).

## Status

Release 1.1 is signed off. `make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`
ran from a clean checkout of commit ddfeddb with an empty build folder. It
rebuilt A0, built B1 from A0's routed database by the ECO stage, built C0,
and gave `SIGNOFF PASS` on all three (`signoff run --release` on
`signoff/kmb.toml`, `signoff/kmb_b1.toml` and `signoff/kmb_c0.toml`), with
every project check passing on all three and an empty XOR of the layers
below M1 between A0 and B1 (`runs/release_1_1.rst`). A0's and B1's final
DEFs equal those of release 1.0. Every figure below comes from that run.
Later commits changed documents and run records only.

A0 is the RTL of commit 5a77037. The RTL was frozen at 1a2ffdb and changed
once after the A0 closure review (the status snapshot under a core reset and
the overflow flag's tie, review rows A0C-1 to A0C-6). B1 is A0 with the two
patches of `eco/`: a hit needs the entry's valid flag, and a sticky overflow
flag reads in `STATUS` bit 1. It uses eight spare cells and changes no cell,
place or layer below M1. C0 is B1's RTL with `c0/rtl.patch`, which removes
the tie that B1 keeps unloaded, laid out at 833 ps with its own settings
(`flow/settings_c0.tcl`). The timing repair of the flow met every path class
at 833 ps, so C0 has no change of the microarchitecture
(`runs/layout_c0.rst`).

The targets of the specification against the measured results of the three
revisions are given below. Each figure names the run record under `runs/`
that gave it. B1 shares A0's placement, clock tree and base layers, so the
figures that only those set are A0's in both columns. C0 is timed at 833 ps,
A0 and B1 at 937 ps.

| Target | Specification | A0 | B1 | C0 | Run |
|---|---|---|---|---|---|
| Setup, func, SS | slack >= 0 | +34.8 ps at 937 ps | +34.8 ps at 937 ps | +33.3 ps at 833 ps | `release_1_1` |
| Hold, func and shift, FF | slack >= 0 | +14.1 ps | +14.1 ps | +15.0 ps | `release_1_1` |
| Setup, shift, SS (10 ns) | slack >= 0 | +676.6 ps | +676.6 ps | +573.4 ps | `release_1_1` |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | 6,974 cycles | 6,972 cycles | `release_1_1` |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | 1.007 | 1.008 | `release_1_1` |
| Placed cells | estimated at about 50,000; the measured size is stated (specification, section 2.1) | 39,532 | 39,532 | 40,960 | `release_1_1`, `layout_c0` |
| SLVT share | <= 32% of cells | 7.92% | 7.92% | 8.53% | `release_1_1` |
| Outline, starting utilization | 3:2, 53%, die 26,900 to 26,903 um2 | 200.88 x 133.92 um, 53.13% | same die | same die, 53.24% | `release_1_1` |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | met | met, A0's pins and order | `release_1_1` |
| Spare cells | about 2%, every cell within 25 um | 2.62%, farthest 20.54 um | the same, 8 of them used | 2.53%, farthest 20.56 um | `release_1_1` |
| Spare gates of the respin | under 30 | | 8 | | `eco_b1`, `release_1_1` |
| Frozen against A0 | B1: placement, clock tree, base layers, outline, pins, pin order; C0: outline, pins, pin order | | 0 added, moved, removed, resized; 23 nets rerouted | kept | `release_1_1` |
| XOR of the layers below M1 | empty | | empty, 17 layers | | `eco_b1`, `release_1_1` |
| Clock skew, port registers | 5% of period or 30 ps | 19.6 ps, 6.7 ps | 19.6 ps, 6.8 ps | 20.4 ps, 5.9 ps | `release_1_1` |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | `release_1_1` |
| Static IR drop, 3 mW a SRAM (3.375 mW in C0) | <= 2.5% a rail | 0.85% at SS | 0.85% at SS | 0.96% at SS | `release_1_1` |
| Coverage, lines and branches | >= 90% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | `release_1_1` |
| Mutants, all and control | >= 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | `release_1_1` |
| CI, clean clone | about 20 minutes | | | | `ci_parallel`: 767 s |

Every figure on a path through an SRAM, and power and drop, rest on the
SRAM's typical-only view and are estimates. The DRC deck ran on 59 of the
die's 294 windows in each sign-off run, and LVS traces metal to the pins
with the SRAMs as black boxes. The sign-off records quote the worst setup
path of each mode at SS and the worst hold path at FF
(`runs/signoff_a0.rst`, `runs/eco_b1.rst`, `runs/layout_c0.rst`,
`runs/release_1_1.rst`).

Still open: mutant 6 (a bit of a bank arbiter's round-robin mask after reset)
survives the bench in all three revisions and is listed with the test that
was tried (`runs/bench_a0.rst`). Mutant 107 survives and is proved unable to
act (`tb/vox_in_proof.sby`). B1's set and clear of the overflow flag in one
cycle cannot be seen at the ports and rests on a proof (`make proofs`). The
project's equivalence tool gives no answer on B1's routed netlist, which the
sign-off command's equivalence and RTL checks prove (`runs/eco_b1.rst`).
Hold at FF has 14.1 ps of margin in A0 and B1 and 15.0 ps in C0. C0's
revision field reads `8'hB1`, as its registers behave as B1's, so software
cannot tell C0 from B1 through the ring. The placed size is 39,532 cells
against the plan's estimate of about 50,000, which the specification now
replaces with the measured size (section 2.1).

## Building

The tools that the flow needs are named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs. The machine's `signoff`
command is the project's sign-off and must be installed. `build/` may be an
empty folder or a link to one.

| Command | Result |
|---|---|
| `make synth` | Netlist `build/synth/kmb.v`, cells by unit |
| `make place` | Floorplan, power grid and placed database in `build/layout/` |
| `make final` | Clock tree, routing, final database, DEF, netlist, SPEF and GDS of A0 |
| `make b1-sources` | The sources with the patches of `eco/` applied, in `build/b1/src/` |
| `make b1-eco` | Release B1 by the ECO stage on A0's routed database, in `build/b1/layout/` |
| `make b1-xor` | The XOR of every layer below M1 between the A0 and B1 GDS |
| `make c0-sources` | B1's sources with `c0/rtl.patch` applied, in `build/c0/src/` |
| `make c0-final` | Synthesis and layout of C0 at 833 ps to GDS, in `build/c0/` |
| `make c0-checks` | The project's own checks on the routed C0 |
| `make c0-signoff` | The sign-off command on `signoff/kmb_c0.toml` and the project's checks on C0 |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, SDC, netlist and SPEF of the three revisions, in `views/` under each layout folder |
| `make path-stages` | The worst path of each timing class broken into stages (`flow/path_stages.tcl`) |
| `make ci` | The continuous-integration checks (below) |
| `make final-checks` | The project's own checks on the routed A0 |
| `make b1-checks` | The project's own checks on the routed B1, and the spare gates it used |
| `make proofs` | Proofs of the voxel input's hold and of B1's overflow flag, and their failing inputs |
| `make signoff` | A0 to GDS, B1 from it, C0 to GDS, the three sign-offs side by side, their worst-path excerpts, and then for each revision the project's checks, the hand-off views with their read-back and the failing inputs of both, and B1's XOR; `SIGNOFF_FLAGS=--release` for a release, which starts from an empty `build/` |

`THREADS` sets the thread count of every tool (4 unless given). The signed-off
databases were built with `THREADS=8`, and a layout repeats only at the same
count.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/kmb.toml --only lock,design,bench,coverage`,
the same for B1 and C0 with `--only lock,design,bench`, the mutant check, the
proofs, synthesis with its constraint check, the layout flow through
placement with the floorplan check, the project's scan, Vt, spare, reset and
hook checks and their failing inputs, equivalence of the placed netlist with
the RTL, and `signoff run --early` on the placed DEF, and for C0 its
synthesis, placement, floorplan check against A0's die and pins, equivalence
and early sign-off. The steps run side by side in five lanes of 4, 4, 4, 2
and 1 cores, each in its own folder, and a clean clone took 767 s
(`runs/ci_parallel.rst`). `make ci` sets each step's thread count itself.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | Reference model, with the release switch, and the bank-occupancy estimate |
| `tb/`, `tests/cases/` | Self-checking testbench, its directed inputs and two proofs |
| `eco/` | The RTL and testbench changes of release B1 as patches, and B1's design description |
| `c0/` | The RTL change of revision C0 over B1, and C0's design description |
| `constraints/` | Constraints by mode (`func.sdc`, `shift.sdc`, and C0's `func_c0.sdc`, `shift_c0.sdc`) |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | The project's own checks of the layout, scan, reset, base layers and views |
| `signoff/` | Sign-off configurations of A0, B1 and C0 and the locked limits |
| `tools/` | Everything that names the design tools |
| `doc/` | Specification, interface, review and integration notes |
| `runs/` | Run records, the run table and layout pictures |
