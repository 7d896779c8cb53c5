#!/usr/bin/env python3
"""Compare the base and north layouts of latency_monitor.

The partitions (master, abstract, place and orientation) and the west, south and east pin shapes
must be identical in both revisions, and the north pins must keep their order and x positions.
Each argument is a database (.odb), read through OpenROAD, or a summary written by --dump.
The exit status is 1 on any difference and 2 when an input can't be read.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

GENERATOR = "scripts/compare_revisions.py --dump"


def dump_database(odb_path, json_path):
    """Runs inside 'openroad -python': writes the summary of one database."""
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, odb_path) is None:
        raise SystemExit(f"compare_revisions: cannot read {odb_path}")
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]

    die = microns(block.getDieArea())
    partitions = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != "table_stage":
            continue
        pins = {}
        for mterm in master.getMTerms():
            shapes = []
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    shapes.append([layer.getName() if layer else "", *microns(box)])
            pins[mterm.getName()] = sorted(shapes)
        obstructions = sorted([box.getTechLayer().getName() if box.getTechLayer() else "", *microns(box)]
                              for box in master.getObstructions())
        x, y = inst.getLocation()
        partitions[inst.getName()] = {
            "master": master.getName(), "x": x / unit, "y": y / unit, "orient": inst.getOrient(),
            "width": master.getWidth() / unit, "height": master.getHeight() / unit,
            "pins": pins, "obstructions": obstructions}

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), *microns(box)])
        pins[bterm.getName()] = sorted(shapes)

    with open(json_path, "w") as handle:
        json.dump({"generator": GENERATOR, "source": os.path.abspath(odb_path), "die": die,
                   "partitions": partitions, "pins": pins}, handle, indent=1, sort_keys=True)


def load(path):
    if path.endswith(".json"):
        with open(path) as handle:
            return json.load(handle)
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    with tempfile.TemporaryDirectory() as folder:
        summary = os.path.join(folder, "summary.json")
        environment = dict(os.environ, COMPARE_DUMP_ODB=path, COMPARE_DUMP_JSON=summary)
        result = subprocess.run(["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__)],
                                env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode or not os.path.exists(summary):
            raise RuntimeError(f"openroad could not summarize {path}:\n{result.stdout}{result.stderr}")
        with open(summary) as handle:
            return json.load(handle)


def edge(shapes, die):
    """The die edge that a pin touches: west, south, east or north."""
    x0, y0, x1, y1 = die
    for _, left, bottom, right, top in shapes:
        if abs(left - x0) < 1e-3:
            return "west"
        if abs(right - x1) < 1e-3:
            return "east"
        if abs(bottom - y0) < 1e-3:
            return "south"
        if abs(top - y1) < 1e-3:
            return "north"
    return "inside"


def compare(base, north):
    faults = []
    if base["die"][2] - base["die"][0] != north["die"][2] - north["die"][0]:
        faults.append(f"die widths differ: {base['die']} and {north['die']}")
    base_height = base["die"][3] - base["die"][1]
    north_height = north["die"][3] - north["die"][1]
    cut = 1 - north_height / base_height
    if not 0.075 <= cut <= 0.085:
        faults.append(f"north is {100 * cut:.2f}% lower than base, not 8%")

    if sorted(base["partitions"]) != sorted(north["partitions"]):
        faults.append(f"partitions differ: {sorted(base['partitions'])} and {sorted(north['partitions'])}")
    if len(base["partitions"]) != 4:
        faults.append(f"{len(base['partitions'])} partitions, not 4")
    for name in sorted(set(base["partitions"]) & set(north["partitions"])):
        for key in ("master", "x", "y", "orient", "width", "height", "pins", "obstructions"):
            if base["partitions"][name][key] != north["partitions"][name][key]:
                faults.append(f"partition {name}: {key} differs")

    sides = {}
    for label, layout in (("base", base), ("north", north)):
        for name, shapes in layout["pins"].items():
            sides.setdefault(label, {}).setdefault(edge(shapes, layout["die"]), {})[name] = shapes
    for side in ("west", "south", "east"):
        base_pins = sides.get("base", {}).get(side, {})
        north_pins = sides.get("north", {}).get(side, {})
        if sorted(base_pins) != sorted(north_pins):
            moved = sorted(set(base_pins) ^ set(north_pins))
            faults.append(f"{side} edge: pins {moved[:8]} are on it in one revision only")
        for name in sorted(set(base_pins) & set(north_pins)):
            if base_pins[name] != north_pins[name]:
                faults.append(f"{side} pin {name}: {base_pins[name]} in base, {north_pins[name]} in north")

    def north_order(label):
        pins = sides.get(label, {}).get("north", {})
        return [(name, min(shape[1] for shape in shapes)) for name, shapes in sorted(
            pins.items(), key=lambda item: min(shape[1] for shape in item[1]))]

    if north_order("base") != north_order("north"):
        faults.append("north pins differ in order or x position")
    inside = [name for label in ("base", "north") for name in sides.get(label, {}).get("inside", {})]
    if inside:
        faults.append(f"pins off the die edge: {inside[:8]}")
    return faults, sides


def main():
    if os.environ.get("COMPARE_DUMP_ODB"):
        dump_database(os.environ["COMPARE_DUMP_ODB"], os.environ["COMPARE_DUMP_JSON"])
        return 0
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("north", nargs="?")
    parser.add_argument("--dump", metavar="JSON", help="write the summary of BASE and stop")
    arguments = parser.parse_args()
    try:
        base = load(arguments.base)
        if arguments.dump:
            with open(arguments.dump, "w") as handle:
                json.dump(base, handle, indent=1, sort_keys=True)
            return 0
        if not arguments.north:
            parser.error("two layouts are needed")
        north = load(arguments.north)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"compare_revisions: FAIL, {error}")
        return 2

    faults, sides = compare(base, north)
    print("edge    base  north")
    for side in ("west", "south", "east", "north"):
        print(f"{side:6} {len(sides.get('base', {}).get(side, {})):5} {len(sides.get('north', {}).get(side, {})):6}")
    print(f"partitions {sorted(base['partitions'])}")
    print(f"die base {base['die']}, north {north['die']}")
    for fault in faults:
        print(f"difference: {fault}")
    print("compare_revisions: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
