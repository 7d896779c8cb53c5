#!/usr/bin/env python3
"""Name the worst setup and hold path of every mode and corner in a signoff out folder.

The paths are read from the folder's timing reports (report_checks, five paths a path group) and
their slack is held to the figures of the folder's report.json. The exit status is 1 when a
report and report.json disagree and 2 when a report or figure can't be read.
"""
import argparse
import json
import re
import sys
from pathlib import Path

GENERATOR = "scripts/worst_paths.py"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = (("setup", "max"), ("hold", "min"))

# report_checks prints slack to 0.1 ps and report.json to 0.001 ps
TOLERANCE_PS = 0.051

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
POINT = re.compile(r"\s(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "output external delay": "output",
}


class InputError(Exception):
    pass


def split_paths(text, report):
    """Cuts a report into the lines of each path, from Startpoint to the next one."""
    blocks = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    if not blocks:
        raise InputError(f"{report}: no path")
    return blocks


def header(lines, key, report):
    for index, line in enumerate(lines):
        if line.startswith(key + ":"):
            text = line[len(key) + 1:].strip()
            if index + 1 < len(lines) and lines[index + 1].startswith(" ") and lines[index + 1].strip().startswith("("):
                text += " " + lines[index + 1].strip()
            return text
    raise InputError(f"{report}: path without '{key}:'")


def parse_path(lines, report, number):
    where = f"{report}: path {number}"
    start = header(lines, "Startpoint", where)
    end = header(lines, "Endpoint", where)
    group = header(lines, "Path Group", where)
    kind = header(lines, "Path Type", where)

    # SLACK
    slack_lines = [line for line in lines if "slack" in line]
    if not slack_lines:
        raise InputError(f"{where}: no slack line")
    if len(slack_lines) > 1:
        raise InputError(f"{where}: {len(slack_lines)} slack lines")
    match = SLACK.match(slack_lines[0])
    if not match:
        raise InputError(f"{where}: unparsed slack line '{slack_lines[0].strip()}'")
    slack_ps = float(match.group(1)) * 1000.0

    # DATA PATH
    try:
        arrival = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time"))
    except StopIteration:
        raise InputError(f"{where}: no data arrival time") from None
    points = []
    for line in lines[:arrival]:
        found = POINT.search(line)
        if found and not found.group(3).startswith("clock"):
            points.append({"time": float(found.group(1)), "pin": found.group(3), "cell": found.group(4)})
    if not points:
        raise InputError(f"{where}: no point before the data arrival time")
    start_name = start.split(" (")[0]
    if "(input port" in start:
        starting = [point for point in points if point["pin"] == start_name]
    else:
        starting = [point for point in points if point["pin"].startswith(start_name + "/")]
    if not starting:
        raise InputError(f"{where}: start point {start_name} not among the points")
    check = "unknown"
    for line in lines[arrival:]:
        for label, name in CHECKS.items():
            if line.rstrip().endswith(label):
                check = name
    return {
        "start": start_name,
        "start_pin": starting[-1]["pin"],
        "start_cell": starting[-1]["cell"],
        "start_port": "(input port" in start,
        "end": end.split(" (")[0],
        "end_pin": points[-1]["pin"],
        "end_cell": points[-1]["cell"],
        "end_port": points[-1]["cell"] == "out",
        "group": group,
        "type": kind,
        "check": check,
        "slack": slack_ps,
    }


def read_report(report):
    if not report.is_file():
        raise InputError(f"{report}: missing report")
    paths = [parse_path(lines, report, number + 1) for number, lines in enumerate(split_paths(report.read_text(), report))]

    # report_checks lists each group's paths from the worst on, so the first of a group is its worst
    last = {}
    for number, path in enumerate(paths, 1):
        if path["slack"] < last.get(path["group"], -1e9) - 1e-9:
            raise InputError(f"{report}: path {number} of group '{path['group']}' is worse than an earlier one of that group")
        last[path["group"]] = path["slack"]
    return paths


def classify(path, partition_cell, macro_cell, reset_port):
    if path["start"] == reset_port or path["check"] in ("recovery", "removal"):
        return "reset"
    if path["start_port"] or path["end_port"]:
        return "port"
    if macro_cell in (path["start_cell"], path["end_cell"]):
        return "macro pin"
    from_partition = path["start_cell"] == partition_cell
    to_partition = path["end_cell"] == partition_cell
    if from_partition and to_partition:
        return "partition to partition"
    if from_partition:
        return "partition to top"
    if to_partition:
        return "top to partition"
    return "inside"


def worst_paths(folder, partition_cell, macro_cell, reset_port):
    summary = folder / "report.json"
    if not summary.is_file():
        raise InputError(f"{summary}: missing")
    try:
        figures = json.loads(summary.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{summary}: no figures ({error})") from None

    rows, disagreements = [], []
    for mode in MODES:
        for corner in CORNERS:
            for side, kind in SIDES:
                report = folder / "timing" / mode / corner / f"{side}.rpt"
                paths = read_report(report)
                for number, path in enumerate(paths, 1):
                    if path["type"] != kind:
                        raise InputError(f"{report}: path {number} is of type {path['type']}, not {kind}")
                worst = min(paths, key=lambda path: path["slack"])
                key = f"{side}_slack_{mode}_{corner}_ns"
                figure = figures.get(key)
                if not isinstance(figure, (int, float)):
                    raise InputError(f"{summary}: no figure {key}")
                if abs(worst["slack"] - figure * 1000.0) > TOLERANCE_PS:
                    disagreements.append(f"{report}: worst slack {worst['slack']:.1f} ps, report.json {key} {figure * 1000.0:.3f} ps")
                worst["class"] = classify(worst, partition_cell, macro_cell, reset_port)
                rows.append((mode, corner, side, worst))
    return rows, disagreements


def table(folder, rows):
    lines = [f"Worst paths of {folder}, written by {GENERATOR}", ""]
    columns = "{:<6} {:<6} {:<6} {:>9}  {:<22} {:<10} {} -> {}"
    lines.append(columns.format("mode", "corner", "check", "slack ps", "class", "group", "start", "end"))
    for mode, corner, side, path in rows:
        lines.append(columns.format(mode, corner, side, f"{path['slack']:+.1f}", path["class"], path["group"].replace(" ", "_"),
                                    path["start_pin"], path["end_pin"]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="signoff out folder, such as build/signoff/latency_monitor-base")
    parser.add_argument("--output", type=Path, help="file for the table as well as standard output")
    parser.add_argument("--partition-cell", default="table_stage")
    parser.add_argument("--macro-cell", default="fakeregfile_128x64")
    parser.add_argument("--reset-port", default="rst_n")
    arguments = parser.parse_args()

    try:
        rows, disagreements = worst_paths(arguments.folder, arguments.partition_cell, arguments.macro_cell, arguments.reset_port)
    except (InputError, OSError) as error:
        print(f"WORST PATHS ERROR {error}")
        return 2
    text = table(arguments.folder, rows)
    print(text, end="")
    if arguments.output:
        arguments.output.write_text(text)
    for line in disagreements:
        print(f"WORST PATHS ERROR {line}")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
