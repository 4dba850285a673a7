#!/usr/bin/env python3
# =============================================================================
# lef_pins.py  Pin access of the block's abstract LEF
# =============================================================================
"""Reads a block's abstract LEF back and checks that a parent can reach every pin.

A pin shape passes when no obstruction on its own layer overlaps it, or the
way from it to the nearest die edge, or comes closer to either than the
layer's minimum spacing. Given the block's own metal (an abstract of the same
block whose obstructions are its shapes, ungrown), every shape on a pin layer
that is not joined to a pin must lie under the obstructions.
"""

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {item:22} {detail}")
    if not ok:
        failures += 1


def give_up(item, message):
    verdict(item, False, message)
    print("lef pin check: FAIL (cannot run)")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

# Statements that end at the end of their line, without a semicolon
OPEN_STATEMENTS = {"MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "VIA", "VIARULE", "SITE",
                   "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


def statements(path):
    """LEF statements as token lists, comments removed."""
    with open(path) as stream:
        text = stream.read()
    tokens = []
    for token in re.findall(r'"[^"]*"|#[^\n]*|;|\n|[^\s;]+', text):
        if token.startswith("#"):
            continue
        if token == ";" or (token == "\n" and tokens and tokens[0] in OPEN_STATEMENTS):
            if tokens:
                yield tokens
            tokens = []
        elif token != "\n":
            tokens.append(token)
    if tokens:
        yield tokens


def to_dbu(value, units):
    return round(float(value) * units)


def read_tech(path):
    """Minimum spacing of each routing layer, in microns."""
    spacing = {}
    layer = None
    routing = False
    for tokens in statements(path):
        if tokens[0] == "END":
            if len(tokens) > 1 and tokens[1] == layer:
                layer = None
        elif tokens[0] == "LAYER" and len(tokens) == 2 and layer is None:
            layer = tokens[1]
            routing = False
        elif layer and tokens[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and tokens[0] == "SPACING" and len(tokens) == 2 and layer not in spacing:
            spacing[layer] = float(tokens[1])
    return spacing


def read_macro(path, layers=None):
    """Size, pins and obstructions of the one macro of an abstract LEF."""
    units = 1000
    size = None
    name = None
    pins = {}
    uses = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    for tokens in statements(path):
        if tokens[0] == "END":
            if section == "port":
                section, layer = "pin", None
            elif section == "pin" and tokens[1:] == [pin]:
                section, pin = "macro", None
            elif section == "obs":
                section, layer = "macro", None
            elif section == "macro" and tokens[1:] == [name]:
                section = None
            continue
        keyword = tokens[0]
        if keyword == "DATABASE" and len(tokens) == 3:
            units = int(float(tokens[2]))
        elif keyword == "MACRO":
            if name is not None:
                raise ValueError(f"more than one macro ({name}, {tokens[1]})")
            name = tokens[1]
            section = "macro"
        elif section == "macro" and keyword == "SIZE":
            size = (to_dbu(tokens[1], units), to_dbu(tokens[3], units))
        elif section == "macro" and keyword == "PIN":
            section, pin = "pin", tokens[1]
            pins[pin] = []
        elif section == "pin" and keyword == "USE":
            uses[pin] = tokens[1]
        elif section == "pin" and keyword == "PORT":
            section = "port"
        elif section == "macro" and keyword == "OBS":
            section = "obs"
        elif section in ("port", "obs") and keyword == "LAYER":
            layer = tokens[1]
        elif section in ("port", "obs") and keyword == "RECT":
            numbers = [value for value in tokens[1:] if value != "MASK"]
            x1, y1, x2, y2 = (to_dbu(value, units) for value in numbers[-4:])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if section == "port":
                pins[pin].append((layer, rect))
            elif layers is None or layer in layers:
                obstructions.setdefault(layer, []).append(rect)
        elif section in ("port", "obs") and keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{keyword} in {'pin ' + pin if section == 'port' else 'OBS'} is not read by this check")
    if name is None or size is None:
        raise ValueError("no MACRO with a SIZE")
    return name, units, size, pins, uses, obstructions


def read_ports(path, top):
    """Port names of the top module of a gate netlist, bits expanded."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    names = set()
    pattern = r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);"
    for _, bus, high, low, declared in re.findall(pattern, match.group(1)):
        for item in declared.split(","):
            item = item.strip()
            if not item:
                continue
            if bus:
                first, last = sorted((int(high), int(low)))
                names.update(f"{item}[{bit}]" for bit in range(first, last + 1))
            else:
                names.add(item)
    return names


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def gap(a, b):
    """Distance between two rectangles, 0 where they touch, -1 where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx < 0 and dy < 0:
        return -1
    return math.hypot(max(dx, 0), max(dy, 0))


def covered(rect, cover):
    """Whether the rectangles in cover leave no part of rect bare."""
    bare = [rect]
    for hole in cover:
        remaining = []
        for x1, y1, x2, y2 in bare:
            hx1, hy1, hx2, hy2 = hole
            if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if hy1 > y1:
                remaining.append((x1, y1, x2, hy1))
            if hy2 < y2:
                remaining.append((x1, hy2, x2, y2))
            if hx1 > x1:
                remaining.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
            if hx2 < x2:
                remaining.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
        bare = remaining
        if not bare:
            return True
    return False


def edge_of(rect, size):
    """Nearest die edge of a shape, and the shape joined with its way to that edge."""
    width, height = size
    x1, y1, x2, y2 = rect
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(distances, key=lambda side: (distances[side], side))
    way = {"west": (0, y1, x2, y2), "east": (x1, y1, width, y2),
           "south": (x1, 0, x2, y2), "north": (x1, y1, x2, height)}[edge]
    return edge, distances[edge], way


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF, for the routing layers and their spacing")
    parser.add_argument("--netlist", help="gate netlist whose top module's ports must all be pins")
    parser.add_argument("--top", default="kmb")
    parser.add_argument("--shapes", help="abstract of the same block whose obstructions are its metal, ungrown")
    arguments = parser.parse_args()

    try:
        spacing = read_tech(arguments.tech)
        name, units, size, pins, uses, obstructions = read_macro(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        give_up("inputs", str(error))
    if not spacing:
        give_up("inputs", f"no routing layer with a SPACING in {arguments.tech}")
    print(f"read {arguments.lef}: macro {name}, {size[0] / units:g} x {size[1] / units:g} um, "
          f"{len(pins)} pins, obstructions on {len(obstructions)} layers")

    # pin names against the netlist
    if arguments.netlist:
        try:
            ports = read_ports(arguments.netlist, arguments.top)
        except (OSError, ValueError) as error:
            give_up("inputs", str(error))
        signal_pins = {pin for pin in pins if uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")}
        missing = sorted(ports - set(pins))
        extra = sorted(signal_pins - ports)
        verdict("pin names", not missing and not extra,
                f"{len(ports)} netlist ports, {len(signal_pins)} signal pins; "
                f"missing {missing[:5] or 'none'}, not in the netlist {extra[:5] or 'none'}")

    # every pin shape against the obstructions of its layer
    shapeless = sorted(pin for pin, shapes in pins.items() if not shapes)
    verdict("pin shapes", not shapeless, f"pins without a shape: {shapeless[:5] or 'none'}")

    blocked = {}
    clearance = {}
    counts = {}
    for pin, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            if layer not in spacing:
                blocked.setdefault(pin, f"shape on {layer}, which is no routing layer")
                continue
            edge, distance, way = edge_of(rect, size)
            kind = uses.get(pin, "SIGNAL").lower()
            counts[(kind, layer, edge)] = counts.get((kind, layer, edge), 0) + 1
            limit = spacing[layer] * units
            nearest = min((gap(way, obstruction) for obstruction in obstructions.get(layer, [])),
                          default=math.inf)
            clearance[layer] = min(clearance.get(layer, math.inf), nearest)
            if nearest < limit:
                what = "overlaps" if nearest < 0 else f"is {nearest / units:.3f} um from"
                blocked.setdefault(pin, f"an obstruction on {layer} {what} the shape at "
                                        f"({rect[0] / units:g}, {rect[1] / units:g}) or its way to the "
                                        f"{edge} edge ({distance / units:g} um), spacing {spacing[layer]:g} um")

    for (kind, layer, edge), count in sorted(counts.items()):
        print(f"     {kind:8} {layer:4} {edge:6} {count:4} shapes")
    for layer, nearest in sorted(clearance.items()):
        shown = ("no obstruction" if nearest == math.inf else
                 "overlap" if nearest < 0 else f"{nearest / units:.3f} um")
        print(f"     {layer:4} nearest obstruction to a pin or its way out: {shown}, spacing {spacing[layer]:g} um")

    verdict("pin access", not blocked, f"{len(pins) - len(blocked)} of {len(pins)} pins reachable from the die edge")
    for pin, reason in list(sorted(blocked.items()))[:10]:
        print(f"     {pin}: {reason}")
    if len(blocked) > 10:
        print(f"     and {len(blocked) - 10} more")

    # the block's own metal under the obstructions
    if arguments.shapes:
        pin_layers = {layer for shapes in pins.values() for layer, _ in shapes}
        try:
            _, _, metal_size, _, _, metal = read_macro(arguments.shapes, layers=pin_layers)
        except (OSError, ValueError, IndexError) as error:
            give_up("inputs", str(error))
        if metal_size != size:
            give_up("inputs", f"{arguments.shapes} is not of the same block")
        bare = []
        checked = 0
        for layer in sorted(pin_layers):
            pin_shapes = [rect for shapes in pins.values() for shape_layer, rect in shapes if shape_layer == layer]
            cover = obstructions.get(layer, [])
            # pins and obstructions by column of 1 um, to keep the search short
            columns = {}
            pin_columns = {}
            for rect in cover:
                for column in range(rect[0] // units, rect[2] // units + 1):
                    columns.setdefault(column, []).append(rect)
            for rect in pin_shapes:
                for column in range(rect[0] // units, rect[2] // units + 1):
                    pin_columns.setdefault(column, []).append(rect)
            for rect in metal.get(layer, []):
                spanned = range(rect[0] // units, rect[2] // units + 1)
                if any(gap(rect, pin_shape) <= 0 for column in spanned for pin_shape in pin_columns.get(column, [])):
                    continue
                checked += 1
                nearby = {cover_rect for column in spanned for cover_rect in columns.get(column, [])}
                if not covered(rect, [cover_rect for cover_rect in nearby if gap(rect, cover_rect) < 0]):
                    bare.append((layer, rect))
        verdict("metal covered", not bare,
                f"{checked - len(bare)} of {checked} shapes of the block's own metal on "
                f"{', '.join(sorted(pin_layers))} away from the pins lie under obstructions")
        for layer, rect in bare[:10]:
            print(f"     bare {layer} shape ({', '.join(f'{value / units:g}' for value in rect)})")

    print("lef pin check: PASS" if failures == 0 else f"lef pin check: FAIL ({failures} items)")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
