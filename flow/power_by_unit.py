#!/usr/bin/env python3
# =============================================================================
# power_by_unit.py  Power of a sign-off run by unit and cell class
# =============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")
OTHER_LISTED = 20

SRAM_CELL = re.compile(r"fakeram\w*$")
CLOCK_GATE_CELL = re.compile(r"ICG\w+")
SEQUENTIAL_CELL = re.compile(r"(DFF|SDF|DHL|DLL)\w+")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_CLASSES = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))

# The layout flow adds its clock buffers without hierarchy, so only flat names
# count as clock tree, never a register of a unit whose name ends in _clock.
CLOCK_TREE_NAME = re.compile(r"((clkbuf|clkload|cts)\w*|\w+_(clock|tree)\d*)$")
CLOCK_GATE_WRAPPER = re.compile(r"(^|\.)\w+_gate\.")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def is_clock(name, cell):
    return bool(CLOCK_TREE_NAME.match(name) or CLOCK_GATE_CELL.match(cell)
                or CLOCK_GATE_WRAPPER.search(name))


def prefix(pattern):
    expression = re.compile(pattern)
    return lambda name, cell: bool(expression.match(name))


# units by instance name, first match wins
UNITS = [
    ("SRAMs", "cells ``fakeram*``",
     lambda name, cell: bool(SRAM_CELL.match(cell)), re.compile(r"(.*)")),
    ("clock tree and clock gates",
     "``clkbuf*``, ``clkload*``, ``cts*``, ``*_clock*``, ``*_tree*``, ``*_gate.*``, cells ``ICG*``",
     is_clock, None),
    ("search contexts", "``g_ctx[*].*``", prefix(r"g_ctx\[\d+\]\."), re.compile(r"g_ctx\[(\d+)\]")),
    ("search retire", "``u_retire.*``", prefix(r"u_retire\."), None),
    ("radix sort", "``u_radix_sort.*``", prefix(r"u_radix_sort\."), None),
    ("top levels", "``u_top_levels.*``", prefix(r"u_top_levels\."), None),
    ("probe generator", "``u_probe_gen.*``", prefix(r"u_probe_gen\."), None),
    ("map writer", "``u_map_writer.*``", prefix(r"u_map_writer\."), None),
    ("ring node", "``u_ring_node.*``", prefix(r"u_ring_node\."), None),
    ("voxel input", "``u_vox_in.*``", prefix(r"u_vox_in\."), None),
    ("bank slices without SRAMs", "``g_bank[*].*``", prefix(r"g_bank\[\d+\]\."), re.compile(r"g_bank\[(\d+)\]")),
    ("top-level gates and reset", "``_*_``, ``u_core_reset.*``", prefix(r"(_\d+_$|u_core_reset\.)"), None),
    ("repair buffers and logic",
     "``rebuffer*``, ``split*``, ``load_slew*``, ``wire*``, ``max_cap*``, ``max_length*``, ``remap*``",
     prefix(r"(rebuffer|split|load_slew|wire|max_cap|max_length|remap)\d+$"), None),
    ("hold buffers", "``hold*``", prefix(r"hold\d+$"), None),
    ("port buffers", "``input*``, ``output*``", prefix(r"(input|output)\d+$"), None),
    ("spare cells", "``spare_*``", prefix(r"spare_"), None),
    ("fill, decap and taps", "``FILLER*``, ``DECAP*``, ``TAPCELL*`` cells",
     lambda name, cell: bool(PHYSICAL_CELL.match(cell)), None),
]
OTHER = "other"


def unit_of(name, cell):
    for label, _, test, _ in UNITS:
        if test(name, cell):
            return label
    return OTHER


