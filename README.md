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
65.96 mW against D0's 92.70 mW on the workload test at SS. Revision F0 is
E0's function with parity on every stored entry, each bank word held in two
256x34 SRAMs (24 in all, each behind a gate of its own), in D0's die and
pins, and draws 71.02 mW.

![Routed A0 layout](runs/layout_routed.png)

The routed C0, D0, E0 and F0 are pictured in
[runs/layout_c0_routed.png](runs/layout_c0_routed.png),
[runs/layout_d0_routed.png](runs/layout_d0_routed.png),
[runs/layout_e0_routed.png](runs/layout_e0_routed.png) and
[runs/layout_f0_routed.png](runs/layout_f0_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan and of the signed-off A0 in [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded under
[runs/](runs/index.rst).

## Status

Release 1.4 is signed off. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
ran from a clean checkout of commit b07e342 with an empty build folder in
5,539 s. It rebuilt A0, built B1 from A0's routed database by the ECO stage,
built C0, D0, E0 and F0, and gave `SIGNOFF PASS` on all six (`signoff run
--release` on `signoff/kmb.toml`, `kmb_b1.toml` and `kmb_c0.toml` to
`kmb_f0.toml`), with every project check passing on all six, each of the 50
failing inputs failing, the hand-off views of all six read back, an empty
XOR of the layers below M1 between A0 and B1, the 36 judged files unchanged
after the checks, and each of its 47 stages run once
(`runs/release_1_4.rst`). The final DEFs of A0 to E0 equal those of release
1.3, and F0's that of its recorded sign-off run (`runs/layout_f0.rst`, run
4). F0 meets its power target, 70.76 mW in the release run (71.02 mW in its
record run) against at most 74.1 mW, at 833 ps in D0's die and pins. Later
commits added the SRAM clock wiring check to `make proofs` (with the swap
command that `make sram-gate-swap-fails` shares, and `yosys` among the
commands that CI looks for) and changed documents and run records; `make
signoff` runs none of them. F0's frozen check compares with D0's final DEF with D0's SRAMs and
nets left out (`flow/boundary_def.py`), since F0's views do not hold D0's
SRAM, and the outline, pins and pin order that it judges are D0's.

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
65.96 mW and passed sign-off (`runs/layout_e0.rst`). F0 is E0's RTL with
`f0/rtl.patch`, which stores each entry with a parity bit over its key and
one over its row and valid flag in two `fakeram7_256x34` SRAMs a bank word,
clocks each half through a gate of its own, sets a sticky parity flag in
`STATUS` bit 2, and sets the revision ties to `8'hF0` (specification,
section 17). Its floorplan is given in the specification, section 17.6:
two rows of six low and high pairs,
one pair a pin channel, the south row upside down so that the read data of
both rows face the band (`flow/settings_f0.tcl`).

E0's saving rests on the SRAM's typical-only view, which charges 1.345 pJ on
every edge of its clock pin whatever `ce_in` is. A memory whose clock energy
followed `ce_in` would show almost no saving from these gates. With such a
memory D0 itself would draw about 64.1 mW (specification, section 16.2).
F0's power rests on the same view in the same way. Its 24 SRAMs count
43.2 mW fixed (1.8 mW each), and its gates, open only for the half that is
read or written, keep the clock pins' share near E0's.

The targets of the specification against the measured results of the six
revisions are given below. Each figure names the run record under `runs/`
that gave it: `release_1_1` for A0 and B1 (their final DEFs are release
1.0's, and the layout flow rebuilds them bit for bit), `layout_c0` run 5
for C0, `layout_d0` run 2 for D0, `layout_e0` run 1 for E0 and `layout_f0` run 4
for F0. The release 1.4 run rebuilt the same
six DEFs and gave the same sign-off figures, but F0's power (`release_1_4`). B1 shares A0's placement, clock tree
and base layers, so the figures that only those set are A0's in both
columns. C0, D0 and E0 are timed at 833 ps, A0 and B1 at 937 ps.

| Target | Specification | A0 | B1 | C0 | D0 | E0 | F0 |
|---|---|---|---|---|---|---|---|
| Setup, func, SS | slack >= 0 | +34.8 ps at 937 ps | +34.8 ps at 937 ps | +35.2 ps at 833 ps | +37.9 ps at 833 ps | +25.9 ps at 833 ps | +30.4 ps at 833 ps |
| Hold, func and shift, FF | slack >= 0 | +14.1 ps | +14.1 ps | +14.8 ps | +7.9 ps | +13.5 ps | +12.5 ps |
| Setup, shift, SS (10 ns) | slack >= 0 | +676.6 ps | +676.6 ps | +594.5 ps | +593.8 ps | +586.3 ps | +543.0 ps |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | 6,974 cycles | 6,972 cycles | 6,972 cycles | 6,972 cycles | 7,062 cycles |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | 1.007 | 1.008 | 1.008 | 1.008 | 1.018 |
| Die area | A0, B1, C0: 26,900 to 26,903 um2; D0, E0, F0: at most 22,866 um2, 3:2 | 26,901.8 um2 (200.88 x 133.92 um) | same die | same die | 22,737.8 um2 (184.68 x 123.12 um) | D0's die | D0's die |
| Starting utilization | 53% (A0); D0 near 62% | 53.13% | same | 53.28% | 63.19% | 63.12% | 66.73% |
| Placed cells | estimated at about 50,000; the measured size is stated (specification, section 2.1) | 39,532 | 39,532 | 41,043 | 40,243 | 40,903 | 42,206 |
| SLVT share | <= 32% of cells | 7.92% | 7.92% | 11.96% | 13.91% | 8.15% | 10.22% |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | met | met, A0's pins | met, A0's pin order | met, D0's pins | met, D0's pins |
| Spare cells | about 2%, every cell within 25 um | 2.62%, farthest 20.54 um | the same, 8 of them used | 2.53%, farthest 21.70 um | 1.95%, farthest 22.28 um | 1.92%, farthest 22.27 um | 2.06%, farthest 22.03 um |
| Spare gates of the respin | under 30 | | 8 | | | | |
| Frozen against A0 (E0, F0: against D0) | B1: placement, clock tree, base layers, outline, pins, pin order; C0: outline, pins, pin order; D0: pin order; E0, F0: outline, pins, pin order | | 0 added, moved, removed, resized; 23 nets rerouted | kept | kept | kept | kept |
| XOR of the layers below M1 | empty | | empty, 17 layers | | | | |
| Clock skew over all registers, sign-off at SS (`release_1_4`) | not limited | 19.6 ps | 19.6 ps | 18.5 ps | 16.9 ps | 32.7 ps | 18.7 ps |
| Port register skew on `clk`, sign-off, func at SS (`release_1_4`) | within 5% of the period | 6.7 ps | 6.8 ps | 6.5 ps | 5.1 ps | 17.9 ps | 5.7 ps |
| Port register skew on `ring_clk`, sign-off, func at SS (`release_1_4`) | within 5% of the period | 3.2 ps | 3.3 ps | 2.0 ps | 4.8 ps | 3.6 ps | 1.0 ps |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Static IR drop, 3 mW a SRAM (3.375 mW in C0, D0 and E0, 1.8 mW a 256x34 SRAM in F0) | <= 2.5% a rail | 0.85% at SS | 0.85% at SS | 0.96% at SS | 1.04% at SS | 0.70% at SS | 0.67% at SS |
| Power, workload test at SS | E0, F0: at most 74.1 mW (80% of D0's); others not limited | 82.2 mW at 937 ps (`signoff_a0`) | 82.2 mW at 937 ps (`eco_b1`) | 93.2 mW (`layout_c0` run 5) | 92.7 mW (`layout_d0` run 2) | 65.96 mW (`layout_e0` run 1) | 71.02 mW (`layout_f0` run 4), 70.76 mW (`release_1_4`) |
| Coverage, lines and branches | >= 90% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% | 100.0%, 99.7% with the fault bench (`bench_f0_faults`); 99.8%, 99.4% on the locked bench alone (`layout_f0` run 4) |
| Mutants, all and control | >= 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 93.3%, 95.0% | 96.7%, 85.0% with the fault bench (`bench_f0_faults`) and alone (`layout_f0` run 4) |
| Revision field (`ID` 7:0) | one a revision | `8'hA0` | `8'hB1` | `8'hC0` | `8'hD0` | `8'hE0` | `8'hF0` |
| CI, clean clone | about 20 minutes | 593 s for 32 steps on 15 cores, clean clone of 87e4413 (`ci_e0`); with F0's steps 829 s for 39 steps on 15 cores, clean clone of e93928f, 992 s on 65f0aa6, and 861 s on 41a3243 with the SRAM clock wiring check (`ci_f0`) | | | | | |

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
wiring of each enable to its gate in `kmb` is checked on the RTL
elaborated flat, for every SRAM of E0 and F0 (`make sram-clock-wiring-e0`,
`make sram-clock-wiring-f0`, `checks/sram_clock_wiring.py`): each SRAM's
clock pin is driven by one gate of its own on `clk` and `scan_en`, enabled
by the OR of its bank slice's enable for its set and half and the core
reset, and its `ce_in` is its bank's chip enable for it. The check reads
the RTL only; the synthesized and routed netlists are held to the RTL by
sign-off's equivalence check. It fails on a copy with two enables swapped
(`make sram-clock-wiring-e0-fails`, `make sram-clock-wiring-f0-fails`), as
does the bench: `make sram-gate-swap-fails` and `make sram-gate-swap-f0-fails`
pass only when the bench fails on such a copy, which every run did.
`make sram-gate-duty` gives each SRAM gate's duty by the role of its set
from a sign-off run's activity. Sign-off keeps totals only, so the split
between the load and sort roles and among a bank's three sets is derived,
as E0's record states (section 7). Counted ahead of the repair, most of E0's
extra hold buffers came from scan links between leaves far apart in the
clock tree, 406 of E0's 685 endpoints against D0's 336 (`make hold-causes`,
`runs/layout_e0.rst` section 8). F0, with its chains in tree order between
end flops beside the ports and each SRAM gate fed by a buffer of its own,
has 400 (`runs/layout_f0.rst`). In F0 sign-off's mutants leave mutant 26
(the arbiter's mask, as E0's 24) and control mutant 96 (bank 1's
word-on-the-bus term of the arbiter's eligibility held at 1, which grants a
word already on the bus again and only costs reads) alive on the locked
bench. The arbiter proof checks that term on bank 2's copy only. Rule (b)
of F0's SRAM enable proof fails on a copy of F0 with mutant 96's change in
bank 1 alone, since that bank's gate then runs for a request that no rule
needs (`make proof-sram-gate-f0-mutant-fails`, in `make proofs`); sign-off's
mutant figure does not count the proof. The fault bench kills every mutant drawn
in the parity logic, but it cannot time a parity error in the same cycle
as a clear from the ports, which `make proof-parity-flag` covers. A flipped
key bit 4 to 0 in a sort read sends the entry to the wrong bucket and then
leads the sort to read a word that no entry filled, which a four-state
simulation shows as unknown, so the fault bench flips only higher key bits
in sort reads (`runs/bench_f0_faults.rst`). A context whose word is on the
bus with the other half waits for its next grant, up to 21 cycles in a
model run against E0's 12, which the arbiter proof does not bound
(specification, section 17.2). The placed
size is about 40,000 cells against the plan's estimate of about 50,000,
which the specification replaces with the measured size (section 2.1).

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
| `make c0-sources` to `make f0-sources` | B1's sources with the patches of `c0/` applied, in `build/c0/src/`, and those of each later revision with its own patches on the last revision's, in `build/d0/src/`, `build/e0/src/` and `build/f0/src/` |
| `make c0-final` to `make f0-final` | Synthesis and layout of C0, D0, E0 or F0 at 833 ps to GDS, in `build/c0/` to `build/f0/` |
| `make c0-checks` to `make f0-checks` | The project's own checks on the routed C0, D0, E0 or F0 |
| `make c0-signoff` to `make f0-signoff` | The sign-off command on `signoff/kmb_c0.toml` to `kmb_f0.toml` and the project's checks |
| `make power-e0-record`, `make power-f0-record` | E0's or F0's power by unit, SRAM, cell class and Vt class from its sign-off folder (`flow/power_by_unit.py`) |
| `make port-hold` | The worst hold path from the scan inputs at FF on a routed netlist and its parasitics (`flow/port_hold.tcl`) |
| `make region-report`, `make f0-region-report` | Placed density by floorplan region, repair buffers and the return bus of a layout (`LAYOUT_DIR`, `REGION_STAGE`) |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, SDC, netlist and SPEF of the six revisions, in `views/` under each layout folder |
| `make path-stages` | The worst path of each timing class broken into stages (`flow/path_stages.tcl`) |
| `make ci` | The continuous-integration checks (below) |
| `make final-checks` | The project's own checks on the routed A0 |
| `make b1-checks` | The project's own checks on the routed B1, and the spare gates it used |
| `make proofs` | Proofs of the voxel input's hold, of B1's overflow flag and F0's parity flag, of the bank arbiter's grants (also on E0's and F0's sources) and of E0's and F0's SRAM clock enables, their failing inputs, E0's and F0's copies with two SRAM gate enables swapped, on which the bench must fail, and the check of each SRAM's gate wiring on E0's and F0's RTL with its failing input on the same copies |
| `make sram-clock-wiring-e0`, `make sram-clock-wiring-f0` | Each SRAM's clock gate, gate enable and chip enable, read from the RTL elaborated flat (`checks/sram_clock_wiring.py`); `-fails` after either name runs it on a copy with two enables swapped, where it must fail |
| `make parity-bench`, `make parity-bench-fails` | F0's fault bench in the simulator, and three bad copies of F0 on which it must fail |
| `make mark-bench`, `make mark-bench-fails` | F1's fault bench of the tile error mark in the simulator, and four bad copies of F1 on which it must fail |
| `make sram-gate-duty` | Each SRAM gate's clock and `ce_in` duty by the role of its set, from a sign-off run's activity (`DUTY_RUN`) |
| `make hold-causes` | The hold repair's endpoints by cause, from scratch copies of a revision's clock tree and global route stages (`HOLD_REV`) |
| `make signoff` | A0 to GDS with B1 from it, side by side with C0 to F0 to GDS, the six sign-offs side by side, five at a time, their worst-path excerpts, and then for each revision the project's checks, the hand-off views with their read-back and the failing inputs of both, and B1's XOR; it checks that the files that sign-off judged are unchanged after the checks and lists the stages that ran, each of which must run once; `SIGNOFF_FLAGS=--release` for a release, which starts from an empty `build/` |

`THREADS` sets the thread count of every tool (4 unless given). The signed-off
databases of A0 to E0 were built with `THREADS=8`, and rebuilt with the same
final DEFs at `THREADS=4`. F0's was built with `THREADS=4`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/kmb.toml --only lock,design,bench,coverage`,
the same for B1, C0, D0, E0 and F0 with `--only lock,design,bench`, the mutant
check, the proofs (E0's and F0's among them), synthesis with its constraint check,
the layout flow through placement with the floorplan check, the project's
scan, Vt, spare, reset and hook checks and their failing inputs,
equivalence of the placed netlist with the RTL, and `signoff run --early`
on the placed DEF; for E0 and F0 their benches, synthesis, placement,
floorplan check against D0's pins, equivalence and early sign-off; and for
D0 its synthesis and floorplan, whose pins E0 and F0 take. C0's and D0's layout steps run only in
`make signoff`, which builds and signs off every revision in full. The
steps run side by side in five lanes, each in its own folder, which take 4,
4, 4, 2 and 1 fifteenths of the cores that `nproc` counts when CI starts, at
least one each, with no more lanes at once than cores; `make ci` sets each
step's thread count from its lane. A clean clone of commit 87e4413 took
593 s for 32 steps on 15 cores (`runs/ci_e0.rst`). With F0's steps, a clean
clone of commit e93928f took 829 s for 39 steps on 15 cores, one of
commit 65f0aa6, with the proof of mutant 96, 992 s, and one of commit
41a3243, with the SRAM clock wiring check, 861 s (`runs/ci_f0.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | Reference model, with the release switch, and the bank-occupancy estimate |
| `tb/`, `tests/cases/` | Self-checking testbench, its directed inputs and three proofs |
| `eco/` | The RTL and testbench changes of release B1 as patches, and B1's design description |
| `c0/` to `f0/` | The RTL and testbench changes of revisions C0 (over B1), D0 (over C0), E0 (over D0) and F0 (over E0) as patches, their design descriptions, E0's and F0's proofs of their SRAM clock enables, F0's parity flag proof, empty SRAM models of E0 and F0 for the proofs and the wiring check, and F0's fault bench with its SRAM model |
| `constraints/` | Constraints by mode (`func.sdc`, `shift.sdc`, and those of C0 to F0) |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `checks/` | The project's own checks of the layout, scan, reset, base layers, views and SRAM clock gate wiring |
| `signoff/` | Sign-off configurations of A0, B1 and C0 to F0 and the locked limits |
| `tools/` | Everything that names the design tools |
| `doc/` | Specification, interface, review and integration notes |
| `runs/` | Run records, the run table and layout pictures |
