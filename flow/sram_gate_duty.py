#!/usr/bin/env python3
# =============================================================================
# sram_gate_duty.py  SRAM clock gate and enable duty by set role
# =============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<high>\S+)\}$')
STATEMENT = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((?P<body>.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+\s|[^(){},\s]+)?\s*\)")

ROLES = ("searched", "load", "sort")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Toggle rate (per second) and share of time high of each pin and port.
def read_activity(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    activity = {}
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                # the loop that applies the table follows it
                if line.startswith("foreach "):
                    break
                raise Failure(f"{path}:{number}: cannot parse the line {line[:80]!r}")
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse the line {line[:80]!r}")
            name = match["name"].replace("\\", "")
            try:
                rate, high = float(match["rate"]), float(match["high"])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse the figures of {name}")
            if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= high <= 1.0):
                raise Failure(f"{path}:{number}: {name} has a toggle rate {rate} or a share high {high} "
                              f"out of range")
            activity[name] = (rate, high)
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# Cell and pin-to-net map of each instance of a flat gate-level netlist.
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    start = text.find(");")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise Failure(f"{path}: no module")
    instances = {}
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise Failure(f"{path}: cannot parse the statement {statement[:80]!r}")
        name = match["name"].lstrip("\\")
        pins = {}
        for connection in CONNECTION.finditer(match["body"]):
            if connection["net"]:
                pins[connection["pin"]] = connection["net"].strip().lstrip("\\")
        instances[name] = (match["cell"], pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# -----------------------------------------------------------------------------
# SRAMs, their gates and the role registers
# -----------------------------------------------------------------------------

def drivers_of(instances, output_pins):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins.get(cell_kind(cell), ()):
                drivers[net] = (name, pin)
    return drivers


def cell_kind(cell):
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB|INV)", cell):
        return "repeater"
    return "other"


# The clock gate whose output reaches the SRAM's clock pin through buffers and
# inverters only.
def gate_of(instances, drivers, sram, clock_pin):
    net = instances[sram][1].get(clock_pin)
    if net is None:
        raise Failure(f"{sram} has no {clock_pin} pin in the netlist")
    for _ in range(16):
        if net not in drivers:
            break
        driver, _ = drivers[net]
        cell, pins = instances[driver]
        if cell_kind(cell) == "gate":
            return driver
        net = pins.get("A")
        if net is None:
            break
    raise Failure(f"{sram}/{clock_pin} is reached through no clock gate")


def high_of(activity, pin):
    if pin not in activity:
        raise Failure(f"the activity has no pin {pin}")
    return activity[pin][1]


# Share of time in which one bit of a register is 1, from the flop whose name
# starts with the register's, at Q or at the complement QN.
def flop_high(activity, instances, register):
    flops = [name for name in instances if name.startswith(register)
             and not name[len(register):len(register) + 1].isalnum()
             and ("Q" in instances[name][1] or "QN" in instances[name][1])]
    if len(flops) != 1:
        raise Failure(f"{len(flops)} flops for the register bit {register}, where one was due")
    pins = instances[flops[0]][1]
    if "Q" in pins:
        return high_of(activity, f"{flops[0]}.Q")
    return 1.0 - high_of(activity, f"{flops[0]}.QN")


# Share of time in which a role register of two bits holds each set.
def register_value_shares(activity, instances, register):
    ones = [flop_high(activity, instances, f"{register}[{bit}]") for bit in range(2)]
    # values 0 to 2 only, so bit 0 high means 1 and bit 1 high means 2
    shares = {1: ones[0], 2: ones[1], 0: 1.0 - ones[0] - ones[1]}
    if shares[0] < -1e-6:
        raise Failure(f"{register} reads as 3 for part of the run ({-shares[0]:.4f})")
    return shares


# Scales a non-negative table to the given row and column sums.
def balance(prior, rows, columns, rounds=500):
    table = [row[:] for row in prior]
    for _ in range(rounds):
        for i, target in enumerate(rows):
            total = sum(table[i])
            if total > 0.0:
                table[i] = [value * target / total for value in table[i]]
        for j, target in enumerate(columns):
            total = sum(row[j] for row in table)
            if total > 0.0:
                for row in table:
                    row[j] *= target / total
        if all(abs(sum(table[i]) - target) < 1e-9 for i, target in enumerate(rows)):
            break
    return table


