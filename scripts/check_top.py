#!/usr/bin/env python3
"""Hold a placed or routed latency_monitor database to the top's floorplan, pin and VT targets."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FACTS_TCL = ROOT / "flow" / "common" / "floorplan_facts.tcl"

# Both revisions must lie within 10% of 2.5:1. North gives at least 8% of base's height to the
# neighbour, so a base at exactly 2.5:1 gives about 2.73:1 in north.
ASPECT = 2.5
ASPECT_TOLERANCE = 0.10
NORTH_SCALE = 0.92
NEIGHBOUR_SHARE = 8.0  # percent of base's height, at least
STRIP = 40.0  # um above the partitions in north
HEIGHT_GRID = 0.54

ROW_Y = 5.0
CHANNEL_MIN = 10.0
CHANNEL_MAX = 12.0
MARGIN_MIN = 5.0
MARGIN_MAX = 5.3  # the plan's 5 um, plus rounding of the origins to 48 nm and of the width to 0.216 um
EDGE_TOLERANCE = 0.01  # um
TRACK_TOLERANCE = 0.024  # um, half an M5 pitch
PARTITIONS = ["u_stage0", "u_stage1", "u_stage2", "u_stage3"]
PARTITION_MASTER = "table_stage"

SLVT_SHARE_MAX = 32.0  # percent of standard cells
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

# Manhattan, flop centre to pin centre. Half the 85 um partition pitch; base's placement puts the
# farthest of the four flops 23 um from its pin.
RESET_FLOP_DISTANCE = 40.0
RESET_FLOP = re.compile(r"^u_reset_stage\.rst_n_stage\[(\d+)\](\$|$)")

UTILIZATION_TARGET = 50.0
# The partition's core is derived from exactly this ratio and then rounded up to whole rows and
# sites, which moves it by well under a point. A netlist newer than the layout moves it further.
UTILIZATION_TOLERANCE = 2.0

# PORTS
# name, width, edge
PORTS = [
    ("clk", 1, "west"),
    ("rst_n", 1, "west"),
    ("event_valid", 1, "north"),
    ("event_data", 128, "north"),
    ("sample_valid", 1, "east"),
    ("sample_data", 64, "east"),
    ("sample_ready", 1, "east"),
    ("scan_en", 1, "south"),
    ("scan_in", 20, "south"),
    ("scan_out", 20, "south"),
]
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
NORTH_ORDER = ["event_valid"] + [f"event_data[{bit}]" for bit in range(128)]
EAST_ORDER = ["sample_ready", "sample_valid"] + [f"sample_data[{bit}]" for bit in range(64)]
STAGE_CHAINS = 4


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.unmeasured = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)

    def not_measured(self, name, detail):
        print(f"NOT MEASURED {name}: {detail}")
        self.unmeasured.append(name)


def run_openroad(script, env, log):
    threads = os.environ.get("CHECK_THREADS", "2")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not run: {error}")
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0 or "[ERROR" in output:
        raise CheckError(f"openroad failed, see {log}")
    return output


def read_facts(odb, work, name):
    if not Path(odb).is_file():
        raise CheckError(f"no database {odb}")
    facts = work / f"{name}_facts.json"
    if facts.exists():
        facts.unlink()
    run_openroad(FACTS_TCL, {"FACTS_ODB": str(odb), "FACTS_JSON": str(facts)}, work / f"{name}_facts.log")
    try:
        return json.loads(facts.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {facts}: {error}")


def synthesized_area(netlist, work):
    """Standard-cell count and area of the synthesized partition, from the kit's LEF footprints."""
    if not Path(netlist).is_file():
        raise CheckError(f"no netlist {netlist}")
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"] + [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files.append(lef / "fakeregfile_128x64.lef")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing LEF {missing}")
    script = work / "synthesized_area.tcl"
    script.write_text("".join(f"read_lef {path}\n" for path in files) + f"""read_verilog {netlist}
link_design {PARTITION_MASTER}
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock]}} continue
  incr count
  set area [expr {{$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}}]
}}
puts "synthesized cells $count area $area"
""")
    output = run_openroad(script, {}, work / "synthesized_area.log")
    found = re.search(r"^synthesized cells (\d+) area ([0-9.eE+-]+)$", output, re.M)
    if not found or int(found.group(1)) == 0:
        raise CheckError(f"no cell area read from {netlist}, see {work / 'synthesized_area.log'}")
    return int(found.group(1)), float(found.group(2))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def standard_cells(facts):
    return [i for i in facts["instances"] if not i["block"] and i["type"] not in PHYSICAL_ONLY]


