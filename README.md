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
Revision D0 is C0's function at 833 ps in a die 15% smaller, 184.68 x
123.12 um, with A0's pins in A0's order along each edge. Revision E0 is D0
with a clock gate ahead of each SRAM, in D0's die and pins, and draws
65.96 mW against D0's 92.70 mW on the workload test at SS.

![Routed A0 layout](runs/layout_routed.png)

The routed C0, D0 and E0 are pictured in
[runs/layout_c0_routed.png](runs/layout_c0_routed.png),
[runs/layout_d0_routed.png](runs/layout_d0_routed.png) and
[runs/layout_e0_routed.png](runs/layout_e0_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan and of the signed-off A0 in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded under
[runs/](runs/index.rst).

## Status

Release 1.3 is signed off. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from a clean checkout of commit 87e4413 with an empty build folder in
3,588 s. It rebuilt A0, built B1 from A0's routed database by the ECO stage,
built C0, D0 and E0, and gave `SIGNOFF PASS` on all five (`signoff run
--release` on `signoff/kmb.toml`, `kmb_b1.toml`, `kmb_c0.toml`,
`kmb_d0.toml` and `kmb_e0.toml`), with every project check passing on all
five, every failing input failing, the hand-off views of all five read back,
an empty XOR of the layers below M1 between A0 and B1, the 30 judged files
unchanged after the checks, and each of its 38 stages run once
(`runs/release_1_3.rst`). A0's and B1's final DEFs equal those of release
1.0, C0's and D0's those of release 1.2, and E0's that of its recorded
sign-off run. E0 meets its power target, 65.96 mW against at most 74.1 mW
(80% of D0's 92.70 mW), at 833 ps in D0's die and pins. Later commits
changed documents and run records only, none of which `make signoff` runs.

A0 is the RTL of commit 5a77037. The RTL was frozen at 1a2ffdb and changed
once after the A0 closure review (the status snapshot under a core reset and
the overflow flag's tie, review rows A0C-1 to A0C-6). B1 is A0 with the two
patches of `eco/`: a hit needs the entry's valid flag, and a sticky overflow
flag reads in `STATUS` bit 1. It uses eight spare cells and changes no cell,
place or layer below M1. C0 is B1's RTL with `c0/rtl.patch`, which removes
the tie that B1 keeps unloaded and sets the revision ties to `8'hC0`, laid
out at 833 ps with its own settings (`flow/settings_c0.tcl`). D0 is C0's RTL
with `d0/rtl.patch`, which sets the revision ties to `8'hD0`, in the
floorplan of the specification, section 9.6 (`flow/settings_d0.tcl`). The
timing repair of the flow met every path class of C0 and D0 at 833 ps, so
neither has a change of the microarchitecture (`runs/layout_c0.rst`,
`runs/layout_d0.rst`). E0 is D0's RTL with `e0/rtl.patch`, which clocks
each SRAM through a clock gate of its own, open in cycles where its set may
be read or written, and sets the revision ties to `8'hE0` (specification,
section 16). Its first layout met the power goal of at most 74.1 mW with
65.96 mW and passed sign-off (`runs/layout_e0.rst`).

E0's saving rests on the SRAM's typical-only view, which charges 1.345 pJ on
every edge of its clock pin whatever `ce_in` is. A memory whose clock energy
followed `ce_in` would show almost no saving from these gates. With such a
memory D0 itself would draw about 64.1 mW (specification, section 16.2).

The targets of the specification against the measured results of the five
revisions are given below. Each figure names the run record under `runs/`
that gave it: `release_1_1` for A0 and B1 (their final DEFs are release
1.0's, and the layout flow rebuilds them bit for bit), `layout_c0` run 5
for C0, `layout_d0` run 2 for D0 and `layout_e0` run 1 for E0. The release 1.3 run rebuilt the same
five DEFs and gave the same sign-off figures (`release_1_3`). B1 shares A0's placement, clock tree
and base layers, so the figures that only those set are A0's in both
columns. C0, D0 and E0 are timed at 833 ps, A0 and B1 at 937 ps.

| Target | Specification | A0 | B1 | C0 | D0 | E0 |
|---|---|---|---|---|---|---|
| Setup, func, SS | slack >= 0 | +34.8 ps at 937 ps | +34.8 ps at 937 ps | +35.2 ps at 833 ps | +37.9 ps at 833 ps | +25.9 ps at 833 ps |
| Hold, func and shift, FF | slack >= 0 | +14.1 ps | +14.1 ps | +14.8 ps | +7.9 ps | +13.5 ps |
| Setup, shift, SS (10 ns) | slack >= 0 | +676.6 ps | +676.6 ps | +594.5 ps | +593.8 ps | +586.3 ps |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | 6,974 cycles | 6,972 cycles | 6,972 cycles | 6,972 cycles |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | 1.007 | 1.008 | 1.008 | 1.008 |
| Die area | A0, B1, C0: 26,900 to 26,903 um2; D0, E0: at most 22,866 um2, 3:2 | 26,901.8 um2 (200.88 x 133.92 um) | same die | same die | 22,737.8 um2 (184.68 x 123.12 um) | D0's die |
| Starting utilization | 53% (A0); D0 near 62% | 53.13% | same | 53.28% | 63.19% | 63.12% |
| Placed cells | estimated at about 50,000; the measured size is stated (specification, section 2.1) | 39,532 | 39,532 | 41,043 | 40,243 | 40,903 |
| SLVT share | <= 32% of cells | 7.92% | 7.92% | 11.96% | 13.91% | 8.15% |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | met | met, A0's pins | met, A0's pin order | met, D0's pins |
| Spare cells | about 2%, every cell within 25 um | 2.62%, farthest 20.54 um | the same, 8 of them used | 2.53%, farthest 21.70 um | 1.95%, farthest 22.28 um | 1.92%, farthest 22.27 um |
| Spare gates of the respin | under 30 | | 8 | | | |
| Frozen against A0 (E0: against D0) | B1: placement, clock tree, base layers, outline, pins, pin order; C0: outline, pins, pin order; D0: pin order; E0: outline, pins, pin order | | 0 added, moved, removed, resized; 23 nets rerouted | kept | kept | kept |
| XOR of the layers below M1 | empty | | empty, 17 layers | | | |
| Clock skew of all registers, port register skew | all registers not limited; port registers within 5% of the period | 19.6 ps, 6.7 ps | 19.6 ps, 6.8 ps | 18.5 ps, 6.5 ps | 16.9 ps, 6.7 ps | 32.7 ps, 17.9 ps |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Static IR drop, 3 mW a SRAM (3.375 mW in C0, D0 and E0) | <= 2.5% a rail | 0.85% at SS | 0.85% at SS | 0.96% at SS | 1.04% at SS | 0.70% at SS |
| Power, workload test at SS | E0: at most 74.1 mW (80% of D0's); others not limited | 82.2 mW at 937 ps (`signoff_a0`) | 82.2 mW at 937 ps (`eco_b1`) | 93.2 mW (`layout_c0` run 5) | 92.7 mW (`layout_d0` run 2) | 65.96 mW (`layout_e0` run 1) |
| Coverage, lines and branches | >= 90% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% |
| Mutants, all and control | >= 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 93.3%, 95.0% |
| Revision field (`ID` 7:0) | one a revision | `8'hA0` | `8'hB1` | `8'hC0` | `8'hD0` | `8'hE0` |
| CI, clean clone | about 20 minutes | 593 s for 32 steps on 15 cores, clean clone of 87e4413 (`ci_e0`) | | | | |

Every figure on a path through an SRAM, and power and drop, rest on the
SRAM's typical-only view and are estimates. The DRC deck ran on a sample of
each die's windows (59 of 294 for A0's die, 50 of 247 for D0's), and LVS
traces metal to the pins with the SRAMs as black boxes. The sign-off records
quote the worst setup path of each mode at SS and the worst hold path at FF
(`runs/signoff_a0.rst`, `runs/eco_b1.rst`, `runs/layout_c0.rst`,
`runs/layout_d0.rst`).

Still open: mutant 6 (a bit of a bank arbiter's round-robin mask after reset)
survives sign-off's bench in all revisions, since record order is free at
the ports; a proof of the bank arbiter catches it (`make proofs`,
`runs/bench_a0.rst` section 4.5), and sign-off's mutant figure does not
count the proof. Mutant 107 survives and is proved unable to act
(`tb/vox_in_proof.sby`). B1's set and clear of the overflow flag in one
cycle cannot be seen at the ports and rests on a proof. The project's
equivalence tool gives no answer on B1's routed netlist, which the sign-off
command's equivalence and RTL checks prove (`runs/eco_b1.rst`), and it runs
on the placed netlists only. Hold at FF has 14.1 ps of margin in A0 and B1,
14.8 ps in C0, 7.9 ps in D0, on a scan input's path, and 13.5 ps in E0.
In E0 the same arbiter mutant survives as number 24, and mutant 5, which
only clocks an idle SRAM in extra cycles, survives the bench and fails the
proof of the SRAM clock enables (`make proofs`, `runs/layout_e0.rst`). The
wiring of each enable to its gate in `kmb` is not proved, and a copy with
the enables swapped was seen to fail the bench once, made by hand. E0's
hold repair added 1,023 buffers against D0's 463, and each SRAM gate's
duty was read from the activity file over the whole workload, not split by
the role of its set and not by a committed script (`runs/layout_e0.rst`). The placed size is
about 40,000 cells against the plan's estimate of about 50,000, which the
specification replaces with the measured size (section 2.1).

## Building

The tools that the flow needs are named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs. The machine's `signoff`
command is the project's sign-off and must be installed. `build/` may be an
empty folder or a link to one. B1's XOR in `make signoff` and `make b1-xor`
runs under the Python that `PYTHON_EXE` names in the environment, which must
have the klayout module; with `PYTHON_EXE` unset the XOR fails.

| Command | Result |
|---|---|
| `make synth` | Netlist `build/synth/kmb.v`, cells by unit |
| `make place` | Floorplan, power grid and placed database in `build/layout/` |
| `make final` | Clock tree, routing, final database, DEF, netlist, SPEF and GDS of A0 |
| `make b1-sources` | The sources with the patches of `eco/` applied, in `build/b1/src/` |
| `make b1-eco` | Release B1 by the ECO stage on A0's routed database, in `build/b1/layout/` |
| `make b1-xor` | The XOR of every layer below M1 between the A0 and B1 GDS |
| `make c0-sources`, `make d0-sources`, `make e0-sources` | B1's sources with the patches of `c0/` applied, in `build/c0/src/`, those with the patches of `d0/` on top, in `build/d0/src/`, and those with the patches of `e0/` on top, in `build/e0/src/` |
| `make c0-final`, `make d0-final`, `make e0-final` | Synthesis and layout of C0, D0 or E0 at 833 ps to GDS, in `build/c0/`, `build/d0/` or `build/e0/` |
| `make c0-checks`, `make d0-checks`, `make e0-checks` | The project's own checks on the routed C0, D0 or E0 |
| `make c0-signoff`, `make d0-signoff`, `make e0-signoff` | The sign-off command on `signoff/kmb_c0.toml`, `kmb_d0.toml` or `kmb_e0.toml` and the project's checks |
| `make power-e0-record` | E0's power by unit, SRAM, cell class and Vt class from its sign-off folder (`flow/power_by_unit.py`) |
| `make port-hold` | The worst hold path from the scan inputs at FF on a routed netlist and its parasitics (`flow/port_hold.tcl`) |
| `make region-report` | Placed density by floorplan region, repair buffers and the return bus of a layout (`LAYOUT_DIR`, `REGION_STAGE`) |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, SDC, netlist and SPEF of the five revisions, in `views/` under each layout folder |
| `make path-stages` | The worst path of each timing class broken into stages (`flow/path_stages.tcl`) |
| `make ci` | The continuous-integration checks (below) |
| `make final-checks` | The project's own checks on the routed A0 |
| `make b1-checks` | The project's own checks on the routed B1, and the spare gates it used |
| `make proofs` | Proofs of the voxel input's hold, of B1's overflow flag, of the bank arbiter's grants (also on E0's sources) and of E0's SRAM clock enables, and their failing inputs |
| `make signoff` | A0 to GDS with B1 from it, side by side with C0, D0 and E0 to GDS, the five sign-offs side by side, their worst-path excerpts, and then for each revision the project's checks, the hand-off views with their read-back and the failing inputs of both, and B1's XOR; it checks that the files that sign-off judged are unchanged after the checks and lists the stages that ran, each of which must run once; `SIGNOFF_FLAGS=--release` for a release, which starts from an empty `build/` |

`THREADS` sets the thread count of every tool (4 unless given). The signed-off
databases were built with `THREADS=8`, and a layout repeats only at the same
count.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/kmb.toml --only lock,design,bench,coverage`,
the same for B1, C0, D0 and E0 with `--only lock,design,bench`, the mutant
check, the proofs (E0's among them), synthesis with its constraint check,
the layout flow through placement with the floorplan check, the project's
scan, Vt, spare, reset and hook checks and their failing inputs,
equivalence of the placed netlist with the RTL, and `signoff run --early`
on the placed DEF; for E0 its synthesis, placement, floorplan check against
D0's pins, equivalence and early sign-off; and for D0 its synthesis and
floorplan, whose pins E0 takes. C0's and D0's layout steps run only in
`make signoff`, which builds and signs off every revision in full. The
steps run side by side in five lanes, each in its own folder, which take 4,
4, 4, 2 and 1 fifteenths of the cores that `nproc` counts when CI starts, at
least one each, with no more lanes at once than cores; `make ci` sets each
step's thread count from its lane. The latest clean clone, of commit
87e4413, took 593 s for 32 steps on 15 cores (`runs/ci_e0.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | Reference model, with the release switch, and the bank-occupancy estimate |
| `tb/`, `tests/cases/` | Self-checking testbench, its directed inputs and three proofs |
| `eco/` | The RTL and testbench changes of release B1 as patches, and B1's design description |
| `c0/`, `d0/`, `e0/` | The RTL and testbench changes of revisions C0 (over B1), D0 (over C0) and E0 (over D0) as patches, their design descriptions, and E0's proof of its SRAM clock enables |
| `constraints/` | Constraints by mode (`func.sdc`, `shift.sdc`, and those of C0, D0 and E0) |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | The project's own checks of the layout, scan, reset, base layers and views |
| `signoff/` | Sign-off configurations of A0, B1, C0, D0 and E0 and the locked limits |
| `tools/` | Everything that names the design tools |
| `doc/` | Specification, interface, review and integration notes |
| `runs/` | Run records, the run table and layout pictures |
