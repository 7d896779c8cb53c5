#!/usr/bin/env python3
"""Times a level's hand-off views in fresh sta sessions, one a mode and corner, and sets the
worst slacks beside signoff's.

Each session reads the hand-off netlist, the corner's cell and macro views (and the partition's
hand-off views for a top), the mode's hand-off SDC and the hand-off SPEF. It fails on a warning
after the cell views are read, on a driver without parasitics, on a missing figure, here or in
signoff's report, and on a slack that differs from signoff's by more than --tolerance.
"""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_timing.tcl")


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def reference_sdc(arguments, mode, corner):
    """The mode's hand-off SDC, with its port budgets moved to signoff's reference register of the
    corner. The hand-off SDC names the register at the mean clock arrival at SS, and signoff takes
    the one at the corner's own mean, which at TT and FF can be another by a few ps."""
    sdc = getattr(arguments, f"sdc_{mode}")
    with open(sdc) as handle:
        text = handle.read()
    named = set(REFERENCE.findall(text))
    if not named:
        return sdc, None
    effective = os.path.join(os.path.dirname(arguments.report), "timing", mode, corner, "effective.sdc")
    try:
        with open(effective) as handle:
            wanted = set(REFERENCE.findall(handle.read()))
    except OSError as error:
        raise ValueError(f"cannot read signoff's constraints: {error}")
    if len(named) != 1 or len(wanted) != 1:
        raise ValueError(f"{len(named)} reference registers in {sdc} and {len(wanted)} in {effective}, not one each")
    (own,), (theirs,) = named, wanted
    if own == theirs:
        return sdc, None
    moved = os.path.join(arguments.work, f"{mode}_{corner}.sdc")
    with open(moved, "w") as handle:
        handle.write(text.replace("{" + own + "}", "{" + theirs + "}"))
    return moved, f"port budgets at {theirs} in place of {own}"


def session(arguments, mode, corner):
    log = os.path.join(arguments.work, f"{mode}_{corner}.log")
    try:
        sdc, note = reference_sdc(arguments, mode, corner)
    except (OSError, ValueError) as error:
        return mode, corner, [str(error)], {}
    if note:
        print(f"timing: {arguments.level} {mode} {corner}: {note}")
    environment = dict(os.environ, CHECK_NAME=arguments.name, CHECK_NETLIST=arguments.netlist,
                       CHECK_SPEF=arguments.spef, CHECK_SDC=sdc,
                       CHECK_LIBS=getattr(arguments, f"libs_{CORNERS[corner]}"))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", SCRIPT],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, [f"timed out after {arguments.timeout} s"], {}
    with open(log) as handle:
        text = handle.read()

    problems = []
    if status != 0 or "check: end" not in text:
        problems.append(f"sta ended with status {status} before the end (see {log})")
    after = text.split("check: libraries read", 1)[-1]
    for line in after.splitlines():
        if re.match(r"\s*(\[?warning|\[?error)", line, re.I):
            problems.append(f"{line.strip()[:160]}")
    drivers = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    counted = re.search(r"^check: unannotated drivers (\d+) with a load, (\d+) without", text, re.M)
    if len(drivers) != 2 or not counted:
        problems.append("no parasitic annotation report")
    else:
        if int(counted.group(1)):
            problems.append(f"{counted.group(1)} unannotated drivers with a load")
        if int(drivers[1][0]):
            problems.append(f"{drivers[1][0]} partially unannotated drivers")
        if int(counted.group(1)) + int(counted.group(2)) != int(drivers[0][0]):
            problems.append("unannotated drivers miscounted")
    figures = {}
    for check, value in re.findall(r"^check: worst (setup|hold) (\S+) ns", text, re.M):
        figures[check] = float(value)
    return mode, corner, problems, figures


def main():
    parser = argparse.ArgumentParser()
    for option in ("level", "name", "netlist", "spef", "sdc-func", "sdc-shift", "libs-slow", "libs-typical",
                   "libs-fast", "report", "work", "out"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--runs", help="mode:corner pairs, comma separated, in place of all six")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.report) as handle:
            signoff = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"TIMING FAIL: {arguments.level}: cannot read signoff's figures: {error}")
        sys.exit(1)

    runs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS]
    if arguments.runs:
        runs = [tuple(run.split(":")) for run in arguments.runs.split(",")]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: session(arguments, *run), runs))

    failed = False
    rows = []
    for mode, corner, problems, figures in results:
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if check not in figures:
                problems.append(f"no worst {check} slack")
                continue
            if key not in signoff:
                problems.append(f"signoff's report has no {key}")
                continue
            rows.append({"level": arguments.level, "mode": mode, "corner": corner, "check": check,
                         "handoff_ns": f"{figures[check]:.4f}", "signoff_ns": f"{signoff[key]:.4f}",
                         "difference_ns": f"{figures[check] - signoff[key]:+.4f}"})
            if abs(figures[check] - signoff[key]) > arguments.tolerance:
                problems.append(f"worst {check} slack {figures[check]:.4f} ns, signoff's {signoff[key]:.4f} ns")
        for problem in problems[:10]:
            print(f"TIMING FAIL: {arguments.level} {mode} {corner}: {problem}")
        failed = failed or bool(problems)

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["level", "mode", "corner", "check", "handoff_ns", "signoff_ns", "difference_ns"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print("  ".join(f"{row[key]:>12}" for key in row))
    if failed:
        sys.exit(1)
    print(f"TIMING PASS: {arguments.level}: both SDCs read without warning at SS, TT and FF, every driver annotated, "
          f"worst slacks within {arguments.tolerance * 1000:.0f} ps of signoff's, "
          f"port budgets at signoff's reference register of each corner")


if __name__ == "__main__":
    main()