# -----------------------------------------------------------------------------
# Duty
# -----------------------------------------------------------------------------

def duty(arguments):
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    instances = read_netlist(os.path.join(arguments.run, "layout", "final.v"))
    sram_name = re.compile(arguments.sram_name)

    clock_rate = activity.get(arguments.clock, (0.0, 0.0))[0]
    if clock_rate <= 0.0:
        raise Failure(f"the activity has no toggles on the clock {arguments.clock}")

    srams = sorted(name for name, (cell, _) in instances.items() if re.fullmatch(arguments.sram_cell, cell))
    if not srams:
        raise Failure(f"no instance of a cell {arguments.sram_cell} in the netlist")
    drivers = drivers_of(instances, {"gate": ("GCLK",), "repeater": ("Y",)})

    # SRAMs by bank, set and half
    found = []
    for sram in srams:
        match = sram_name.search(sram)
        if not match:
            raise Failure(f"SRAM {sram} does not match {arguments.sram_name}")
        bank = int(match["bank"])
        role_set = int(match["set"])
        half = match.groupdict().get("half") or ""
        gate = gate_of(instances, drivers, sram, arguments.clock_pin)
        prefix = sram + "."
        found.append({
            "sram": sram, "bank": bank, "set": role_set, "half": half, "gate": gate,
            "clock": activity.get(prefix + arguments.clock_pin, (None,))[0],
            "enable": high_of(activity, prefix + arguments.enable_pin),
            "write": high_of(activity, prefix + arguments.write_pin),
        })
    for entry in found:
        if entry["clock"] is None:
            raise Failure(f"the activity has no pin {entry['sram']}.{arguments.clock_pin}")
        entry["clock"] /= clock_rate
    gates = [entry["gate"] for entry in found]
    if len(set(gates)) != len(gates):
        raise Failure("two SRAMs share a clock gate")

    # Role of each set, from the role registers
    role_shares = {}
    for role, register in zip(ROLES, (arguments.searched_register, arguments.load_register, arguments.sort_register)):
        role_shares[role] = register_value_shares(activity, instances, register)
    sets = sorted({entry["set"] for entry in found})
    for role_set in sets:
        total = sum(role_shares[role].get(role_set, 0.0) for role in ROLES)
        if abs(total - 1.0) > 1e-3:
            raise Failure(f"set {role_set} holds the three roles for {total:.4f} of the run, not all of it")

    # The sort's reads of each bank from its read strobe. Every SRAM write is
    # the sort's, to a set that is not searched.
    groups = defaultdict(list)
    for entry in found:
        groups[(entry["bank"], entry["half"])].append(entry)
    results = []
    for (bank, half), members in sorted(groups.items()):
        members.sort(key=lambda entry: entry["set"])
        sort_reads = flop_high(activity, instances, arguments.sort_reads.format(bank=bank, half=half))
        writes = math.fsum(entry["write"] for entry in members)
        enables = math.fsum(entry["enable"] for entry in members)
        searched_reads = enables - writes - sort_reads
        if searched_reads < 0.0:
            raise Failure(f"bank {bank}{half}: the SRAMs' ce_in falls short of the sort's reads and writes")
        # A sort set's gate follows its ce_in, so the clock in excess of
        # ce_in is the searched set's, with the reset cycles.
        extra = [entry["clock"] - entry["enable"] for entry in members]
        columns = [searched_reads, writes, sort_reads]
        prior = [[role_shares[role].get(entry["set"], 0.0) * column for role, column in zip(ROLES, columns)]
                 for entry in members]
        table = balance(prior, [entry["enable"] for entry in members], columns)
        for entry, row, over in zip(members, table, extra):
            entry["shares"] = {role: role_shares[role].get(entry["set"], 0.0) for role in ROLES}
            entry["enable_by_role"] = dict(zip(ROLES, row))
            entry["clock_by_role"] = {"searched": row[0] + over, "load": row[1], "sort": row[2]}
        results.append({"bank": bank, "half": half, "members": members, "searched_reads": searched_reads,
                        "searched_clock": searched_reads + math.fsum(extra), "writes": writes,
                        "sort_reads": sort_reads})
    reset = high_of(activity, arguments.reset)
    reset = 1.0 - reset if arguments.reset_active == "low" else reset
    return results, role_shares, sets, clock_rate, reset


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [rule(widths), "  ".join(str(value).ljust(widths[i]) for i, value in enumerate(header)).rstrip(), rule(widths)]
    for row in rows:
        lines.append("  ".join(str(value).rjust(widths[i]) if i else str(value).ljust(widths[i])
                               for i, value in enumerate(row)).rstrip())
    lines.append(rule(widths))
    return lines


