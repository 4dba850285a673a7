#!/usr/bin/env python3
# =============================================================================
# signoff_paths.py  Worst setup and hold paths of a sign-off run
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
HEAD_ROWS = 3
TAIL_ROWS = 3

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?$")
CLOCK_EDGE = re.compile(r"clock (\S+) \((?:rise|fall) edge\)$")
CLOCKED_BY = re.compile(r"clocked by ([^\s)]+)")
DEF_READ = re.compile(r"Reading DEF file: (\S+)")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Report lines
# -----------------------------------------------------------------------------

class Row:
    def __init__(self, text, where):
        if not text.strip():
            raise Failure(f"{where}: cannot parse the path, a blank line inside its table")
        tokens = text.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(tokens.pop(0))
        self.edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
        if not numbers or not tokens:
            raise Failure(f"{where}: cannot parse the line {text.strip()!r}")
        self.text = text
        self.time = float(numbers[-1])
        self.unit = unit_of(numbers[-1])
        self.description = " ".join(tokens)
        self.pin = tokens[0]

    def names(self, instance):
        return self.pin == instance or self.pin.startswith(instance + "/")


def unit_of(number):
    decimals = number.split(".")[1] if "." in number else ""
    return 10.0 ** -len(decimals)


class Cursor:
    def __init__(self, lines, first, report):
        self.lines = lines
        self.first = first
        self.report = report
        self.index = 0

    def where(self):
        return f"{self.report}:{self.first + self.index}"

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else None

    def take(self, what):
        if self.index >= len(self.lines):
            raise Failure(f"{self.where()}: cannot parse the path, it ends before {what}")
        line = self.lines[self.index]
        self.index += 1
        return line

    def skip_blank(self):
        while self.peek() is not None and not self.peek().strip():
            self.index += 1

    def row(self, what):
        where = self.where()
        return Row(self.take(what), where)


# -----------------------------------------------------------------------------
# Path blocks
# -----------------------------------------------------------------------------

def point(cursor, label):
    line = cursor.take(label)
    if not line.startswith(label + ":"):
        raise Failure(f"{cursor.where()}: cannot parse the path, {label} expected, found {line.strip()!r}")
    quoted = [line]
    text = line[len(label) + 1:].strip()
    name = text.split(" (")[0].strip()
    note = text[len(name):].strip()
    follow = cursor.peek()
    if follow is not None and follow.startswith(" ") and follow.strip().startswith("("):
        quoted.append(cursor.take(label))
        note = follow.strip()
    if not name:
        raise Failure(f"{cursor.where()}: cannot parse the path, {label} has no name")
    return name, note, quoted


def field(cursor, label):
    line = cursor.take(label)
    if not line.startswith(label + ":"):
        raise Failure(f"{cursor.where()}: cannot parse the path, {label} expected, found {line.strip()!r}")
    return line[len(label) + 1:].strip(), line


def rows_until(cursor, description):
    rows = []
    while True:
        row = cursor.row(description)
        rows.append(row)
        if row.description == description:
            return rows


def ruler(cursor):
    line = cursor.take("a ruler")
    if not line.strip() or set(line.strip()) != {"-"}:
        raise Failure(f"{cursor.where()}: cannot parse the path, ruler expected, found {line.strip()!r}")
    return line


def close(first, second, units):
    return abs(first - second) <= units + 1e-9


