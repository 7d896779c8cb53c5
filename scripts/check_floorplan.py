#!/usr/bin/env python3
"""Hold a placed table_stage database and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FACTS_TCL = ROOT / "flow" / "common" / "floorplan_facts.tcl"

UTILIZATION_TOLERANCE = 5.0  # percentage points around the settings' target
SLVT_SHARE_MAX = 32.0  # percent of standard cells
TOP_LAYER = "M6"
PIN_LAYERS = {"M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
CENTRE_PINS = ["clk", "rst_n", "room", "commit"]
CENTRE_WINDOW = 0.10  # fraction of the die width on each side of the middle
CHAINS = 4
EDGE_TOLERANCE = 0.01  # um
M4_PITCH = 0.048  # um, the macro pin layer
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    # A setting continued with a backslash is read as one line.
    lines = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line)
        else:
            lines.append((number, line))
    for number, line in lines:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        included = re.match(r"^-?include\s+(\S+)$", line)
        if included:
            root = os.environ.get("PROJECT_ROOT", str(Path(__file__).resolve().parent.parent))
            settings.update(read_settings(included.group(1).replace("$(PROJECT_ROOT)", root)))
            continue
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*(?:\?|:|\+)?=\s*(.*)$", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise CheckError(f"the settings give no {name}")
    return settings[name]


def read_facts(odb, work):
    if not Path(odb).is_file():
        raise CheckError(f"no database {odb}")
    work.mkdir(parents=True, exist_ok=True)
    facts = work / "floorplan_facts.json"
    if facts.exists():
        facts.unlink()
    env = dict(os.environ, FACTS_ODB=str(odb), FACTS_JSON=str(facts))
    threads = os.environ.get("FLOW_THREADS", "8")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(FACTS_TCL)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not run: {error}")
    (work / "floorplan_facts.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout + result.stderr:
        raise CheckError(f"openroad failed on {odb}, see {work / 'floorplan_facts.log'}")
    try:
        return json.loads(facts.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {facts}: {error}")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_settings(report, settings):
    top = setting(settings, "MAX_ROUTING_LAYER")
    bottom = setting(settings, "MIN_ROUTING_LAYER")
    for name, layer in (("MAX_ROUTING_LAYER", top), ("MIN_ROUTING_LAYER", bottom)):
        if layer not in ROUTING_LAYERS:
            raise CheckError(f"{name} = {layer} is no routing layer")
    ok = ROUTING_LAYERS.index(top) <= ROUTING_LAYERS.index(TOP_LAYER)
    report.item("max_routing_layer", ok, f"MAX_ROUTING_LAYER = {top}, highest allowed {TOP_LAYER}")
    ok = ROUTING_LAYERS.index(bottom) <= ROUTING_LAYERS.index(top)
    report.item("routing_layers", ok, f"{bottom} to {top}")


def check_utilization(report, settings, facts):
    target = float(setting(settings, "CORE_UTILIZATION"))
    core = area(facts["core"])
    standard = [i for i in facts["instances"] if not i["block"] and not PHYSICAL_ONLY.match(i["master"])]
    spares = sum(i["area"] for i in standard if SPARE.match(i["name"]))
    cells = sum(i["area"] for i in standard) - spares
    macros = sum(i["area"] for i in facts["instances"] if i["block"])
    measured = 100.0 * (cells + macros) / core
    ok = abs(measured - target) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok,
                f"(cells {cells:.1f} + macros {macros:.1f}) / core {core:.1f} um2 = {measured:.1f}% without spares, "
                f"target {target:g}% +/- {UTILIZATION_TOLERANCE:g}")

    # The core is sized before the spares are added, so they must fit the same tolerance.
    measured = 100.0 * (cells + spares + macros) / core
    ok = abs(measured - target) <= UTILIZATION_TOLERANCE
    share = 100.0 * spares / cells if cells else 0.0
    report.item("utilization_spares", ok,
                f"(cells {cells:.1f} + spares {spares:.1f} + macros {macros:.1f}) / core {core:.1f} um2 = "
                f"{measured:.1f}%, spares {share:.2f}% of the cells, target {target:g}% +/- {UTILIZATION_TOLERANCE:g}")
    aspect = float(setting(settings, "CORE_ASPECT_RATIO"))
    height = facts["core"][3] - facts["core"][1]
    width = facts["core"][2] - facts["core"][0]
    ok = abs(height / width - aspect) <= 0.05 * aspect
    report.item("aspect_ratio", ok, f"core {width:.2f} x {height:.2f} um, height/width {height / width:.3f}, "
                f"target {aspect:g}")


def check_vt(report, facts):
    cells = [i["master"] for i in facts["instances"] if not i["block"] and not PHYSICAL_ONLY.match(i["master"])]
    if not cells:
        raise CheckError("no standard cells in the database")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.item("slvt_share", share < SLVT_SHARE_MAX,
                f"{slvt} of {len(cells)} cells SLVT ({share:.1f}%), below {SLVT_SHARE_MAX:g}%")


def check_macros(report, settings, facts):
    core = facts["core"]
    macros = [i for i in facts["instances"] if i["block"]]
    report.item("macro_count", len(macros) == 4, f"{len(macros)} macros")
    if not macros:
        return
    fixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    report.item("macro_fixed", not fixed, "every macro fixed" if not fixed else f"not fixed: {fixed}")

    west = [m for m in macros if near(m["box"][0], core[0])]
    east = [m for m in macros if near(m["box"][2], core[2])]
    report.item("macro_columns", len(west) == 2 and len(east) == 2 and len(west) + len(east) == len(macros),
                f"{len(west)} flush with the core's west edge, {len(east)} with its east edge")
    south = min(m["box"][1] for m in macros)
    # The stack may stand up to one M4 pitch above the core edge, so that the pins lie on the tracks.
    report.item("macro_south", -EDGE_TOLERANCE <= south - core[1] <= M4_PITCH + EDGE_TOLERANCE,
                f"lowest macro at y {south:.3f}, core at {core[1]:.3f}, at most {M4_PITCH} above")
    for column in (west, east):
        column = sorted(column, key=lambda m: m["box"][1])
        for lower, upper in zip(column, column[1:]):
            report.item("macro_stack", near(lower["box"][3], upper["box"][1]),
                        f"{upper['name']} sits on {lower['name']}")

    for m in west:
        report.item("macro_orientation", m["orient"] == "MY", f"{m['name']} in the west column is {m['orient']}")
    for m in east:
        report.item("macro_orientation", m["orient"] == "R0", f"{m['name']} in the east column is {m['orient']}")

    for m in macros:
        if not m["pins"]:
            raise CheckError(f"no signal pins read on {m['name']}")
        inner = m["box"][2] if m in west else m["box"][0]
        outside = [p for p in m["pins"] if not (near(p[0], inner) or near(p[2], inner))]
        report.item("macro_pins_inward", not outside,
                    f"{m['name']}: {len(m['pins']) - len(outside)} of {len(m['pins'])} signal pins on its inner edge")

    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    cells = [i for i in facts["instances"] if not i["block"] and i["status"] not in ("NONE", "UNPLACED")]
    for m in macros:
        box = m["box"]
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        inside = [c["name"] for c in cells if overlaps(c["box"], keep_out)]
        report.item("macro_halo", not inside,
                    f"{m['name']}: {len(inside)} cells within {halo_x:g} x {halo_y:g} um" +
                    (f" ({', '.join(inside[:5])})" if inside else ""))

    for column, side in ((west, "east"), (east, "west")):
        if not column:
            continue
        edge = column[0]["box"][2] if side == "east" else column[0]["box"][0]
        top = max(m["box"][3] for m in column)
        found = [b for b in facts["blockages"] if b["soft"] and b["box"][3] >= top - 1
                 and (b["box"][0] >= edge if side == "east" else b["box"][2] <= edge)
                 and min(abs(b["box"][0] - edge), abs(b["box"][2] - edge)) <= halo_x + 0.5]
        report.item("hold_buffer_room", bool(found),
                    f"soft blockage beside the {side}-facing pins of the {'west' if side == 'east' else 'east'} "
                    f"column: {len(found)} soft blockages")


def port_edge(port, die):
    boxes = [s["box"] for s in port["shapes"]]
    if not boxes:
        return None
    edges = set()
    for box in boxes:
        if near(box[3], die[3]):
            edges.add("north")
        if near(box[1], die[1]):
            edges.add("south")
        if near(box[0], die[0]):
            edges.add("west")
        if near(box[2], die[2]):
            edges.add("east")
    return edges


def check_ports(report, facts):
    die = facts["die"]
    signal = [p for p in facts["ports"] if p["sig"] not in ("POWER", "GROUND")]
    supply = [p for p in facts["ports"] if p["sig"] in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal if not p["shapes"]]
    report.item("pins_placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")

    scan = [p for p in signal if p["name"].startswith("scan_")]
    functional = [p for p in signal if not p["name"].startswith("scan_")]
    wrong = [p["name"] for p in functional if port_edge(p, die) != {"north"}]
    report.item("pins_north", not wrong, f"{len(functional) - len(wrong)} of {len(functional)} functional pins "
                f"on the north edge" + (f", not: {wrong[:8]}" if wrong else ""))
    wrong = [p["name"] for p in scan if port_edge(p, die) != {"south"}]
    report.item("pins_south", not wrong and len(scan) == 2 * CHAINS + 1,
                f"{len(scan) - len(wrong)} of {len(scan)} scan pins on the south edge" +
                (f", not: {wrong}" if wrong else ""))

    middle = (die[0] + die[2]) / 2
    window = CENTRE_WINDOW * (die[2] - die[0])
    for name in CENTRE_PINS:
        port = next((p for p in signal if p["name"] == name), None)
        if port is None or not port["shapes"]:
            raise CheckError(f"no placed pin {name}")
        box = port["shapes"][0]["box"]
        x = (box[0] + box[2]) / 2
        report.item("pins_centre", abs(x - middle) <= window,
                    f"{name} at x {x:.2f}, middle {middle:.2f} +/- {window:.2f}")

    layers = {s["layer"] for p in signal for s in p["shapes"]}
    report.item("pin_layers", layers <= PIN_LAYERS, f"signal pins on {sorted(layers)}, allowed {sorted(PIN_LAYERS)}")
    if not supply:
        raise CheckError("no supply pins in the database")
    layers = {s["layer"] for p in supply for s in p["shapes"]}
    report.item("supply_pins", layers == {SUPPLY_PIN_LAYER},
                f"supply pins {sorted(p['name'] for p in supply)} on {sorted(layers)}")

    wires = set(facts["wire_layers"])
    above = [layer for layer in wires if layer in ROUTING_LAYERS
             and ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(TOP_LAYER)]
    report.item("wire_layers", not above, f"wires on {sorted(wires)}")


def check_scan(report, facts):
    instances = {i["name"]: i for i in facts["instances"]}
    loads = {}
    drivers = {}
    pins = {}
    for net, terms in facts["nets"].items():
        for inst, pin, io in terms:
            key = (inst, pin)
            pins[key] = net
            if io == "INPUT" and inst is not None or io == "OUTPUT" and inst is None:
                loads.setdefault(net, []).append(key)
            else:
                drivers.setdefault(net, []).append(key)

    def master(inst):
        return instances[inst]["master"]

    flops = {name for name, i in instances.items() if i["master"].startswith("SDFH")}
    plain = sorted(name for name, i in instances.items() if re.match(r"^DFFH", i["master"]))
    report.item("scan_flops", bool(flops) and not plain,
                f"{len(flops)} scan flops, {len(plain)} plain DFFH flops" + (f" ({plain[:5]})" if plain else ""))

    # Nets reached from scan_en through buffers
    enable = set()
    port_nets = {p["name"]: p["net"] for p in facts["ports"]}
    frontier = [port_nets.get("scan_en", "")]
    while frontier:
        net = frontier.pop()
        if not net or net in enable:
            continue
        enable.add(net)
        for inst, pin in loads.get(net, []):
            if inst is not None and master(inst).startswith("BUF"):
                frontier.append(pins.get((inst, "Y")))
    gated = [name for name, i in instances.items() if i["master"].startswith("ICG")]
    loose = [f for f in sorted(flops) + gated if pins.get((f, "SE")) not in enable]
    report.item("scan_enable", not loose, f"{len(flops)} flops and {len(gated)} clock gates with SE on scan_en"
                + (f", not: {loose[:5]}" if loose else ""))

    def reachable(net):
        """Scan inputs and the chain's output port behind a net, through buffers and inverters."""
        found, ends, frontier, visited = [], [], [(net, 0)], set()
        while frontier:
            current, parity = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst is None:
                    if pin == end:
                        ends.append(parity)
                elif pin == "SI" and inst in flops:
                    found.append((inst, parity))
                elif pin == "A" and re.match(r"^(BUF|INV)", master(inst)):
                    frontier.append((pins.get((inst, "Y")), parity + master(inst).startswith("INV")))
        return found, ends

    seen = set()
    for chain in range(CHAINS):
        start = port_nets.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if not start:
            report.item("scan_chain", False, f"chain {chain}: no scan_in[{chain}] net")
            continue
        net, length, inversions, error = start, 0, 0, None
        for _ in range(len(flops) + 1):
            found, ends = reachable(net)
            if ends:
                if found:
                    error = f"net {net} reaches {end} and {len(found)} more scan inputs"
                else:
                    inversions += ends[0]
                break
            if len(found) != 1:
                error = f"net {net} reaches {len(found)} scan inputs"
                break
            inst, parity = found[0]
            if inst in seen:
                error = f"{inst} is on two chains"
                break
            seen.add(inst)
            length += 1
            inversions += parity + 1
            net = pins.get((inst, "QN"))
            if net is None:
                error = f"{inst} has no QN net"
                break
        else:
            error = "chain does not end"
        ok = error is None and length > 0
        parity = "inverted" if inversions % 2 else "not inverted"
        report.item("scan_chain", ok, f"chain {chain}: scan_in[{chain}] to {end} through {length} flops, "
                    f"shift data {parity}" if ok else f"chain {chain}: {error}")
    missing = len(flops - seen)
    report.item("scan_coverage", missing == 0, f"{len(seen)} of {len(flops)} scan flops on the chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database (3_place.odb or later)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--work", required=True, help="folder for the extracted facts")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        check_settings(report, settings)
        facts = read_facts(args.odb, Path(args.work))
        check_utilization(report, settings, facts)
        check_vt(report, facts)
        check_macros(report, settings, facts)
        check_ports(report, facts)
        check_scan(report, facts)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{'FLOORPLAN CHECK FAIL' if report.failed else 'FLOORPLAN CHECK PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
