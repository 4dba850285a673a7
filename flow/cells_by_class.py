#!/usr/bin/env python3
# =============================================================================
# cells_by_class.py  Placed cells of a DEF by unit and layout class
# =============================================================================

import re
import sys
from collections import Counter

# layout classes by instance name, first match wins
CLASSES = [
    ("fill and decap", lambda name, master: re.match(r"(DECAP|FILLER)", master)),
    ("taps",           lambda name, master: master.startswith("TAPCELL")),
    ("SRAMs",          lambda name, master: master.startswith("fakeram")),
    ("spare cells",    lambda name, master: name.startswith("spare_")),
    ("clock tree",     lambda name, master: name.startswith("clkbuf") or name.endswith("_clock")),
    ("hold buffers",   lambda name, master: name.startswith("hold")),
    ("port buffers",   lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|remap|load_slew|split|wire|max_cap|max_length)", name)),
]

UNIT = re.compile(r"^(u_\w+|g_\w+\[\d+\]\.u_\w+)[./]")


def classify(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label
    match = UNIT.match(name)
    if match:
        return "unit " + re.sub(r"\[\d+\]", "", match.group(1))
    return "top level"


def main(def_path):
    counts = Counter()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if inside and len(fields) >= 3 and fields[0] == "-":
                counts[classify(fields[1].replace("\\", ""), fields[2])] += 1
    if not counts:
        sys.exit(f"cells_by_class: no components in {def_path}")
    units = sorted(k for k in counts if k.startswith("unit ") or k == "top level")
    layout = [label for label, _ in CLASSES]
    print(f"# Placed instances of {def_path} by unit and layout class")
    print(f"{'class':32s} {'instances':>10s}")
    for key in units + layout:
        print(f"{key:32s} {counts.get(key, 0):10d}")
    placed = sum(v for k, v in counts.items() if k not in ("fill and decap", "taps", "SRAMs"))
    print(f"{'placed cells (no fill, taps, SRAMs)':32s} {placed:10d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cells_by_class.py DEF")
    main(sys.argv[1])
