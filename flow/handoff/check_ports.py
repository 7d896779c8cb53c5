#!/usr/bin/env python3
"""Sets a top's own Liberty view beside its netlist, port group by port group, at one corner.

Both sides are timed in sta under the same budgets: the hand-off netlist with its SPEF, and the
view alone in a wrapper. The error of a port is the netlist's slack less the view's, so a
positive error is a view that asks for more than the layout needs and a negative one a view
that promises too much. For an input this is the error of the view's setup or hold time, for an
output that of its clock-to-output delay, with the sign turned. The netlist side is kept in the
work folder and timed again only when missing.
"""
import argparse
import csv
import math
import os
import re
import subprocess
import sys

GROUPS = [("event", r"event_"), ("sample_ready", r"sample_ready$"), ("sample", r"sample_(valid|data)"),
          ("scan", r"scan_"), ("rst_n", r"rst_n$")]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")


def fail(message):
    print(f"PORTS FAIL: {message}")
    sys.exit(1)


def ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{netlist} has no module {top}")
    declared = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    return [(direction, width.strip(), name) for direction, width, name in declared]


def wrapper(netlist, top, path):
    declared = ports(netlist, top)
    with open(path, "w") as handle:
        handle.write(f"module {top}_view ({', '.join(name for _, _, name in declared)});\n")
        for direction, width, name in declared:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  {top} u_view ({', '.join(f'.{name}({name})' for _, _, name in declared)});\n")
        handle.write("endmodule\n")


def time(arguments, side, libraries, netlist, top, out, early=""):
    log = out[:-len(".tsv")] + ".log"
    environment = dict(os.environ, PORT_SIDE=side, PORT_LIBS=libraries, PORT_NETLIST=netlist, PORT_TOP=top,
                       PORT_SDC=arguments.sdc, PORT_SPEF=arguments.spef, PORT_WORK=arguments.work, PORT_OUT=out,
                       PORT_EARLY_LIB=early, PORT_VIEW_CELL=arguments.top)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", SCRIPT], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{side} session timed out after {arguments.timeout} s")
    with open(log) as handle:
        text = handle.read()
    warnings = [line for line in text.splitlines() if re.match(r"\s*(warning|error)", line, re.I)]
    if status or "ports:" not in text or warnings:
        if os.path.exists(out):
            os.remove(out)
        fail(f"{side} session failed or warned (see {log}): {' | '.join(warnings[:3])}")


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    values = {}
    for row in rows:
        values[row["port"]] = {check: float(row[f"{check}_ps"]) if re.match(r"^-?[0-9.]+$", row[f"{check}_ps"])
                               else math.inf for check in ("setup", "hold")}
    return values


def main():
    parser = argparse.ArgumentParser()
    for option in ("level", "corner", "top", "netlist", "spef", "sdc", "libs", "view", "work", "out"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--view-min", default="", help="the view for hold analysis, where there is one")
    parser.add_argument("--limit", type=float, required=True, help="largest optimism of the view allowed, ps")
    parser.add_argument("--asynchronous", default="", help="ports that the view leaves without checks, comma separated")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    asynchronous = set(filter(None, arguments.asynchronous.split(",")))

    netlist_side = os.path.join(arguments.work, f"netlist_{arguments.corner}.tsv")
    if not os.path.exists(netlist_side):
        time(arguments, "netlist", arguments.libs, arguments.netlist, arguments.top, netlist_side)
    wrapped = os.path.join(arguments.work, f"{arguments.top}_view.v")
    wrapper(arguments.netlist, arguments.top, wrapped)
    view_side = os.path.join(arguments.work, f"view_{arguments.corner}.tsv")
    # The view session needs the cells only for the SDC's driving cell.
    time(arguments, "view", f"{arguments.libs} {arguments.view}", wrapped, f"{arguments.top}_view", view_side,
         arguments.view_min)
    real, model = read(netlist_side), read(view_side)

    failed = False
    rows = []
    for group, pattern in GROUPS:
        members = [port for port in real if re.match(pattern, port)]
        if not members:
            fail(f"no port of the group {group}")
        timed = sum(1 for port in members if not (math.isinf(real[port]["setup"]) and math.isinf(real[port]["hold"])))
        row = {"level": arguments.level, "corner": arguments.corner, "group": group, "ports": f"{timed}/{len(members)}"}
        for check in ("setup", "hold"):
            errors = []
            for port in members:
                if port not in model:
                    fail(f"{port} is missing from the view session")
                a, b = real[port][check], model[port][check]
                # An asynchronous input has no budget at the ports, and the view carries no check on it.
                # Its slack on either side is only the SDC's max_delay bound.
                if port in asynchronous:
                    continue
                if math.isinf(a) and math.isinf(b):
                    continue
                if math.isinf(a) or math.isinf(b):
                    print(f"PORTS FAIL: {arguments.level} {arguments.corner} {port} {check} is timed on one side only "
                          f"(netlist {a}, view {b})")
                    failed = True
                    continue
                errors.append((a - b, port, a, b))
            if errors:
                low, high = min(errors), max(errors)
                row[f"{check}_error_ps"] = f"{low[0]:+.1f} to {high[0]:+.1f}"
                row[f"{check}_netlist_ps"] = f"{min(error[2] for error in errors):.1f}"
                row[f"{check}_view_ps"] = f"{min(error[3] for error in errors):.1f}"
                if low[0] < -arguments.limit:
                    print(f"PORTS FAIL: {arguments.level} {arguments.corner} {low[1]} {check}: the view is {-low[0]:.1f} ps "
                          f"optimistic (netlist {low[2]:.1f} ps, view {low[3]:.1f} ps)")
                    failed = True
            else:
                untimed = "asynchronous" if set(members) <= asynchronous else "untimed"
                row[f"{check}_error_ps"] = row[f"{check}_netlist_ps"] = row[f"{check}_view_ps"] = untimed
        rows.append(row)

    fields = ["level", "corner", "group", "ports", "setup_netlist_ps", "setup_view_ps", "setup_error_ps",
              "hold_netlist_ps", "hold_view_ps", "hold_error_ps"]
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print("  ".join(f"{row[field]}" for field in fields))
    if failed:
        sys.exit(1)
    print(f"PORTS PASS: {arguments.level} {arguments.corner}: the view is within {arguments.limit} ps of the netlist "
          "on the optimistic side at every port")


if __name__ == "__main__":
    main()
