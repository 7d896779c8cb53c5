import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import def_wiring  # noqa: E402


def replace_entries(text, entries):
    """Text with the named net entries replaced, from the last to the first."""
    sections = def_wiring.net_sections(text)
    for name in sorted(entries, key=lambda n: sections[n][0], reverse=True):
        first, last = sections[name]
        text = text[:first] + entries[name] + text[last:]
    return text


def layer_set(elements):
    layers = set()
    for element in elements:
        layers |= element.layers()
    return sorted(layers, key=lambda name: (name[0], int(name[1:])))


# PRUNE
# The wiring that led only to pins which left a net is removed; the rest stays as it was.
def prune(args):
    record = json.load(open(args.patch))
    text = open(args.source).read()
    sections = def_wiring.net_sections(text)
    entries = {}
    report = {}
    failed = False
    for change in record["changed_nets"]:
        name = change["net"]
        first, last = sections[name]
        header, elements = def_wiring.parse_entry(text[first:last])
        kept, dropped = elements, []
        if change["removed"]:
            kept, dropped = def_wiring.prune(elements, change["removed_shapes"], change["kept_shapes"])
        entries[name] = def_wiring.format_entry(header, kept)
        # The wiring that stays must still join every pin that stays, since the router only
        # adds branches to it. Tie nets of the used groups are routed again whole.
        if change["removed"] and kept and not name.startswith("spare_"):
            joined, bare = def_wiring.pieces(kept, change["kept_shapes"])
            if joined != 1 or bare:
                print(f"status_wiring: {name} falls apart when pruned: {joined} pieces with pins, "
                      f"{bare} without")
                failed = True
        report[name] = {
            "elements_before": len(elements),
            "elements_dropped": len(dropped),
            "layers_before": layer_set(elements),
            "layers_dropped": layer_set(dropped),
            "length_dropped_dbu": sum(element.length() for element in dropped),
            "dropped": [element.text for element in dropped],
            "kept": [element.text for element in kept],
        }
    with open(args.out, "w") as out:
        out.write(replace_entries(text, entries))
    json.dump(report, open(args.report, "w"), indent=1, sort_keys=True)
    print(f"status_wiring: pruned {sum(r['elements_dropped'] for r in report.values())} elements "
          f"from {sum(1 for r in report.values() if r['elements_dropped'])} nets")
    return 1 if failed else 0


# SPLICE
# A net routed whole comes from the routed scratch DEF as it is. A net with a branch keeps its
# entry and its wiring, and gains the branch's wiring.
def splice(args):
    record = json.load(open(args.patch))
    pruned = json.load(open(args.pruned))
    routes = json.load(open(args.routed + ".json"))
    text = open(args.source).read()
    sections = def_wiring.net_sections(text)
    routed = open(args.routed).read()
    routed_sections = def_wiring.net_sections(routed)
    entries = {}
    report = {}
    changes = {change["net"]: change for change in record["changed_nets"]}
    for name in sorted(set(changes) | set(routes["whole"])):
        change = changes.get(name, {"added": []})
        first, last = sections[name]
        header, old = def_wiring.parse_entry(text[first:last])
        if name not in pruned:
            pruned[name] = {"kept": [e.text for e in old], "dropped": [], "layers_before": layer_set(old)}
        if name in routes["branches"]:
            branch = routes["branches"][name]["branch"]
            _, added = def_wiring.parse_entry(routed[slice(*routed_sections[branch])])
            elements = old + added
            entries[name] = def_wiring.format_entry(header, elements)
        elif name in routes["whole"]:
            _, elements = def_wiring.parse_entry(routed[slice(*routed_sections[name])])
            added = elements
            entries[name] = def_wiring.format_entry(header, elements)
        else:
            elements, added = old, []
        before = pruned[name]["kept"] + pruned[name]["dropped"]
        report[name] = {
            "anchor": routes["branches"].get(name, {}).get("anchor"),
            "routed_whole": name in routes["whole"],
            "elements_added": len(added),
            "length_added_dbu": sum(element.length() for element in added),
            "layers_before": pruned[name]["layers_before"],
            "layers_after": layer_set(elements),
            "elements_before": len(before),
            "elements_after": len(elements),
        }
        if change["added"] and not added:
            print(f"status_wiring: {name} gained pins but no wiring")
            return 1
    with open(args.out, "w") as out:
        out.write(replace_entries(text, entries))
    json.dump(report, open(args.report, "w"), indent=1, sort_keys=True)
    print(f"status_wiring: spliced {len(entries)} nets, "
          f"{sum(r['length_added_dbu'] for r in report.values()) / 1000.0:.1f} um of wire added")
    return 0


