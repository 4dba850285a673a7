#!/usr/bin/env python3
# =============================================================================
# lef_pin_access.py  Open the abstract's obstructions at the pins
# =============================================================================
"""Cuts each pin shape, with its way out to the nearest die edge, out of the
obstructions on the pin's layer, with a margin around it.

The margin is the layer's largest spacing, which a router keeps from a wide
obstruction. Metal of the routed block inside a cut that is not joined to the
pin stays obstructed, so the cut never shows free room where the block has a
wire.
"""

import argparse
import re
import sys

# Statements that end at the end of their line, without a semicolon
OPEN_STATEMENTS = {"MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "VIA", "VIARULE", "SITE",
                   "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


def tech_statements(path):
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


def read_margins(path):
    """Largest spacing of each routing layer, from its spacing table if it has one."""
    margins = {}
    layer = None
    routing = False
    for tokens in tech_statements(path):
        if tokens[0] == "LAYER" and len(tokens) == 2 and layer is None:
            layer, routing = tokens[1], False
        elif layer and tokens[0] == "END" and tokens[1:] == [layer]:
            layer = None
        elif layer and tokens[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and tokens[0] == "SPACING" and len(tokens) == 2:
            margins[layer] = max(margins.get(layer, 0.0), float(tokens[1]))
        elif layer and routing and tokens[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            lengths = tokens.index("WIDTH") - 2
            rows = [tokens[index + 2:index + 2 + lengths] for index, word in enumerate(tokens) if word == "WIDTH"]
            margins[layer] = max([margins.get(layer, 0.0)] + [float(value) for row in rows for value in row])
    return margins


def read_abstract(path, layers=None):
    """Units, size, pin shapes and obstructions of an abstract LEF, with the line
    of each obstruction. Obstructions are kept only on the given layers."""
    units = 1000
    size = None
    shapes = {}
    obstructions = {}
    lines = {}
    section = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "RECT" and section:
                if section == "obs" and layers is not None and layer not in layers:
                    continue
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[-4:])
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "port":
                    shapes.setdefault(layer, []).append(rect)
                else:
                    obstructions.setdefault(layer, []).append(rect)
                    lines.setdefault(layer, []).append(number)
            elif keyword == "LAYER" and section:
                layer = words[1]
            elif keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PORT":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) == 1:
                section, layer = None, None
            elif keyword in ("POLYGON", "VIA") and section:
                sys.exit(f"lef_pin_access: {keyword} in {path} is not handled")
    if size is None:
        sys.exit(f"lef_pin_access: no SIZE in {path}")
    return units, size, shapes, obstructions, lines


def microns(value, units):
    text = f"{value / units:.{len(str(units)) - 1}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    middle_y1, middle_y2 = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, middle_y1, hx1, middle_y2))
    if hx2 < x2:
        parts.append((hx2, middle_y1, x2, middle_y2))
    return parts


def subtract_all(rects, holes):
    for hole in holes:
        rects = [part for rect in rects for part in subtract(rect, hole)]
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--shapes", help="abstract of the same block whose obstructions are its metal, ungrown")
    parser.add_argument("--margin", type=float, help="margin in microns, in place of each layer's largest spacing")
    parser.add_argument("source", help="abstract LEF with the obstructions over the pins")
    parser.add_argument("target", help="abstract LEF to write")
    arguments = parser.parse_args()

    margins = read_margins(arguments.tech)
    units, size, shapes, obstructions, obstruction_lines = read_abstract(arguments.source)
    metal = {}
    if arguments.shapes:
        _, metal_size, _, metal, _ = read_abstract(arguments.shapes, layers=set(shapes))
        if metal_size != size:
            sys.exit(f"lef_pin_access: {arguments.shapes} is not of the same block")
    width, height = size

    # cuts: each shape and its way to the nearest edge, grown by the margin,
    # less the metal in it that is not joined to the pin
    replaced = {}
    for layer, rects in obstructions.items():
        if layer not in shapes:
            continue
        if layer not in margins:
            sys.exit(f"lef_pin_access: pins on {layer}, which has no spacing in {arguments.tech}")
        if arguments.margin is not None:
            margins[layer] = arguments.margin
        margin = round(margins[layer] * units)
        cuts = []
        kept = 0
        for x1, y1, x2, y2 in shapes[layer]:
            distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            edge = min(distances, key=lambda side: (distances[side], side))
            way = {"west": (0, y1, x2, y2), "east": (x1, y1, width, y2),
                   "south": (x1, 0, x2, y2), "north": (x1, y1, x2, height)}[edge]
            cut = (max(way[0] - margin, 0), max(way[1] - margin, 0),
                   min(way[2] + margin, width), min(way[3] + margin, height))
            foreign = [rect for rect in metal.get(layer, [])
                       if overlaps(rect, cut) and not touches(rect, (x1, y1, x2, y2))]
            kept += len(foreign)
            cuts.extend(subtract_all([cut], foreign))
        pieces = subtract_all(list(rects), cuts)
        replaced[layer] = sorted(pieces, key=lambda rect: (rect[1], rect[0]))
        print(f"lef_pin_access: {layer:4} {len(shapes[layer]):4} pin shapes, margin {margins[layer]:g} um, "
              f"{kept} metal shapes kept under cover, {len(rects)} obstructions now {len(pieces)}")

    # rewrite the obstruction rectangles of the opened layers only
    with open(arguments.source) as stream:
        lines = stream.read().split("\n")
    first = {obstruction_lines[layer][0]: layer for layer in replaced}
    dropped = {number for layer in replaced for number in obstruction_lines[layer][1:]}
    written = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        if number not in first:
            written.append(line)
            continue
        indent = line[:len(line) - len(line.lstrip())]
        for rect in replaced[first[number]]:
            written.append(f"{indent}RECT  {' '.join(microns(value, units) for value in rect)} ;")
    with open(arguments.target, "w") as stream:
        stream.write("\n".join(written))


if __name__ == "__main__":
    main()
