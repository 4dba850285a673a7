#!/usr/bin/env python3
# =============================================================================
# sram_clock_wiring.py  Wiring of every SRAM's clock gate, from the RTL
# =============================================================================
"""Check, on a revision's RTL elaborated flat, that each SRAM is clocked by
a clock gate of its own whose enable is its bank slice's enable for that SRAM.

For the SRAM of bank b, set s and half h (E0 has one half, F0 two):
  clock     its clk pin is driven by the GCLK of one ICG cell and nothing else,
            and no other SRAM takes that gate,
  root      the gate's CLK is the port clk and its SE the port scan_en,
  enable    the gate's ENA is the OR of g_bank[b].u_bank.set_active at
            s x halves + h and the core reset rst (the wrapper's rule),
  chip      its ce_in is g_bank[b].u_bank.ram_ce at the same index.

The sources are elaborated by read_slang with the kit's cell models (their
timing blocks left out) and an empty model of the SRAM as a black box. Any
missing file, net or cell, or a failed elaboration, fails the check.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SRAM_NAME = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_set(\d+)\.u_(low|high|ram)$")
HALF_OF = {"low": 0, "high": 1, "ram": 0}


def fail(message):
    print(f"FAIL sram-clock-wiring     {message}")
    sys.exit(1)


def elaborate(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = Path(args.cells)
    if not cells.is_file():
        fail(f"{cells} is missing")
    text = cells.read_text()
    stripped, count = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "", text, flags=re.S)
    if count == 0:
        fail(f"{cells} holds no timing block, where the kit's cell models have them")
    cells_copy = work / "cells_untimed.v"
    cells_copy.write_text(stripped)
    design = json.loads(Path(args.design).read_text())
    files = [args.primitives, str(cells_copy), args.sram_model] + design["files"]
    for name in files:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    netlist = work / "netlist.json"
    if netlist.exists():
        netlist.unlink()
    script = (f"read_slang --empty-blackboxes {' '.join(files)} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; opt_clean; write_json {netlist}")
    log = work / "yosys.log"
    with open(log, "w") as handle:
        status = subprocess.run([args.yosys, "-q", "-p", script], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        fail(f"elaboration failed with exit {status} (see {log})")
    return json.loads(netlist.read_text()), design["top"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the revision's design file")
    parser.add_argument("--primitives", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models of RVT")
    parser.add_argument("--sram-model", required=True, help="an empty model of the SRAM")
    parser.add_argument("--halves", type=int, choices=(1, 2), required=True)
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--sets", type=int, default=3)
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    netlist, top = elaborate(args)
    module = netlist["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the elaborated netlist")
    cells = module["cells"]
    nets = module["netnames"]

    def net_bits(name):
        if name not in nets:
            fail(f"no net {name}")
        return nets[name]["bits"]

    def outputs(cell):
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "output" for bit in bits]

    drivers = {}
    for name, cell in cells.items():
        for bit in outputs(cell):
            drivers.setdefault(bit, []).append(name)

    clk = net_bits("clk")
    scan_en = net_bits("scan_en")
    rst = net_bits("rst")
    if len(clk) != 1 or len(scan_en) != 1 or len(rst) != 1:
        fail("clk, scan_en or rst is not one bit")

    srams = {}
    for name, cell in cells.items():
        if not cell["type"].startswith("fakeram"):
            continue
        match = SRAM_NAME.match(name)
        if not match:
            fail(f"SRAM {name} has no bank, set and half in its name")
        bank, sram_set, half = int(match[1]), int(match[2]), HALF_OF[match[3]]
        if (match[3] == "ram") != (args.halves == 1):
            fail(f"SRAM {name} does not match {args.halves} half a word")
        srams[(bank, sram_set, half)] = (name, cell)
    due = args.banks * args.sets * args.halves
    if len(srams) != due:
        fail(f"{len(srams)} SRAMs found, where {due} were due")

    faults = []
    gates_used = {}
    for (bank, sram_set, half), (name, cell) in sorted(srams.items()):
        index = sram_set * args.halves + half
        enable_bit = net_bits(f"g_bank[{bank}].u_bank.set_active")[index]
        ce_bit = net_bits(f"g_bank[{bank}].u_bank.ram_ce")[index]
        clock_bit = cell["connections"]["clk"][0]
        driving = drivers.get(clock_bit, [])
        gates = [g for g in driving if cells[g]["type"].startswith("ICG")]
        if len(driving) != 1 or len(gates) != 1:
            faults.append(f"{name}: clk driven by {driving or 'nothing'}")
            continue
        gate_name = gates[0]
        gate = cells[gate_name]["connections"]
        if gate_name in gates_used:
            faults.append(f"{name}: gate {gate_name} also clocks {gates_used[gate_name]}")
        gates_used[gate_name] = name
        if gate["CLK"] != clk or gate["SE"] != scan_en:
            faults.append(f"{name}: gate {gate_name} is not on clk and scan_en")
        enable_driver = drivers.get(gate["ENA"][0], [])
        inputs = None
        if len(enable_driver) == 1 and cells[enable_driver[0]]["type"] == "$or":
            connections = cells[enable_driver[0]]["connections"]
            inputs = sorted(connections["A"] + connections["B"], key=str)
        if inputs != sorted([enable_bit, rst[0]], key=str):
            faults.append(f"{name}: gate {gate_name} is not enabled by set_active[{index}] of bank {bank} or rst")
        if cell["connections"]["ce_in"] != [ce_bit]:
            faults.append(f"{name}: ce_in is not ram_ce[{index}] of bank {bank}")

    if faults:
        fail(f"{len(faults)} of {due} SRAMs wired wrong: " + "; ".join(faults[:4]))
    print(f"PASS sram-clock-wiring     {due} SRAMs, each on a gate of its own with its bank's "
          f"enable for its set and half, on clk and scan_en, with its bank's chip enable")


if __name__ == "__main__":
    main()