def parse_path(lines, first, report, path_type):
    cursor = Cursor(lines, first, report)
    where = f"{report}:{first}"

    # header
    start, start_note, start_lines = point(cursor, "Startpoint")
    end, end_note, end_lines = point(cursor, "Endpoint")
    _, group_line = field(cursor, "Path Group")
    kind, _ = field(cursor, "Path Type")
    if kind != path_type:
        raise Failure(f"{where}: path type {kind}, where {path_type} was due")
    cursor.skip_blank()
    columns = cursor.take("the column titles")
    if not columns.startswith("Fanout") or "Description" not in columns:
        raise Failure(f"{where}: cannot parse the path, no column titles")
    columns_ruler = ruler(cursor)

    # arrival and required sections
    arrival_rows = rows_until(cursor, "data arrival time")
    arrival_line = arrival_rows.pop()
    cursor.skip_blank()
    required_rows = rows_until(cursor, "data required time")
    required_line = required_rows.pop()
    if not arrival_rows or not required_rows:
        raise Failure(f"{where}: cannot parse the path, an empty arrival or required section")

    # summary lines
    ruler(cursor)
    again = cursor.row("the required time")
    minus = cursor.row("the arrival time")
    ruler(cursor)
    slack_line = cursor.row("the slack")
    cursor.skip_blank()
    if cursor.peek() is not None:
        raise Failure(f"{cursor.where()}: cannot parse the path, unexpected line {cursor.peek().strip()!r}")
    if again.description != "data required time" or minus.description != "data arrival time":
        raise Failure(f"{where}: cannot parse the path's summary lines")
    match = re.fullmatch(r"slack \((MET|VIOLATED)\)", slack_line.description)
    if not match:
        raise Failure(f"{where}: cannot parse the slack line {slack_line.text.strip()!r}")

    # arithmetic of the report
    arrival = arrival_line.time
    required = required_line.time
    slack = slack_line.time
    unit = max(arrival_line.unit, required_line.unit, slack_line.unit)
    if not close(arrival, arrival_rows[-1].time, unit) or not close(required, required_rows[-1].time, unit):
        raise Failure(f"{where}: the arrival or required time is not the last time of its section")
    if not close(again.time, required, unit) or not close(minus.time, -arrival, unit):
        raise Failure(f"{where}: the summary lines disagree with the arrival and required times")
    margin = required - arrival if path_type == "max" else arrival - required
    if not close(slack, margin, 1.5 * unit):
        raise Failure(f"{where}: slack {slack_line.time:.4f} is not the difference of required "
                      f"{required:.4f} and arrival {arrival:.4f}")
    if abs(slack) > unit and (match.group(1) == "MET") != (slack > 0):
        raise Failure(f"{where}: slack {slack:.4f} is marked {match.group(1)}")

    # data path
    starts = [number for number, row in enumerate(arrival_rows) if row.names(start)]
    if not starts:
        raise Failure(f"{where}: the startpoint {start} is not on the path")
    data_start = starts[0]
    if data_start > 0 and arrival_rows[data_start - 1].description == "input external delay":
        data_start -= 1
    if not arrival_rows[-1].names(end):
        raise Failure(f"{where}: the path does not end at the endpoint {end}")

    launch = clock_of(arrival_rows[:data_start], start_note)
    capture = clock_of(required_rows, end_note)
    column = columns.index("Description")

    quote = start_lines + end_lines + [group_line, "", columns, columns_ruler]
    quote += clock_network(arrival_rows[:data_start], column)
    quote += elide([row.text for row in arrival_rows[data_start:]], column, "stages")
    quote.append(arrival_line.text)
    pins = [number for number, row in enumerate(required_rows) if row.edge]
    if pins:
        quote += clock_network(required_rows[:pins[-1]], column)
        quote += [row.text for row in required_rows[pins[-1]:]]
    else:
        quote += elide([row.text for row in required_rows], column, "lines")
    quote += [required_line.text, slack_line.text]

    return {
        "start": start, "end": end,
        "launch": launch, "capture": capture,
        "slack": slack, "unit": slack_line.unit,
        "quote": [line.rstrip() for line in quote],
    }


def clock_of(rows, note):
    for row in rows:
        match = CLOCK_EDGE.match(row.description)
        if match:
            return match.group(1)
    match = CLOCKED_BY.search(note)
    return match.group(1) if match else None


def clock_network(rows, column):
    if not rows:
        return []
    shown = [rows[0].text] if CLOCK_EDGE.match(rows[0].description) else []
    hidden = rows[len(shown):]
    if len(hidden) == 1:
        return shown + [hidden[0].text]
    if hidden:
        shown.append(" " * column + f"... {len(hidden)} lines of the clock network ...")
    return shown


def elide(lines, column, what):
    if len(lines) <= HEAD_ROWS + TAIL_ROWS + 1:
        return lines
    hidden = len(lines) - HEAD_ROWS - TAIL_ROWS
    return lines[:HEAD_ROWS] + [" " * column + f"... {hidden} more {what} ..."] + lines[-TAIL_ROWS:]


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def read_report(report, path_type):
    if not os.path.isfile(report):
        raise Failure(f"no report {report}")
    with open(report, errors="replace") as handle:
        lines = handle.read().splitlines()

    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            first = index
            index += 1
            while index < len(lines) and not re.search(r"\bslack \(", lines[index]):
                if lines[index].startswith("Startpoint:"):
                    break
                index += 1
            if index >= len(lines) or lines[index].startswith("Startpoint:"):
                raise Failure(f"{report}:{first + 1}: cannot parse the path, it has no slack line")
            index += 1
            paths.append(parse_path(lines[first:index], first + 1, report, path_type))
        elif not line.strip() or line.startswith(("[WARNING", "[INFO")):
            index += 1
        else:
            raise Failure(f"{report}:{index + 1}: unexpected line {line.strip()!r}")

    if not paths:
        raise Failure(f"{report}: no path in the report")
    return paths