def share(value):
    return f"{value:.3f}"


def conditional(part, time):
    return f"{part / time:.3f}" if time > 1e-6 else "n/a"


def report(results, role_shares, sets, clock_rate, reset, run):
    lines = [f"SRAM clock gates of {run}, {clock_rate / 2:.6g} cycles a second, reset for "
             f"{reset:.5f} of the run, in which every gate is open", ""]
    lines.append("Share of the run in each role")
    lines += table(["Set"] + list(ROLES), [[str(role_set)] + [share(role_shares[role].get(role_set, 0.0)) for role in ROLES]
                                        for role_set in sets])
    lines.append("")
    lines.append("Each bank, share of the cycles of each role (the load set taken as the sort's writes")
    lines.append("and the other sort set as its reads)")
    rows = []
    for result in results:
        label = f"{result['bank']}{(' ' + result['half']) if result['half'] else ''}"
        rows.append([label, share(result["searched_clock"]), share(result["searched_reads"]),
                     share(result["writes"]), share(result["sort_reads"])])
    lines += table(["Bank", "Searched clock", "Searched ce_in", "Load", "Sort"], rows)
    lines.append("")
    lines.append("Each SRAM, share of all cycles, and of the cycles of each role of its set")
    rows = []
    for result in results:
        for entry in result["members"]:
            shares = entry["shares"]
            rows.append([entry["sram"], entry["gate"], share(entry["clock"]), share(entry["enable"]),
                         conditional(entry["clock_by_role"]["searched"], shares["searched"]),
                         conditional(entry["enable_by_role"]["searched"], shares["searched"]),
                         conditional(entry["clock_by_role"]["load"], shares["load"]),
                         conditional(entry["clock_by_role"]["sort"], shares["sort"])])
    lines += table(["SRAM", "Gate", "Clock", "ce_in", "Searched clock", "Searched ce_in", "Load", "Sort"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="SRAM clock gate and ce_in duty by the role of the SRAM's set")
    parser.add_argument("run", help="sign-off run folder (activity/activity.tcl, layout/final.v)")
    parser.add_argument("-o", "--output", help="text file for the tables")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--sram-cell", default=r"fakeram\w*")
    parser.add_argument("--sram-name", default=r"g_bank\[(?P<bank>\d+)\]\.u_bank\.u_set(?P<set>\d+)(\.u_(?P<half>low|high))?")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--write-pin", default="we_in")
    parser.add_argument("--searched-register", default="u_radix_sort.search_set_q")
    parser.add_argument("--load-register", default="u_radix_sort.load_set_q")
    parser.add_argument("--sort-register", default="u_radix_sort.other_set_q")
    parser.add_argument("--sort-reads", default="u_radix_sort.read_enable_q[{bank}]",
                        help="register of the sort's read strobe of a bank ({bank}); SRAMs split into "
                             "halves need a strobe for each half ({half}), since a half may be read alone")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-active", choices=("low", "high"), default="low")
    arguments = parser.parse_args()
    try:
        results, role_shares, sets, clock_rate, reset = duty(arguments)
    except Failure as failure:
        print(f"sram gate duty: FAIL {failure}", file=sys.stderr)
        return 1
    lines = report(results, role_shares, sets, clock_rate, reset, arguments.run)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