def slvt_item(report, name, facts):
    cells = standard_cells(facts)
    if not cells:
        raise CheckError("no standard cells in the database")
    slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.item(name, share <= SLVT_SHARE_MAX,
                f"{slvt} of {len(cells)} standard cells SLVT ({share:.1f}%), at most {SLVT_SHARE_MAX:g}%")


# OUTLINE AND PARTITIONS
def check_outline(report, facts, revision, base_facts=None):
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report.item("aspect_ratio", low <= aspect <= high,
                f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1, allowed {low:.3f} to {high:.3f}")

    stages = {i["name"]: i for i in facts["instances"] if i["master"] == PARTITION_MASTER}
    report.item("partitions", sorted(stages) == PARTITIONS,
                f"{PARTITION_MASTER} instances {sorted(stages)}, expected {PARTITIONS}")
    stages = [stages[name] for name in PARTITIONS if name in stages]
    if not stages:
        for item in ("strip", "partition_row", "channels", "margins"):
            report.item(item, False, f"not measured, no {PARTITION_MASTER} instance")
        return stages

    top = max(stage["box"][3] for stage in stages)
    if revision == "north":
        strip = die[3] - top
        report.item("strip", strip >= STRIP - EDGE_TOLERANCE,
                    f"{strip:.3f} um above the partitions, at least {STRIP:g}")
        base_die = base_facts["die"]
        base_height = base_die[3] - base_die[1]
        share = 100.0 * (base_height - height) / base_height
        report.item("neighbour_strip", share >= NEIGHBOUR_SHARE - 1e-6,
                    f"north {height:.3f} um against base {base_height:.3f} um, a strip of "
                    f"{base_height - height:.3f} um or {share:.2f}%, at least {NEIGHBOUR_SHARE:g}%")
    else:
        north_height = snap_down(NORTH_SCALE * height, HEIGHT_GRID)
        report.item("strip", north_height - (top - die[1]) >= STRIP - EDGE_TOLERANCE,
                    f"height {height:.3f} um, so north is at most {north_height:.3f} um on the "
                    f"{HEIGHT_GRID:g} um grid and keeps {north_height - (top - die[1]):.3f} um above the "
                    f"partitions, at least {STRIP:g}")

    wrong = [f"{s['name']} at y {s['box'][1] - die[1]:.3f} {s['orient']}" for s in stages
             if abs(s["box"][1] - die[1] - ROW_Y) > EDGE_TOLERANCE or s["orient"] != "R0"]
    ordered = [s["name"] for s in sorted(stages, key=lambda s: s["box"][0])]
    if ordered != [s["name"] for s in stages]:
        wrong.append(f"west to east {ordered}")
    report.item("partition_row", not wrong,
                f"{len(stages)} partitions R0 at y {ROW_Y:g} um above the south edge, u_stage0 in the west"
                + (f", not: {wrong}" if wrong else ""))

    ordered = sorted(stages, key=lambda s: s["box"][0])
    widths = []
    wrong = []
    for west, east in zip(ordered, ordered[1:]):
        gap = east["box"][0] - west["box"][2]
        widths.append(f"{gap:.3f}")
        if gap < 0:
            wrong.append(f"{west['name']} overlaps {east['name']} by {-gap:.3f} um")
        elif not CHANNEL_MIN - EDGE_TOLERANCE <= gap <= CHANNEL_MAX + EDGE_TOLERANCE:
            wrong.append(f"{west['name']} to {east['name']} {gap:.3f} um")
    report.item("channels", not wrong and len(ordered) == len(PARTITIONS),
                f"channels {widths} um, allowed {CHANNEL_MIN:g} to {CHANNEL_MAX:g}"
                + (f", not: {wrong}" if wrong else ""))

    west_margin = ordered[0]["box"][0] - die[0]
    east_margin = die[2] - ordered[-1]["box"][2]
    ok = all(MARGIN_MIN - EDGE_TOLERANCE <= margin <= MARGIN_MAX + EDGE_TOLERANCE
             for margin in (west_margin, east_margin))
    report.item("margins", ok, f"west {west_margin:.3f} um, east {east_margin:.3f} um, "
                f"allowed {MARGIN_MIN:g} to {MARGIN_MAX:g}")
    return stages


# PINS
def expected_ports():
    ports = {}
    for name, width, edge in PORTS:
        for bit in range(width):
            ports[name if width == 1 else f"{name}[{bit}]"] = edge
    return ports


def edges_of(shapes, die):
    edges = set()
    for shape in shapes:
        box = shape["box"]
        if abs(box[3] - die[3]) <= EDGE_TOLERANCE:
            edges.add("north")
        if abs(box[1] - die[1]) <= EDGE_TOLERANCE:
            edges.add("south")
        if abs(box[0] - die[0]) <= EDGE_TOLERANCE:
            edges.add("west")
        if abs(box[2] - die[2]) <= EDGE_TOLERANCE:
            edges.add("east")
    return edges


def check_pins(report, facts, stages, revision):
    die = facts["die"]
    expected = expected_ports()
    ports = {p["name"]: p for p in facts["ports"] if p["sig"] not in ("POWER", "GROUND")}
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected))
    report.item("port_list", not missing and not extra,
                f"{len(ports)} signal ports, {len(expected)} in the interface"
                + (f", missing {missing[:8]}" if missing else "") + (f", extra {extra[:8]}" if extra else ""))

    placed = {name: p for name, p in ports.items() if name in expected and p["shapes"]}
    unplaced = sorted(set(expected) & set(ports) - set(placed))
    wrong = [f"{name} on {sorted(edges_of(p['shapes'], die)) or 'no edge'}" for name, p in sorted(placed.items())
             if edges_of(p["shapes"], die) != {expected[name]}]
    report.item("pin_sides", not wrong and not unplaced,
                f"{len(placed) - len(wrong)} of {len(expected)} pins on their edge (clk and rst_n west, event_* "
                f"north, sample_* east, scan_* south)" + (f", not: {wrong[:8]}" if wrong else "")
                + (f", unplaced: {unplaced[:8]}" if unplaced else ""))

    wrong = [f"{name} on {sorted({s['layer'] for s in p['shapes']})}" for name, p in sorted(placed.items())
             if {s["layer"] for s in p["shapes"]} != {PIN_LAYERS[expected[name]]}]
    report.item("pin_layers", not wrong, f"north and south pins on M5, west and east pins on M4"
                + (f", not: {wrong[:8]}" if wrong else ""))

    def position(name, axis):
        return centre(placed[name]["shapes"][0]["box"])[axis] if name in placed else None

    wrong = []
    north = [position(name, 0) for name in NORTH_ORDER]
    if None in north or any(a >= b for a, b in zip(north, north[1:])):
        wrong.append("event_valid, event_data[0] to [127] not west to east")
    east = [position(name, 1) for name in EAST_ORDER]
    if None in east or any(a <= b for a, b in zip(east, east[1:])):
        wrong.append("sample_ready, sample_valid, sample_data[0] to [63] not north to south")
    clock, reset = position("clk", 1), position("rst_n", 1)
    if clock is None or reset is None or reset >= clock:
        wrong.append("rst_n not below clk")
    report.item("pin_order", not wrong, "event pins west to east, sample pins north to south, rst_n below clk"
                + (f", not: {wrong}" if wrong else ""))

    # West and east pins between the partitions and the north outline, so that both revisions have them
    if stages:
        height = die[3] - die[1]
        north_height = height if revision == "north" else snap_down(NORTH_SCALE * height, HEIGHT_GRID)
        bottom = max(s["box"][3] for s in stages) - die[1]
        names = [name for name, edge in expected.items() if edge in ("west", "east")]
        wrong = [name for name in names if name not in placed
                 or not bottom <= position(name, 1) - die[1] <= north_height]
        report.item("side_pins_strip", not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} west and east pins between y {bottom:.3f} and "
                    f"{north_height:.3f} um" + (f", not: {wrong[:8]}" if wrong else ""))

        # Scan pins under the partitions' own, and the top's chains and scan_en clear of the partitions
        wrong = []
        for index, stage in enumerate(stages):
            terms = {t["name"]: t["box"] for t in stage["terms"]}
            for direction in ("in", "out"):
                for bit in range(STAGE_CHAINS):
                    name = f"scan_{direction}[{STAGE_CHAINS * index + bit}]"
                    term = terms.get(f"scan_{direction}[{bit}]")
                    x = position(name, 0)
                    if term is None or x is None or abs(x - centre(term)[0]) > TRACK_TOLERANCE + EDGE_TOLERANCE:
                        wrong.append(f"{name} not under {stage['name']}/scan_{direction}[{bit}]")
        own = [f"scan_{direction}[{chain}]" for direction in ("in", "out") for chain in range(16, 20)] + ["scan_en"]
        for name in own:
            x = position(name, 0)
            if x is None:
                wrong.append(f"{name} not placed")
            elif any(s["box"][0] <= x <= s["box"][2] for s in stages):
                wrong.append(f"{name} under a partition")
        report.item("scan_pin_positions", not wrong,
                    f"scan_in and scan_out[4P+k] under u_stageP within {TRACK_TOLERANCE} um, chains 16 to 19 "
                    f"and scan_en in the margin and channels" + (f", not: {wrong[:8]}" if wrong else ""))


