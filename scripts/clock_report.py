#!/usr/bin/env python3
"""Clock report of a routed top from the measurements of one session a corner."""

import argparse
import json
import os
import re
import statistics
import sys

KINDS = {
    "corner": 2, "odb": 1, "spef": 1, "library": 1, "sink": 4, "unclocked": 1, "clock_gates": 1,
    "partition": 4, "macro": 4, "port_register": None, "worst_clock_slew": 2, "end": 0,
}


class Judge:
    def __init__(self):
        self.errors = []
        self.failures = []

    def error(self, item, text):
        self.errors.append(f"CLOCK ERROR {item}: {text}")
        print(self.errors[-1])

    def fail(self, item, text):
        self.failures.append(f"CLOCK FAIL {item}: {text}")
        print(self.failures[-1])


def shown(path):
    """A path from its build folder on, so that records name no machine's folders."""
    path = os.path.normpath(path)
    at = path.rfind("/build/")
    return path[at + 1:] if at >= 0 else path


def read_facts(path, corner, judge):
    facts = {"sinks": {}, "unclocked": [], "partitions": {}, "macros": {}, "ports": {}, "libraries": []}
    if not os.path.isfile(path):
        judge.error(f"{corner}/facts", f"missing {path}")
        return None
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        judge.error(f"{corner}/facts", f"{path} has no closing line")
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        expected = KINDS.get(kind, -1)
        if expected == -1 or (expected is not None and len(values) != expected) or (expected is None and len(values) != 3):
            judge.error(f"{corner}/facts", f"{path}:{number}: unparsed line '{line[:80]}'")
            return None
        try:
            if kind == "corner":
                facts["corner"], facts["mode"] = values
            elif kind in ("odb", "spef"):
                facts[kind] = values[0]
            elif kind == "library":
                facts["libraries"].append(values[0])
            elif kind == "sink":
                facts["sinks"][values[0]] = float(values[1])
            elif kind == "unclocked":
                facts["unclocked"].append(values[0])
            elif kind == "clock_gates":
                facts["clock_gates"] = int(values[0])
            elif kind in ("partition", "macro"):
                facts[kind + "s"][values[0]] = {"arrival": float(values[1]), "slew_rise": float(values[2]),
                                                "slew_fall": float(values[3])}
            elif kind == "port_register":
                facts["ports"][values[0]] = {"arrival": float(values[1]), "paths": values[2].split(" ")}
            elif kind == "worst_clock_slew":
                facts["worst_clock_slew"] = {"pin": values[0], "slew": float(values[1])}
        except ValueError:
            judge.error(f"{corner}/facts", f"{path}:{number}: unparsed figure in '{line[:80]}'")
            return None
    missing = [key for key in ("corner", "odb", "spef", "clock_gates", "worst_clock_slew") if key not in facts]
    if missing:
        judge.error(f"{corner}/facts", f"{path} has no {', '.join(missing)} line")
        return None
    if facts.get("corner") != corner:
        judge.error(f"{corner}/facts", f"{path} is of corner {facts.get('corner')}")
        return None
    return facts


