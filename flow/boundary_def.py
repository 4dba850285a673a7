#!/usr/bin/env python3
# =============================================================================
# boundary_def.py  Outline, rows, pins and cells of a DEF, less some masters
# =============================================================================

import argparse
import re
import sys

DROPPED = ("SPECIALNETS", "NETS")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Failure(Exception):
    pass


def boundary(lines, masters):
    kept = []
    components = []
    section = None
    dropped = 0
    seen = set()
    for line in lines:
        words = line.split()
        head = words[0] if words else ""
        if section in DROPPED:
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
            continue
        if section == "COMPONENTS":
            if head == "END":
                kept.append(f"COMPONENTS {len(components)} ;\n")
                kept.extend(components)
                kept.append(line)
                section = None
                continue
            match = COMPONENT.match(line)
            if not match or not line.rstrip().endswith(";"):
                raise Failure(f"unparsed component line: {line.strip()[:80]}")
            if match.group(2) in masters:
                dropped += 1
            else:
                components.append(line)
            continue
        if head in DROPPED or head == "COMPONENTS":
            section = head
            seen.add(head)
            continue
        if head in ("DIEAREA", "PINS", "ROW"):
            seen.add(head)
        kept.append(line)
    if section:
        raise Failure(f"section {section} has no END")
    missing = {"DIEAREA", "PINS", "ROW", "COMPONENTS"} - seen
    if missing:
        raise Failure(f"no {', '.join(sorted(missing))} in the DEF")
    if not kept or kept[-1].strip() != "END DESIGN":
        raise Failure("the DEF does not end with END DESIGN")
    if masters and dropped == 0:
        raise Failure(f"no component of {', '.join(masters)}")
    return kept, len(components), dropped


def main():
    parser = argparse.ArgumentParser(description="DEF with the outline, rows, pins and cells of another, less its nets")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--drop-master", action="append", default=[], help="master whose components are left out")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            kept, count, dropped = boundary(handle.readlines(), set(args.drop_master))
    except (OSError, Failure) as error:
        print(f"boundary DEF: FAIL {args.source}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print(f"boundary DEF: {args.out} from {args.source}, {count} components kept, {dropped} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