# RESET FLOPS
def check_reset_flops(report, facts, stages):
    pins = {}
    for stage in stages:
        box = next((t["box"] for t in stage["terms"] if t["name"] == "rst_n"), None)
        if box is not None:
            pins[stage["name"]] = centre(box)
    flops = {}
    for inst in facts["instances"]:
        found = RESET_FLOP.match(inst["name"].replace("\\", ""))
        if found and inst["master"].startswith(("DFF", "SDF")):
            flops.setdefault(int(found.group(1)), []).append(inst)

    wrong = []
    distances = []
    for index, stage in enumerate(PARTITIONS):
        flop = f"rst_n_stage[{index}]"
        if stage not in pins:
            wrong.append(f"no {stage}/rst_n")
            continue
        if len(flops.get(index, [])) != 1:
            wrong.append(f"{len(flops.get(index, []))} flops for {flop}")
            continue
        x, y = centre(flops[index][0]["box"])
        reach = {name: abs(x - pin[0]) + abs(y - pin[1]) for name, pin in pins.items()}
        nearest = min(reach, key=reach.get)
        distances.append(f"{reach[stage]:.1f}")
        if nearest != stage:
            wrong.append(f"{flop} nearest {nearest}/rst_n ({reach[nearest]:.1f} um, own {reach[stage]:.1f} um)")
        elif reach[stage] > RESET_FLOP_DISTANCE:
            wrong.append(f"{flop} {reach[stage]:.1f} um from {stage}/rst_n")
    report.item("reset_flop_placement", not wrong,
                f"rst_n_stage[k] flops nearest u_stagek/rst_n at {distances} um, at most {RESET_FLOP_DISTANCE:g}"
                + (f", not: {wrong}" if wrong else ""))