def class_of(name, cell):
    if SRAM_CELL.match(cell):
        return "macro"
    if PHYSICAL_CELL.match(cell):
        return "none (fill, decap, taps)"
    if CLOCK_TREE_NAME.match(name) or CLOCK_GATE_CELL.match(cell):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def vt_of(cell):
    if SRAM_CELL.match(cell):
        return "SRAM view"
    match = VT_SUFFIX.search(cell)
    if not match:
        return "no Vt suffix"
    return dict(VT_CLASSES)[match.group(1)]


# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: has no column {', '.join(missing)} "
                          f"(header: {' '.join(header) or 'empty'})")
        position = {column: header.index(column) for column in COLUMNS}

        instances = []
        seen = set()
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: cannot parse the line, {len(fields)} fields "
                              f"where the header has {len(header)}: {line.strip()[:80]!r}")
            name = fields[position["instance"]]
            cell = fields[position["cell"]]
            if not name or not cell:
                raise Failure(f"{path}:{number}: cannot parse the line, no instance or cell name")
            if name in seen:
                raise Failure(f"{path}:{number}: instance {name} is listed twice")
            seen.add(name)

            power = {}
            for part in PARTS:
                text = fields[position[part + "_w"]]
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    raise Failure(f"{path}:{number}: cannot parse {part}_w {text!r} of {name}")
                power[part] = value * 1e3
            parts = power["internal"] + power["switching"] + power["leakage"]
            if abs(parts - power["total"]) > 1e-5 * abs(power["total"]) + 1e-12:
                raise Failure(f"{path}:{number}: total_w of {name} is not the sum of "
                              f"internal_w, switching_w and leakage_w")
            instances.append((name, cell, power))
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def summed(instances, key):
    sums = defaultdict(lambda: {"count": 0, **{part: [] for part in PARTS}})
    for name, cell, power in instances:
        entry = sums[key(name, cell)]
        entry["count"] += 1
        for part in PARTS:
            entry[part].append(power[part])
    return {label: {"count": entry["count"], **{part: math.fsum(entry[part]) for part in PARTS}}
            for label, entry in sums.items()}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(caption, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(re.match(r"[-+]?[\d,.]+%?$", str(row[index])) for row in rows)
               for index in range(len(header))]

    def line(row):
        cells = []
        for index, value in enumerate(row):
            value = str(value)
            cells.append(value.rjust(widths[index]) if numeric[index] and row is not header
                         else value.ljust(widths[index]))
        return ("   " + "  ".join(cells)).rstrip()

    rule = "   " + "  ".join("=" * width for width in widths)
    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def milliwatts(value):
    return f"{value:.4f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%" if whole else "n/a"


def power_row(label, entry, whole):
    return [label, f"{entry['count']:,}"] + [milliwatts(entry[part]) for part in PARTS] + [share(entry["total"], whole)]