def figure(folder, report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Failure(f"{folder}/report.json has no figure {name}")
    return float(value)


def judged_def(folder, report):
    recorded = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    read = None
    log = os.path.join(folder, "layout", "export.log")
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                match = DEF_READ.search(line)
                if match:
                    read = match.group(1)
                    break
    if read:
        for name, digest in recorded.items():
            if read == name or read.endswith("/" + name):
                return name, digest
        return read, None
    if len(recorded) == 1:
        return next(iter(recorded.items()))
    raise Failure(f"cannot tell which DEF the run judged: {log} names none, "
                  f"and report.json records {len(recorded)}")


def verdict_of(report):
    verdict = report.get("verdict")
    if not verdict:
        raise Failure("report.json has no verdict")
    words = {"pass": "passed", "fail": "failed", "n/a": "not applicable"}
    counts = collections.Counter(check.get("status", "unknown") for check in report.get("checks", {}).values())
    tally = ", ".join(f"{count} {words.get(status, status)}" for status, count in counts.most_common())
    return f"{verdict} ({tally})" if tally else verdict


def worst_paths(folder, report):
    found = []
    for mode in MODES:
        for check, corner, path_type in CHECKS:
            name = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
            paths = read_report(name, path_type)
            worst = min(paths, key=lambda path: path["slack"])
            key = f"{check}_slack_{mode}_{corner}_ns"
            expected = figure(folder, report, key)
            if not close(worst["slack"], expected, 0.5 * worst["unit"]):
                raise Failure(f"{name}: worst slack {worst['slack']:.4f} ns disagrees with "
                              f"report.json {key} {expected}")
            worst.update(mode=mode, check=check, corner=corner, figure=key, expected=expected,
                         count=len(paths))
            found.append(worst)
    return found


# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def table(rows, title):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for number, row in enumerate(rows):
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def excerpt(folder, report, paths):
    def_name, digest = judged_def(folder, report)
    checksum = f"SHA-256 {digest}" if digest else "no checksum in report.json"
    heading = (f"Sign-off run {literal(folder)} of {literal(report.get('name', '?'))} judged "
               f"{literal(def_name)} ({checksum}), with the verdict {verdict_of(report)}.")

    lines = [f".. Written by flow/signoff_paths.py from {folder}.", ""]
    lines += textwrap.wrap(heading, 78, break_long_words=False, break_on_hyphens=False)
    lines += ["", "The worst path of each mode is given in the following table, with the slack", "of its report.", ""]
    rows = [["Mode", "Check", "Slack", "Startpoint", "Endpoint"]]
    for path in paths:
        rows.append([path["mode"], f"{path['check']}, {path['corner']}", f"{path['slack'] * 1000:+.1f} ps",
                     literal(path["start"]), literal(path["end"])])
    lines += table(rows, "Worst paths")

    for path in paths:
        launch = literal(path["launch"]) if path["launch"] else "an unclocked start"
        capture = literal(path["capture"]) if path["capture"] else "an unclocked end"
        sentence = (f"The worst {path['check']} path of {literal(path['mode'])} at {path['corner']} runs "
                    f"from {launch} to {capture}. Its slack is the smallest of the {path['count']} paths "
                    f"in the report and agrees with {literal(path['figure'])} of report.json "
                    f"({path['expected']} ns)::")
        lines += [""] + textwrap.wrap(sentence, 78, break_long_words=False, break_on_hyphens=False) + [""]
        lines += ["   " + line if line else "" for line in path["quote"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Quote the worst paths of a sign-off run.")
    parser.add_argument("folder", help="output folder of a sign-off run")
    parser.add_argument("-o", "--output", help="file for the excerpt (default: standard output)")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")

    try:
        report_file = os.path.join(folder, "report.json")
        if not os.path.isfile(report_file):
            raise Failure(f"no report {report_file}")
        try:
            with open(report_file) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read {report_file}: {error}")
        if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
            raise Failure(f"{report_file} has no figures")
        paths = worst_paths(folder, report)
        text = excerpt(folder, report, paths)
    except Failure as failure:
        if arguments.output and os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"signoff_paths: FAIL {failure}", file=sys.stderr)
        return 1

    # the excerpt, or a summary beside the file
    if not arguments.output:
        sys.stdout.write(text)
        return 0
    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    for path in paths:
        print(f"{path['mode']:5}  {path['check']:5}  {path['corner']}  {path['slack'] * 1000:+8.1f} ps  "
              f"{path['start']} to {path['end']}")
    print(f"worst paths of {folder} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