def signoff_session(folder, mode, corner, judge):
    """The libraries of sign-off's timing session and its sinks' latencies (ps)."""
    here = os.path.join(folder, "timing", mode, corner)
    script, table = os.path.join(here, "sta.tcl"), os.path.join(here, "sta.tsv")
    for path in (script, table):
        if not os.path.isfile(path):
            judge.error(f"{corner}/signoff", f"missing {path}")
            return None, None
    found = re.search(r'^set ::so::libs \[list (.*)\]$', open(script).read(), re.M)
    if not found:
        judge.error(f"{corner}/signoff", f"no library list in {script}")
        return None, None
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    sinks = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            sinks[fields[2]] = float(fields[3]) * 1000.0
    return libraries, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", nargs="+", required=True, help="CORNER=FILE, one a corner")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--slew-bound", type=float, required=True)
    parser.add_argument("--slew-corner", default="SS")
    parser.add_argument("--port-skew", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    judge = Judge()

    # MEASUREMENTS
    corners = {}
    for item in arguments.facts:
        corner, _, path = item.partition("=")
        facts = read_facts(path, corner, judge)
        if facts:
            corners[corner] = facts
    if arguments.slew_corner not in corners and not judge.errors:
        judge.error("facts", f"no measurements at {arguments.slew_corner}, where the slew bound applies")

    # AGAINST SIGN-OFF
    # The same libraries by name, and the same clocked registers with the same mean.
    for corner, facts in corners.items():
        libraries, sinks = signoff_session(arguments.signoff, arguments.mode, corner, judge)
        if libraries is None:
            continue
        ours = sorted(os.path.basename(path) for path in facts["libraries"])
        theirs = sorted(os.path.basename(path) for path in libraries)
        if ours != theirs:
            judge.error(f"{corner}/libraries", f"read {sorted(set(ours) - set(theirs))}, sign-off read {sorted(set(theirs) - set(ours))}")
        if not facts["sinks"]:
            judge.error(f"{corner}/registers", "no clocked register of the top")
            continue
        if set(sinks) != set(facts["sinks"]):
            apart = sorted(set(sinks) ^ set(facts["sinks"]))
            judge.error(f"{corner}/registers", f"{len(facts['sinks'])} clocked registers, sign-off's session {len(sinks)}, "
                        f"{len(apart)} in one only, such as {apart[0]}")
            continue
        ours_mean = statistics.fmean(facts["sinks"].values())
        theirs_mean = statistics.fmean(sinks.values())
        if abs(ours_mean - theirs_mean) > 0.05:
            judge.error(f"{corner}/registers", f"mean arrival {ours_mean:.2f} ps, sign-off's {theirs_mean:.2f} ps")
        for instance in arguments.partitions:
            if f"{instance}/clk" not in facts["partitions"]:
                judge.error(f"{corner}/partitions", f"no measurement of {instance}/clk")
        if not facts["macros"] or not facts["ports"]:
            judge.error(f"{corner}/measure", f"{len(facts['macros'])} macro clock pins, {len(facts['ports'])} port registers")

    # FIGURES AND CHECKS
    summary = {"title": arguments.title, "mode": arguments.mode, "clock": arguments.clock,
               "slew_bound_ps": arguments.slew_bound, "slew_corner": arguments.slew_corner,
               "port_skew_bound_ps": arguments.port_skew, "corners": {}}
    lines = [arguments.title, ""]
    for corner, facts in corners.items():
        if not facts["sinks"]:
            continue
        arrivals = facts["sinks"].values()
        mean = statistics.fmean(arrivals)
        record = {"odb": shown(facts["odb"]), "spef": shown(facts["spef"]), "registers": len(facts["sinks"]),
                  "unclocked_registers": len(facts["unclocked"]), "mean_ps": mean, "min_ps": min(arrivals),
                  "max_ps": max(arrivals), "earliest": min(facts["sinks"], key=facts["sinks"].get),
                  "latest": max(facts["sinks"], key=facts["sinks"].get), "partitions": {}, "macros": {},
                  "port_registers": {}, "worst_clock_slew": facts["worst_clock_slew"]}
        lines += [f"Corner {corner}, mode {facts['mode']}, clock {arguments.clock}",
                  f"Top registers: {len(facts['sinks'])} clocked ({len(facts['unclocked'])} spare registers unclocked)",
                  f"  mean {mean:.1f} ps, min {record['min_ps']:.1f} ps ({record['earliest']}), max {record['max_ps']:.1f} ps ({record['latest']})",
                  "", f"  {'partition clock pin':<24} {'arrival':>9} {'offset':>8} {'slew rise':>10} {'slew fall':>10}"]
        for pin, figures in sorted(facts["partitions"].items()):
            slew = max(figures["slew_rise"], figures["slew_fall"])
            record["partitions"][pin] = dict(figures, offset=figures["arrival"] - mean, slew=slew)
            lines.append(f"  {pin:<24} {figures['arrival']:9.1f} {figures['arrival'] - mean:8.1f} {figures['slew_rise']:10.1f} {figures['slew_fall']:10.1f}")
            if corner == arguments.slew_corner and slew > arguments.slew_bound:
                judge.fail(f"{corner}/partition_slew/{pin}", f"{slew:.1f} ps, over the {arguments.slew_bound:.1f} ps bound of the partition's views")
        lines += ["", f"  {'macro clock pin':<52} {'arrival':>9} {'offset':>8} {'slew':>8}"]
        for pin, figures in sorted(facts["macros"].items()):
            record["macros"][pin] = dict(figures, offset=figures["arrival"] - mean)
            lines.append(f"  {pin:<52} {figures['arrival']:9.1f} {figures['arrival'] - mean:8.1f} {max(figures['slew_rise'], figures['slew_fall']):8.1f}")
        worst = None
        over = 0
        for name, figures in facts["ports"].items():
            offset = figures["arrival"] - mean
            record["port_registers"][name] = {"arrival": figures["arrival"], "offset": offset, "paths": figures["paths"]}
            if worst is None or abs(offset) > abs(record["port_registers"][worst]["offset"]):
                worst = name
            if abs(offset) > arguments.port_skew:
                over += 1
                judge.fail(f"{corner}/port_skew/{name}", f"clocked {offset:+.1f} ps from the mean, beyond the {arguments.port_skew:.2f} ps bound")
        record["worst_port_register"] = worst
        record["port_registers_over"] = over
        if worst is None:
            summary["corners"][corner] = record
            continue
        offsets = sorted(record["port_registers"].items(), key=lambda item: -abs(item[1]["offset"]))
        lines += ["", f"  Port registers: {len(offsets)}, worst {worst} at {record['port_registers'][worst]['offset']:+.1f} ps, "
                  f"{over} beyond {arguments.port_skew:.2f} ps",
                  f"  {'port register':<52} {'arrival':>9} {'offset':>8}"]
        for name, figures in offsets:
            lines.append(f"  {name:<52} {figures['arrival']:9.1f} {figures['offset']:+8.1f}")
        slew = facts["worst_clock_slew"]
        lines += ["", f"  Worst clock pin slew: {slew['slew']:.1f} ps at {slew['pin']}", ""]
        summary["corners"][corner] = record

    # VERDICT
    summary["errors"] = judge.errors
    summary["failures"] = judge.failures
    status = 2 if judge.errors else 1 if judge.failures else 0
    summary["verdict"] = ["pass", "fail", "error"][status]
    lines.append(f"Verdict: {summary['verdict'].upper()}, {len(judge.failures)} failures, {len(judge.errors)} errors")
    lines += judge.errors + judge.failures
    with open(arguments.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"clock report: {summary['verdict']}, {len(judge.failures)} failures, {len(judge.errors)} errors, {arguments.text}")
    return status


if __name__ == "__main__":
    sys.exit(main())