POWER_HEADER = ["Unit", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"]


def heading(number, title):
    text = f"{number} {title}"
    return [text, "=" * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 78:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"cannot parse {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    wanted = ["power_mw"] + [f"{part}_power_mw" for part in
                             ("internal", "switching", "leakage", "sequential", "combinational", "clock", "macro")]
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    return figures


def comparison(report_path, figures, totals, classes, sram_count):
    lines = heading(5, "Against the Run's Report")
    lines += paragraph(f"The sums above are compared with the figures of ``{report_path}`` in the "
                       f"following table (mW).")
    rows = []
    for part in ("internal", "switching", "leakage"):
        name = f"{part}_power_mw"
        difference = figures[name] - totals[part]
        if abs(difference) > 1e-6 * max(abs(figures[name]), 1.0):
            raise Failure(f"{name} {figures[name]:.6f} of {report_path} disagrees with the sum of "
                          f"{part}_w, {totals[part]:.6f} mW: the two files are not of one run")
        rows.append([name, milliwatts(figures[name]), milliwatts(totals[part]), milliwatts(difference)])
    for label in ("sequential", "combinational", "clock", "macro"):
        name = f"{label}_power_mw"
        summed_class = classes.get(label, {"total": 0.0})["total"]
        rows.append([name, milliwatts(figures[name]), milliwatts(summed_class),
                     milliwatts(figures[name] - summed_class)])
    rows.append(["power_mw", milliwatts(figures["power_mw"]), milliwatts(totals["total"]),
                 milliwatts(figures["power_mw"] - totals["total"])])
    lines += table("Report figures against the instances", ["Figure", "report.json", "instances", "Difference"], rows)

    added = figures["power_mw"] - totals["total"]
    added_macro = figures["macro_power_mw"] - classes.get("macro", {"total": 0.0})["total"]
    if abs(added - added_macro) <= 1e-6 * max(abs(added), 1.0) and sram_count:
        lines += paragraph(f"The report's total exceeds the instances' by {added:.4f} mW, all of it in "
                           f"the macros: {added / sram_count:.4f} mW for each of the {sram_count} SRAMs. "
                           f"This is the fixed power that sign-off adds to each macro from its "
                           f"configuration, on top of the SRAM view's own.")
    else:
        lines += paragraph(f"The report's total exceeds the instances' by {added:.4f} mW, and its macro "
                           f"power the SRAMs' by {added_macro:.4f} mW, so part of the difference is "
                           f"outside the macros.")
    return lines


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def record(path, output, title, instances, report_path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    totals = {part: math.fsum(power[part] for _, _, power in instances) for part in PARTS}
    units = summed(instances, unit_of)
    classes = summed(instances, class_of)
    vts = summed(instances, lambda name, cell: vt_of(cell))
    unit_sum = math.fsum(entry["total"] for entry in units.values())
    if abs(unit_sum - totals["total"]) > 1e-9 * max(totals["total"], 1.0):
        raise Failure(f"the units add up to {unit_sum:.6f} mW, not to the file's {totals['total']:.6f} mW")

    lines = [".. " + "=" * 76,
             f".. {os.path.basename(output)}  Power by unit, cell class and Vt class",
             ".. " + "=" * 76,
             "",
             ".. Generated by flow/power_by_unit.py, not edited by hand, from",
             f".. {path} (SHA-256 starting {digest[:12]}).",
             "",
             "=" * len(title), title, "=" * len(title), ""]

    # units
    copies = {}
    for label, _, _, index in UNITS:
        if index:
            copies[label] = len({index.match(name).group(1) for name, cell, _ in instances
                                 if unit_of(name, cell) == label})
    lines += heading(1, "Units")
    lines += paragraph(f"``{path}`` lists {len(instances):,} leaf instances with "
                       f"{totals['total']:.4f} mW of internal, switching and leakage power. Each instance "
                       f"is given a unit by its name, and the sums of each unit are given in the "
                       f"following table (mW, share of the total).")
    rows = []
    for label in [unit[0] for unit in UNITS] + [OTHER]:
        entry = units.get(label, {"count": 0, **{part: 0.0 for part in PARTS}})
        shown = f"{label} ({copies[label]})" if copies.get(label) else label
        rows.append(power_row(shown, entry, totals["total"]))
    rows.append(power_row("total", {"count": len(instances), **totals}, totals["total"]))
    lines += table("Power by unit (mW)", POWER_HEADER, rows)
    lines += paragraph(f"The units add up to the file's total, {unit_sum:.4f} mW. The number in "
                       f"brackets counts the copies of a unit (SRAMs, contexts, bank slices).")

    others = [(name, cell) for name, cell, _ in instances if unit_of(name, cell) == OTHER]
    if not others:
        lines += paragraph("No instance fell into other.")
    else:
        masters = Counter(cell for _, cell in others)
        lines += paragraph(f"{len(others):,} instances fell into other, of the cells "
                           + ", ".join(f"``{cell}`` ({count})" for cell, count in masters.most_common(10))
                           + (", and more" if len(masters) > 10 else "") + ". "
                           + ("They are:" if len(others) <= OTHER_LISTED else
                              f"The first {OTHER_LISTED} are:"))
        lines += [f"- ``{name}`` (``{cell}``)" for name, cell in others[:OTHER_LISTED]] + [""]

    lines += paragraph("The names that select each unit are given in the following table. "
                       "The first unit that matches takes the instance.")
    lines += table("Names of each unit", ["Unit", "Names"],
                   [[label, names] for label, names, _, _ in UNITS] + [[OTHER, "any other name"]])

    # SRAMs
    srams = sorted((name, power) for name, cell, power in instances if SRAM_CELL.match(cell))
    lines += heading(2, "SRAMs")
    if srams:
        lines += paragraph("The power of each SRAM is given in the following table (mW).")
        rows = [[f"``{name}``"] + [milliwatts(power[part]) for part in PARTS] for name, power in srams]
        sram_totals = {part: math.fsum(power[part] for _, power in srams) for part in PARTS}
        rows.append(["total"] + [milliwatts(sram_totals[part]) for part in PARTS])
        lines += table("Power of each SRAM (mW)", ["SRAM", "Internal", "Switching", "Leakage", "Total"], rows)
    else:
        lines += paragraph("The file lists no SRAM.")

    # cell classes
    lines += heading(3, "Cell Classes")
    lines += paragraph("The sums by cell class are given in the following table (mW). Clock cells are "
                       "the clock tree's buffers by name and the clock-gate cells, sequential cells are "
                       "flops and latches, and macros are the SRAMs.")
    order = ["sequential", "combinational", "clock", "macro", "none (fill, decap, taps)"]
    rows = [power_row(label, classes[label], totals["total"]) for label in order if label in classes]
    rows.append(power_row("total", {"count": len(instances), **totals}, totals["total"]))
    lines += table("Power by cell class (mW)", ["Class"] + POWER_HEADER[1:], rows)

    # Vt classes
    physical = Counter(vt_of(cell) for _, cell, _ in instances if PHYSICAL_CELL.match(cell))
    logic_cells = sum(entry["count"] for entry in vts.values()) - sum(physical.values())
    lines += heading(4, "Leakage by Vt Class")
    lines += paragraph(f"The leakage of each Vt class is given in the following table. Cells are counted "
                       f"without fill, decap and taps ({logic_cells:,} in all).")
    rows = []
    for label in [name for _, name in VT_CLASSES] + ["SRAM view", "no Vt suffix"]:
        if label not in vts:
            continue
        entry = vts[label]
        cells = entry["count"] - physical.get(label, 0)
        rows.append([label, f"{cells:,}", share(cells, logic_cells),
                     milliwatts(entry["leakage"]), share(entry["leakage"], totals["leakage"])])
    rows.append(["total", f"{logic_cells:,}", "100.0%", milliwatts(totals["leakage"]), "100.0%"])
    lines += table("Leakage by Vt class", ["Vt class", "Cells", "Share", "Leakage (mW)", "Share"], rows)

    if report_path:
        lines += comparison(report_path, report_figures(report_path), totals, classes, len(srams))

    while lines and not lines[-1]:
        lines.pop()
    return "\n".join(lines) + "\n", units, totals


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, cell class and Vt class.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file for the tables")
    parser.add_argument("--report", help="report.json of the same run, to compare its figures")
    parser.add_argument("--title", default="Power by Unit", help="title of the generated document")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.instances)
        text, units, totals = record(arguments.instances, arguments.output, arguments.title,
                                     instances, arguments.report)
    except Failure as failure:
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"power_by_unit: FAIL {failure}", file=sys.stderr)
        return 1

    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    for label in [unit[0] for unit in UNITS] + [OTHER]:
        entry = units.get(label)
        if entry:
            print(f"{label:28s} {entry['count']:7d} {entry['total']:10.4f} mW")
    print(f"{'total':28s} {len(instances):7d} {totals['total']:10.4f} mW")
    print(f"power of {arguments.instances} by unit written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
