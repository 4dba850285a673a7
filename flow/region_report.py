#!/usr/bin/env python3
# =============================================================================
# region_report.py  Cell density and repair buffers by floorplan region
# =============================================================================

import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

CHANNEL_GAP = 2.0
BAND_COLUMNS = ("band west", "band centre-west", "band centre-east", "band east")
OVER_SRAM = "over an SRAM"
IN_KEEPOUT = "in the keep-out"

# added cells by name, first match wins
ADDED_KINDS = [
    ("hold",          re.compile(r"hold\d+$")),
    ("repair buffer", re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")),
    ("repair logic",  re.compile(r"remap\d+$")),
    ("port buffer",   re.compile(r"(input|output)\d+$")),
    ("clock tree",    re.compile(r"(clkbuf|clkload|cts)\w*$|\w+_clock\d*$")),
]
KIND_NAMES = [kind for kind, _ in ADDED_KINDS]

BUFFER_MASTER = re.compile(r"(BUF|INV|HB\d)")
NON_DATA_PINS = {"SI", "SE", "CLK", "GCLK", "ENA", "SE_N"}
SYNTH_TOP = re.compile(r"_\d+_$")


class Failure(Exception):
    pass


def open_text(path):
    try:
        with open(path, "rb") as probe:
            gzipped = probe.read(2) == b"\x1f\x8b"
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if gzipped:
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

MACRO_BLOCK = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SITE_BLOCK = re.compile(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
PIN_HEAD = re.compile(r"^\s*PIN\s+(\S+)\s*$", re.M)
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)", re.M)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for name, body in SITE_BLOCK.findall(text):
            size = SIZE.search(body)
            if not size:
                raise Failure(f"{path}: site {name} has no SIZE")
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in MACRO_BLOCK.findall(text):
            size = SIZE.search(body)
            if not size:
                raise Failure(f"{path}: macro {name} has no SIZE")
            outputs = set()
            heads = list(PIN_HEAD.finditer(body))
            for index, head in enumerate(heads):
                end = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                direction = DIRECTION.search(body, head.end(), end)
                if direction and direction.group(1) == "OUTPUT":
                    outputs.add(head.group(1))
            masters[name] = (float(size.group(1)), float(size.group(2)), outputs)
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters, sites


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIEAREA = re.compile(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
SECTION = re.compile(r"(COMPONENTS|NETS|BLOCKAGES)\s+(\d+)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD = re.compile(r"-\s+(\S+)")
BLOCKAGE_RECT = re.compile(r"-\s+PLACEMENT\b[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.component_header = None
        self.nets = {}
        self.net_header = None
        self.placement_blockages = []


def read_def(path):
    design = Design()
    section = None
    statement = []
    statement_line = 0
    skipping = False
    blockage_text = []

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()

            # section ends
            if section and stripped.startswith("END " + section):
                if statement:
                    raise Failure(f"{path}:{statement_line}: statement not closed before END {section}")
                if section == "BLOCKAGES":
                    for match in BLOCKAGE_RECT.finditer(" ".join(blockage_text)):
                        design.placement_blockages.append(tuple(int(v) for v in match.groups()))
                section = None
                continue

            # components
            if section == "COMPONENTS":
                if not statement and not stripped.startswith("-"):
                    if stripped:
                        raise Failure(f"{path}:{number}: cannot parse component line: {stripped[:80]}")
                    continue
                if not statement:
                    statement_line = number
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    match = COMPONENT.match(text)
                    if not match:
                        raise Failure(f"{path}:{statement_line}: cannot parse component: {text[:80]}")
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    if place:
                        location = (int(place.group(2)), int(place.group(3)), place.group(4))
                    elif "UNPLACED" in rest:
                        location = None
                    else:
                        raise Failure(f"{path}:{statement_line}: component {name} has no placement")
                    design.components.append((unescape(name), master, location))
                continue

            # nets, connections only
            if section == "NETS":
                if not statement and not skipping:
                    if not stripped.startswith("-"):
                        if stripped:
                            raise Failure(f"{path}:{number}: cannot parse net line: {stripped[:80]}")
                        continue
                    statement_line = number
                if not skipping:
                    head, plus, _ = stripped.partition("+")
                    statement.append(head)
                    if plus or stripped.endswith(";"):
                        text = " ".join(statement).rstrip(" ;")
                        statement = []
                        match = NET_HEAD.match(text)
                        if not match:
                            raise Failure(f"{path}:{statement_line}: cannot parse net: {text[:80]}")
                        pairs = [(unescape(inst), unescape(pin))
                                 for inst, pin in CONNECTION.findall(text[match.end():])]
                        design.nets[unescape(match.group(1))] = pairs
                        skipping = not stripped.endswith(";")
                elif stripped.endswith(";"):
                    skipping = False
                continue

            if section == "BLOCKAGES":
                blockage_text.append(stripped)
                continue

            # header statements
            if stripped.startswith("UNITS"):
                match = UNITS.match(stripped)
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse UNITS: {stripped}")
                design.dbu = int(match.group(1))
            elif stripped.startswith("DIEAREA"):
                match = DIEAREA.match(stripped)
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse DIEAREA: {stripped}")
                points = [(int(x), int(y)) for x, y in POINT.findall(match.group(1))]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif stripped.startswith("ROW "):
                match = ROW.match(stripped)
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse ROW: {stripped}")
                design.rows.append(match.groups())
            else:
                match = SECTION.match(stripped)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        design.component_header = int(match.group(2))
                    elif section == "NETS":
                        design.net_header = int(match.group(2))

    if section:
        raise Failure(f"{path}: section {section} has no END")
    if design.dbu is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise Failure(f"{path}: no DIEAREA")
    if not design.rows:
        raise Failure(f"{path}: no ROW")
    if design.component_header is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if len(design.components) != design.component_header:
        raise Failure(f"{path}: COMPONENTS says {design.component_header}, {len(design.components)} parsed")
    if design.net_header is None:
        raise Failure(f"{path}: no NETS section")
    if len(design.nets) != design.net_header:
        raise Failure(f"{path}: NETS says {design.net_header}, {len(design.nets)} parsed")
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def rect_area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def inside(x, y, rect):
    return rect[0] <= x < rect[2] and rect[1] <= y < rect[3]


def channel_names(count):
    if count == 1:
        return ["channel"]
    if count == 2:
        return ["west channel", "east channel"]
    if count == 3:
        return ["west channel", "middle channel", "east channel"]
    return [f"channel {index + 1}" for index in range(count)]


def row_names(count):
    if count == 1:
        return ["SRAM"]
    if count == 2:
        return ["south", "north"]
    return [f"row {index + 1}" for index in range(count)]


class Floorplan:
    """Regions found from the SRAM placements, core and keep-out."""

    def __init__(self, core, srams, keepout):
        self.core = core
        self.srams = srams
        self.keepout = keepout
        self.rows = self.group_rows(srams)
        self.names = row_names(len(self.rows))

        # row spans, the outer rows run to the core edge
        self.spans = []
        for index, row in enumerate(self.rows):
            bottom = min(rect[1] for rect in row)
            top = max(rect[3] for rect in row)
            if index == 0 and (len(self.rows) > 1 or bottom - core[1] < core[3] - top):
                bottom = core[1]
            if index == len(self.rows) - 1 and (len(self.rows) > 1 or bottom > core[1]):
                top = core[3]
            west = min(rect[0] for rect in row)
            east = max(rect[2] for rect in row)
            channels = []
            ordered = sorted(row)
            for left, right in zip(ordered, ordered[1:]):
                if right[0] - left[2] > CHANNEL_GAP:
                    channels.append((left[2], right[0]))
            self.spans.append((bottom, top, west, east, channels))

        # bands between facing row edges, full core width
        self.bands = []
        for index in range(len(self.rows) - 1):
            south = max(rect[3] for rect in self.rows[index])
            north = min(rect[1] for rect in self.rows[index + 1])
            self.bands.append((south, north))

        self.order = self.region_order()

    @staticmethod
    def group_rows(srams):
        rows = []
        for rect in sorted(srams, key=lambda r: r[1]):
            if rows and rect[1] < max(r[3] for r in rows[-1]):
                rows[-1].append(rect)
            else:
                rows.append([rect])
        return rows

    def band_name(self, index):
        return "" if len(self.bands) == 1 else f"band {index + 1}: "

    def region_order(self):
        order = []
        for index in reversed(range(len(self.rows))):
            name = self.names[index]
            channels = channel_names(len(self.spans[index][4]))
            order.append(f"{name} row")
            order += [f"{name} {channel}" for channel in channels]
            order += [f"{name} row west end", f"{name} row east end"]
            if index > 0:
                order += [self.band_name(index - 1) + column for column in BAND_COLUMNS]
        return order + ["other", OVER_SRAM, IN_KEEPOUT]

    def region(self, x, y):
        if self.keepout and inside(x, y, self.keepout):
            return IN_KEEPOUT
        for rect in self.srams:
            if inside(x, y, rect):
                return OVER_SRAM

        # centre bands
        for index, (south, north) in enumerate(self.bands):
            if south <= y < north:
                width = (self.core[2] - self.core[0]) / len(BAND_COLUMNS)
                column = min(len(BAND_COLUMNS) - 1, max(0, int((x - self.core[0]) // width)))
                return self.band_name(index) + BAND_COLUMNS[column]

        # rows, their channels and ends
        for index, (bottom, top, west, east, channels) in enumerate(self.spans):
            if not bottom <= y < top:
                continue
            name = self.names[index]
            if x < west:
                return f"{name} row west end"
            if x >= east:
                if bottom == self.core[1] and self.keepout and x >= self.keepout[0]:
                    return "other"
                return f"{name} row east end"
            for number, (left, right) in enumerate(channels):
                if left <= x < right:
                    return f"{name} {channel_names(len(channels))[number]}"
            return f"{name} row"
        return "other"

    def areas(self, rows):
        """Free area and row area of every region, exact on a grid of breakpoints."""
        xs = {self.core[0], self.core[2]}
        ys = {self.core[1], self.core[3]}
        for rect in self.srams + ([self.keepout] if self.keepout else []):
            xs.update((rect[0], rect[2]))
            ys.update((rect[1], rect[3]))
        for south, north in self.bands:
            ys.update((south, north))
            width = (self.core[2] - self.core[0]) / len(BAND_COLUMNS)
            xs.update(self.core[0] + width * column for column in range(1, len(BAND_COLUMNS)))
        for bottom, top, west, east, _ in self.spans:
            ys.update((bottom, top))
            xs.update((west, east))
        xs = sorted(x for x in xs if self.core[0] <= x <= self.core[2])
        ys = sorted(y for y in ys if self.core[1] <= y <= self.core[3])

        area = Counter()
        tiles = defaultdict(list)
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                name = self.region((x0 + x1) / 2, (y0 + y1) / 2)
                area[name] += (x1 - x0) * (y1 - y0)
                tiles[name].append((x0, y0, x1, y1))

        row_area = Counter()
        for name, rects in tiles.items():
            for tile in rects:
                for row in rows:
                    row_area[name] += rect_area(overlap(tile, row))
        return area, row_area


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def added_kind(name):
    if "." in name or "/" in name:
        return None
    for kind, pattern in ADDED_KINDS:
        if pattern.match(name):
            return kind
    return None


def name_prefix(name):
    if re.match(r"\w+_clock\d*$", name) and not name.startswith("clk"):
        return "*_clock"
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name)
    if match:
        return re.sub(r"\[\d+\]", "", match.group(1))
    if name.startswith("spare_"):
        return "spare cells"
    if added_kind(name):
        return "added cells"
    return "top level"


def return_bus(design, cells, masters):
    """Return-bus buffers, on nets from a bank slice or its read multiplexer to a context."""
    output_net = {}
    input_nets = defaultdict(list)
    driver = {}
    for net, pairs in design.nets.items():
        for inst, pin in pairs:
            master = cells.get(inst, (None,))[0]
            if not master:
                continue
            if pin in masters[master][2]:
                output_net[inst] = net
                driver[net] = inst
            else:
                input_nets[inst].append(net)

    def is_buffer(inst):
        return inst in cells and added_kind(inst) and BUFFER_MASTER.match(cells[inst][0])

    def root(net):
        seen = set()
        while net in driver and is_buffer(driver[net]) and net not in seen:
            seen.add(net)
            net = input_nets[driver[net]][0]
        return driver.get(net)

    # Synthesis leaves the read multiplexer in top-level cells, so a top-level cell
    # fed from a slice counts as the slice's driver.
    def slice_of(inst):
        if unit_of(inst) == "g_bank":
            return re.sub(r"[./].*", "", inst)
        if SYNTH_TOP.match(inst):
            for net in input_nets[inst]:
                source = root(net)
                if source and unit_of(source) == "g_bank":
                    return re.sub(r"[./].*", "", source)
        return None

    start_nets = {}
    buffers = {}
    for inst, net in output_net.items():
        if is_buffer(inst):
            continue
        bank = slice_of(inst)
        if not bank:
            continue
        seen = set()
        found = []
        reached = 0
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in design.nets[current]:
                if load == driver.get(current):
                    continue
                if is_buffer(load) and load in output_net:
                    found.append(load)
                    pending.append(output_net[load])
                elif unit_of(load) == "g_ctx" and pin not in NON_DATA_PINS:
                    reached += 1
        if reached:
            start_nets[net] = "slice" if unit_of(inst) == "g_bank" else "top-level multiplexer"
            for load in found:
                buffers[load] = bank
    return start_nets, buffers


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(headers, rows, widths):
    lines = ["  ".join(f"{h:<{w}}" if i == 0 else f"{h:>{w}}" for i, (h, w) in enumerate(zip(headers, widths)))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(f"{str(v):<{w}}" if i == 0 else f"{str(v):>{w}}"
                               for i, (v, w) in enumerate(zip(row, widths))))
    return lines


def report(args):
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    scale = float(design.dbu)
    lines = []
    failures = []

    # core from the rows
    row_rects = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise Failure(f"row {name}: site {site} is in no LEF")
        width, height = sites[site]
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x = int(step_x or 0) / scale
        step_y = int(step_y or 0) / scale
        x0, y0 = int(x) / scale, int(y) / scale
        row_rects.append((x0, y0, x0 + (count_x - 1) * step_x + width, y0 + (count_y - 1) * step_y + height))
    core = (min(r[0] for r in row_rects), min(r[1] for r in row_rects),
            max(r[2] for r in row_rects), max(r[3] for r in row_rects))
    die = tuple(v / scale for v in design.die)

    # SRAMs and keep-out
    srams = []
    for name, master, location in design.components:
        if master != args.sram:
            continue
        if location is None:
            raise Failure(f"SRAM {name} is not placed")
        width, height = masters[master][:2]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = location[0] / scale, location[1] / scale
        srams.append((x0, y0, x0 + width, y0 + height))
    if not srams:
        raise Failure(f"no component of master {args.sram} in {args.def_file}")
    keepout = None
    if args.keepout > 0:
        keepout = (die[2] - args.keepout, die[1], die[2], die[1] + args.keepout)

    plan = Floorplan(core, srams, keepout)
    area, row_area = plan.areas(row_rects)

    # cells by centre
    cells = {}
    region_of = {}
    counts = Counter()
    cell_area = Counter()
    taps = Counter()
    fill_area = Counter()
    kinds = defaultdict(Counter)
    kind_area = defaultdict(float)
    prefixes = Counter()
    units = defaultdict(list)
    tap_total = fill_total = sram_total = 0
    for name, master, location in design.components:
        if master not in masters:
            raise Failure(f"master {master} of {name} is in no LEF")
        if master == args.sram:
            sram_total += 1
            cells[name] = (master, None, None, 0.0)
            continue
        if location is None:
            raise Failure(f"cell {name} is not placed")
        width, height = masters[master][:2]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = location[0] / scale + width / 2
        y = location[1] / scale + height / 2
        region = plan.region(x, y)
        cells[name] = (master, x, y, width * height)
        if master.startswith("TAPCELL"):
            tap_total += 1
            taps[region] += 1
            continue
        if master.startswith(("FILLER", "DECAP")):
            fill_total += 1
            fill_area[region] += width * height
            continue
        region_of[name] = region
        counts[region] += 1
        cell_area[region] += width * height
        kind = added_kind(name)
        if kind:
            kinds[region][kind] += 1
            kind_area[kind] += width * height
            prefixes[(kind, name_prefix(name))] += 1
        elif unit_of(name) == "top level" and not SYNTH_TOP.match(name):
            prefixes[("unmatched top-level name", name_prefix(name))] += 1
        units[unit_of(name)].append((x, y, width * height, region))

    placed = sum(counts.values())
    expected = len(design.components) - sram_total - tap_total - fill_total
    free = rect_area(overlap(core, die)) - sum(rect_area(r) for r in srams)
    if keepout:
        free -= rect_area(overlap(keepout, core))

    # header
    lines.append(f"Regions of {args.def_file}")
    lines.append(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core ({core[0]:.3f} {core[1]:.3f}) "
                 f"({core[2]:.3f} {core[3]:.3f}), {rect_area(core):.1f} um2")
    for index, row in enumerate(plan.rows):
        span = plan.spans[index]
        gaps = ", ".join(f"{left:.2f}-{right:.2f}" for left, right in span[4]) or "none"
        lines.append(f"{plan.names[index]} row: {len(row)} SRAMs, x {span[2]:.2f}-{span[3]:.2f}, "
                     f"SRAM y {min(r[1] for r in row):.2f}-{max(r[3] for r in row):.2f}, channels {gaps}")
    for index, (south, north) in enumerate(plan.bands):
        lines.append(f"{plan.band_name(index)}centre band y {south:.2f}-{north:.2f} ({north - south:.2f} um), "
                     f"columns {(core[2] - core[0]) / 4:.2f} um wide")
    if keepout:
        lines.append(f"Keep-out {args.keepout:g} um square at the die's south-east corner, "
                     f"x {keepout[0]:.2f}-{keepout[2]:.2f}, y {keepout[1]:.2f}-{keepout[3]:.2f}")
        blocks = [tuple(v / scale for v in b) for b in design.placement_blockages]
        if blocks and not any(all(abs(a - b) < 0.001 for a, b in zip(block, keepout)) for block in blocks):
            lines.append("NOTE the DEF's placement blockages differ from this square: " +
                         ", ".join("({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*b) for b in blocks))
    lines.append("Cells are placed in a region by their centre. Areas exclude the SRAMs and the keep-out.")
    lines.append("")

    # regions
    order = [name for name in plan.order if area[name] > 0 or counts[name] or taps[name] or fill_area[name]]
    rows = []
    for name in order:
        density = f"{100 * cell_area[name] / area[name]:.1f}" if area[name] > 0 else "-"
        rows.append([name, f"{area[name]:.1f}" if name not in (OVER_SRAM, IN_KEEPOUT) else "-",
                     f"{row_area[name]:.1f}", counts[name], f"{cell_area[name]:.1f}", density,
                     taps[name], f"{fill_area[name]:.1f}"])
    rows.append(["total", f"{sum(area[n] for n in order if n not in (OVER_SRAM, IN_KEEPOUT)):.1f}",
                 f"{sum(row_area.values()):.1f}", placed, f"{sum(cell_area.values()):.1f}",
                 f"{100 * sum(cell_area.values()) / free:.1f}", tap_total, f"{sum(fill_area.values()):.1f}"])
    lines.append("Placed cells by region (taps and fill apart)")
    lines += table(["Region", "Area um2", "Rows um2", "Cells", "Cell um2", "Density %", "Taps", "Fill um2"],
                   rows, [26, 9, 9, 6, 9, 9, 5, 9])
    lines.append("")

    # added cells
    lines.append("Cells added by repair, hold fixing and the clock tree, by region")
    rows = []
    for name in order:
        if sum(kinds[name].values()):
            rows.append([name] + [kinds[name][kind] for kind in KIND_NAMES] + [sum(kinds[name].values())])
    totals = [sum(kinds[name][kind] for name in order) for kind in KIND_NAMES]
    rows.append(["total"] + totals + [sum(totals)])
    rows.append(["area um2"] + [f"{kind_area[kind]:.1f}" for kind in KIND_NAMES] +
                [f"{sum(kind_area.values()):.1f}"])
    lines += table(["Region"] + KIND_NAMES + ["all"], rows, [26, 6, 13, 12, 11, 10, 6])
    lines.append("Name prefixes: " + ", ".join(f"{prefix} {count} ({kind})"
                                             for (kind, prefix), count in sorted(prefixes.items())))
    lines.append("")

    # return bus
    start_nets, bus_buffers = return_bus(design, cells, masters)
    if not start_nets:
        failures.append("no net runs from a g_bank cell to a g_ctx data pin")
    net_patterns = Counter(re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "[N]", net)) for net in start_nets)
    drivers = Counter(start_nets.values())
    lines.append(f"Return bus: {len(start_nets)} nets reach data pins of g_ctx directly or through added "
                 f"buffers and inverters, {drivers['slice']} driven by g_bank cells and "
                 f"{drivers['top-level multiplexer']} by top-level cells fed from g_bank")
    lines.append("Net names: " + ", ".join(f"{pattern} {count}" for pattern, count in net_patterns.most_common(6)))
    bus_count = Counter()
    bus_area = Counter()
    bus_kind = Counter()
    bus_bank = Counter()
    for inst, source in bus_buffers.items():
        region = region_of[inst]
        bus_count[region] += 1
        bus_area[region] += cells[inst][3]
        bus_kind[added_kind(inst)] += 1
        bus_bank[re.sub(r"[./].*", "", source)] += 1
    rows = [[name, bus_count[name], f"{bus_area[name]:.2f}"] for name in order if bus_count[name]]
    rows.append(["total", sum(bus_count.values()), f"{sum(bus_area.values()):.2f}"])
    lines += table(["Region", "Buffers", "Area um2"], rows, [26, 8, 9])
    lines.append("By kind: " + (", ".join(f"{k} {v}" for k, v in sorted(bus_kind.items())) or "none") +
                 "; by driving slice: " + (", ".join(f"{k} {v}" for k, v in sorted(bus_bank.items())) or "none"))
    lines.append("")

    # units
    lines.append("Units by first level of the instance name (box: the 90% of cells nearest the centroid)")
    rows = []
    for unit in sorted(units, key=lambda u: -len(units[u])):
        members = units[unit]
        total_area = sum(m[2] for m in members)
        cx = sum(m[0] for m in members) / len(members)
        cy = sum(m[1] for m in members) / len(members)
        nearest = sorted(members, key=lambda m: (m[0] - cx) ** 2 + (m[1] - cy) ** 2)
        kept = nearest[:max(1, math.ceil(0.9 * len(members)))]
        box = (min(m[0] for m in kept), min(m[1] for m in kept), max(m[0] for m in kept), max(m[1] for m in kept))
        main, share = Counter(m[3] for m in members).most_common(1)[0]
        rows.append([unit, len(members), f"{total_area:.1f}", f"({cx:.1f} {cy:.1f})",
                     "({:.1f} {:.1f}) ({:.1f} {:.1f})".format(*box), f"{main} {100 * share / len(members):.0f}%"])
    lines += table(["Unit", "Cells", "Area um2", "Centroid", "90% box", "Main region"],
                   rows, [14, 6, 8, 14, 28, 34])
    lines.append("")

    # checks
    sram_area = sum(rect_area(r) for r in srams)
    keepout_area = rect_area(overlap(keepout, core)) if keepout else 0.0
    region_sum = sum(area[n] for n in plan.order if n not in (OVER_SRAM, IN_KEEPOUT))
    total = region_sum + sram_area + keepout_area
    lines.append(f"Check areas: regions {region_sum:.2f} + SRAMs {sram_area:.2f} + keep-out {keepout_area:.2f} "
                 f"= {total:.2f} um2, core {rect_area(core):.2f} um2")
    if abs(total - rect_area(core)) > 0.01:
        failures.append(f"region areas add up to {total:.2f} um2, not the core's {rect_area(core):.2f} um2")
    lines.append(f"Check cells: {placed} in regions, {len(design.components)} components less {sram_total} SRAMs, "
                 f"{tap_total} taps and {fill_total} fill = {expected}")
    if placed != expected:
        failures.append(f"{placed} cells in regions, {expected} expected")
    if counts[OVER_SRAM] or counts[IN_KEEPOUT]:
        lines.append(f"NOTE {counts[OVER_SRAM]} cells over SRAMs, {counts[IN_KEEPOUT]} in the keep-out")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Placed cell density and added buffers by floorplan region")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="fakeram_256x64", help="master of the SRAMs")
    parser.add_argument("--keepout", type=float, default=30.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        lines, failures = report(args)
    except Failure as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL region_report: {failure}" for failure in failures]
    if not failures:
        lines.append("PASS region_report: region areas add up to the core, every cell is in a region and the return bus is found")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
