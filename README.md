# Vinaros-KMB kernel-map builder

`kmb` builds the kernel map of a sparse 3x3x3 convolution for a lidar
detection accelerator. It takes the active voxels of one tile on a 64-bit
AXI4-Stream, sorts them by Z-order key with a radix sort in SRAM, searches the
sorted tile for the 27 neighbours of every voxel, and sends one record
(offset, input row, output row) for each neighbour found on a second 64-bit
AXI4-Stream. A 32-bit register ring on its own clock reads status and counters.
The block is hardened flat in ASAP7 at 1.067 GHz with twelve 256x64 SRAMs.

![Routed A0 layout](runs/layout_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst), and the notes for
chip integration in [doc/integration.rst](doc/integration.rst). Runs are
recorded under [runs/](runs/index.rst).

## Status

Release A0 is routed and signed off: `signoff run signoff/kmb.toml` gave
SIGNOFF PASS on the routed database (`runs/signoff_a0.rst`), and the
project's own checks pass on it (`make final-checks`). `make signoff
THREADS=8` from a clean checkout rebuilt the identical database and gave
SIGNOFF PASS again, with every goal and the recorded figures met. The RTL is frozen at
commit 1a2ffdb with 24 search contexts. Release B1, the metal-only respin,
has not been started. The block is one flat level, so there is no hierarchy
to time flat.

The targets of the specification against the measured results are given
below. Each figure names the run record under `runs/` that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, SS (937 ps) | slack >= 0 | +42.4 ps | `signoff_a0` |
| Hold, func, FF | slack >= 0 | +12.5 ps | `signoff_a0` |
| Setup and hold, shift (10 ns) | slack >= 0 | +653.1 ps, +12.5 ps | `signoff_a0` |
| Tile time, 256-voxel tiles | <= 16,000 x 16/24 = 10,667 cycles | 6,974 cycles | `signoff_a0` |
| Cycles per searched probe | <= 2.0 x 16/24 = 1.333 | 1.007 | `signoff_a0` |
| Search contexts | 8 to 24, nearest 50,000 placed cells | 24 | `layout_route_a0` |
| Placed cells | about 50,000 | 42,965 | `signoff_a0` |
| SLVT share | <= 32% of cells | 5.19% | `checks_final` (below) |
| Starting utilization, outline | 53%, 3:2 | 53.15%, 200.88 x 133.92 um | `layout_route_a0` |
| Keep-out, pin edges, layers | 30 x 30 um SE, edges, M1 to M7 | met | `checks_final` |
| Spare cells | about 2%, every cell within 25 um | 2.42%, farthest 20.58 um | `checks_final` |
| Clock skew, port registers | 5% of period or 30 ps | 15.5 ps skew, 8.7 ps port skew | `signoff_a0` |
| Routing overflow, router and DRC violations | 0 | 0, 0, 0 | `signoff_a0` |
| Static IR drop, 3 mW a SRAM | <= 2.5% a rail | 0.85% at SS | `signoff_a0` |
| Coverage, lines and branches | >= 90% | 100.0%, 99.4% | `signoff_a0` |
| Mutants, all and control | >= 85%, 70% | 93.3%, 90.0% | `signoff_a0` |

`checks_final` is the run of `make final-checks` on the same routed
database, recorded in section 4 of `runs/signoff_a0.rst`. Every figure on a path through an
SRAM, and power and drop, rest on the SRAM's typical-only view and are
estimates.

The placed design has 42,965 cells, 14% short of the planned 50,000, with the
largest context count that the specification allows. Nothing was added to
reach the size. Four mutants survive the bench, each worked through in
`runs/bench_a0.rst`. The scan chains on `clk` hold 785 to 793 flops, 13%
above the planned 700, because the ten scan ports were fixed before the
flop count.

## Building

The tools that the flow needs are named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs. The machine's `signoff`
command is the project's sign-off and must be installed. `build/` may be an
empty folder or a link to one.

| Command | Result |
|---|---|
| `make synth` | Netlist `build/synth/kmb.v`, cells by unit |
| `make place` | Floorplan, power grid and placed database in `build/layout/` |
| `make final` | Clock tree, routing, final DEF, netlist, SPEF and GDS |
| `make views` | Hand-off LEF and Liberty (SS, TT, FF) of the routed block |
| `make ci` | The continuous-integration checks (below) |
| `make final-checks` | The project's own checks on the routed design |
| `make signoff` | The whole flow to GDS, the sign-off command and the project's own checks; a release starts from an empty `build/` |

`THREADS` sets the thread count of every tool (4 unless given). The signed-off
A0 database was built with `make final THREADS=8`, and a layout repeats only
at the same count.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/kmb.toml --only lock,design,bench,coverage`
and the mutant check, synthesis with its constraint check, the layout flow through
placement with the floorplan check, the project's scan, Vt, spare and reset
checks and their failing inputs, equivalence of the placed netlist with the
RTL, and `signoff run --early` on the placed DEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | Reference model and the bank-occupancy estimate |
| `tb/`, `tests/cases/` | Self-checking testbench and its directed inputs |
| `constraints/` | Constraints by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Floorplan, power grid, placement, clock tree and routing scripts |
| `checks/` | The project's own checks of the layout, scan and reset |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tools/` | Everything that names the design tools |
| `doc/` | Specification, interface, review and integration notes |
| `runs/` | Run records, the run table and layout pictures |