# AVOID
# After a route with violations, each branch net in a violation gives up its anchor pin for the
# next attempt. A violation without a branch net has no such remedy.
def avoid(args):
    routes = json.load(open(args.routed + ".json"))
    state = json.load(open(args.avoid)) if os.path.exists(args.avoid) else {"anchors": []}
    by_branch = {entry["branch"]: entry["anchor"] for entry in routes["branches"].values()}
    remedied = True
    count = 0
    for line in open(args.drc):
        if "srcs:" not in line:
            continue
        count += 1
        nets = [item[4:] for item in line.split() if item.startswith("net:")]
        anchors = [by_branch[net] for net in nets if net in by_branch]
        if not anchors:
            remedied = False
        state["anchors"] = sorted(set(state["anchors"]) | set(anchors))
        print(f"status_wiring: violation between {' and '.join(nets)}")
    json.dump(state, open(args.avoid, "w"), indent=1)
    if count == 0:
        return 0
    return 2 if remedied else 1


# BOXES
# The changed nets' wiring, 5 um larger, merged where boxes overlap, in database units.
def boxes(args):
    text = open(args.source).read()
    sections = def_wiring.net_sections(text)
    found = []
    for name in json.load(open(args.spliced)):
        _, elements = def_wiring.parse_entry(text[slice(*sections[name])])
        points = [point for element in elements for point in element.points]
        if not points:
            continue
        found.append([min(p[0] for p in points) - 5000, min(p[1] for p in points) - 5000,
                      max(p[0] for p in points) + 5000, max(p[1] for p in points) + 5000])
    merged = True
    while merged:
        merged = False
        out = []
        for box in found:
            for other in out:
                if box[0] <= other[2] and box[2] >= other[0] and box[1] <= other[3] and box[3] >= other[1]:
                    other[:] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]
                    merged = True
                    break
            else:
                out.append(box)
        found = out
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(" ".join(str(value) for value in box) for box in found) + "\n")
    print(f"status_wiring: {len(found)} boxes to check")
    return 0


# DRC
# Violations in the patched database that the start database does not have, inside the boxes of
# the changed nets, are the patch's. Each marker is kept for the next attempt, where the held
# shapes at it become blockages as well, so that the new wiring keeps clear of them, and a net
# with a branch at a marker gives up its anchor pin, as at a violation that the router reports:
# the branch meets the anchor at a second access point beside the old wiring's.
def read_markers(paths):
    markers = []
    for path in paths:
        kind = None
        nets = None
        for line in open(path):
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                nets = tuple(sorted(line.split()[1:]))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                layer = line.split()[-1]
                markers.append((kind, nets, layer, tuple(round(value, 3) for value in numbers[:4])))
    return markers


def drc(args):
    start = set(read_markers(glob.glob(args.start + "_*.rpt")))
    patched = read_markers(glob.glob(args.patched + "_*.rpt"))
    # An end-of-line marker on one net alone (a new net at a pin) is left to sign-off's routing
    # check, which does not count it; every other new marker leads to another attempt, one net's
    # too: a branch drawn near its own net's held wiring breaks the corner spacing like any other.
    def end_of_line(kind):
        return "EndOfLine" in kind or "Eol" in kind

    new = sorted(marker for marker in set(patched) - start
                 if len(set(marker[1])) > 1 or not end_of_line(marker[0]))
    state = json.load(open(args.avoid)) if os.path.exists(args.avoid) else {"anchors": []}
    blockages = state.setdefault("blockages", [])
    branches = json.load(open(args.routed + ".json"))["branches"]
    for kind, nets, layer, box in new:
        print(f"status_wiring: new {kind} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) between {' and '.join(nets)}")
        names = [net[4:] for net in nets if net.startswith("net:")]
        blockages.append([layer] + list(box) + names)
        anchors = [branches[name]["anchor"] for name in names if name in branches]
        state["anchors"] = sorted(set(state["anchors"]) | set(anchors))
    json.dump(state, open(args.avoid, "w"), indent=1)
    print(f"status_wiring: {len(new)} new violations, {len(patched) - len(new)} also in the start database")
    return 2 if new else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prune")
    step.add_argument("--patch", required=True)
    step.add_argument("--source", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step = sub.add_parser("splice")
    step.add_argument("--patch", required=True)
    step.add_argument("--pruned", required=True)
    step.add_argument("--source", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step = sub.add_parser("avoid")
    step.add_argument("--routed", required=True)
    step.add_argument("--drc", required=True)
    step.add_argument("--avoid", required=True)
    step = sub.add_parser("boxes")
    step.add_argument("--source", required=True)
    step.add_argument("--spliced", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("drc")
    step.add_argument("--start", required=True, help="report prefix of the start database")
    step.add_argument("--patched", required=True, help="report prefix of the patched database")
    step.add_argument("--routed", required=True)
    step.add_argument("--avoid", required=True)
    args = parser.parse_args()
    if args.step == "drc":
        return drc(args)
    if args.step == "boxes":
        return boxes(args)
    if args.step == "prune":
        return prune(args)
    if args.step == "avoid":
        return avoid(args)
    return splice(args)


sys.exit(main())