# PARTITION UTILIZATION
def check_partition(report, stage_facts, cell_count, cell_area):
    core = area(stage_facts["core"])
    macros = [i for i in stage_facts["instances"] if i["block"]]
    macro_area = sum(i["area"] for i in macros)
    if core <= 0 or not macros:
        raise CheckError("the partition database has no core area or no macros")
    measured = 100.0 * (cell_area + macro_area) / core
    report.item("partition_utilization", abs(measured - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                f"(synthesized cells {cell_area:.1f} + {len(macros)} macros {macro_area:.1f}) / core {core:.1f} um2 "
                f"= {measured:.1f}%, target {UTILIZATION_TARGET:g}% +/- {UTILIZATION_TOLERANCE:g} "
                f"({cell_count} synthesized cells)")
    slvt_item(report, "partition_slvt_share", stage_facts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="top database (3_place.odb or 6_final.odb)")
    parser.add_argument("--revision", required=True, choices=["base", "north"])
    parser.add_argument("--stage-odb", help="partition database, for its core and macro area")
    parser.add_argument("--stage-netlist", help="synthesized partition netlist (1_2_yosys.v)")
    parser.add_argument("--base-odb", help="base revision's database, for north's strip")
    parser.add_argument("--work", required=True, help="folder for the extracted facts")
    args = parser.parse_args()
    if bool(args.stage_odb) != bool(args.stage_netlist):
        parser.error("--stage-odb and --stage-netlist go together")
    if args.revision == "north" and not args.base_odb:
        parser.error("north needs --base-odb")

    report = Report()
    work = Path(args.work)
    try:
        work.mkdir(parents=True, exist_ok=True)
        facts = read_facts(args.odb, work, "top")
        base_facts = read_facts(args.base_odb, work, "base") if args.revision == "north" else None
        stages = check_outline(report, facts, args.revision, base_facts)
        slvt_item(report, "slvt_share", facts)
        check_pins(report, facts, stages, args.revision)
        check_reset_flops(report, facts, stages)
        if args.stage_odb:
            stage_facts = read_facts(args.stage_odb, work, "stage")
            check_partition(report, stage_facts, *synthesized_area(args.stage_netlist, work))
        else:
            report.not_measured("partition_utilization", "no partition database given (--stage-odb)")
    except (CheckError, KeyError, IndexError, ValueError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    if report.failed:
        print(f"TOP CHECK FAIL: {len(report.failed)} failed ({', '.join(report.failed)})")
        return 1
    if report.unmeasured:
        print(f"TOP CHECK INCOMPLETE: not measured {', '.join(report.unmeasured)}")
        return 2
    print("TOP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
