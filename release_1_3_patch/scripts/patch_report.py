import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
import def_wiring  # noqa: E402

FROZEN = {"M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--patch", required=True, help="folder with patch.json, pruned.json, spliced.json")
    parser.add_argument("--flat", required=True, help="flat timing logs of the patched top, MODE_CORNER.log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.load(open(os.path.join(args.patch, "patch.json")))
    pruned = json.load(open(os.path.join(args.patch, "pruned.json")))
    spliced = json.load(open(os.path.join(args.patch, "spliced.json")))
    lines = [f"Metal-only patch of latency_monitor, revision {args.revision}", ""]
    errors = []

    # SPARES USED
    lines.append("Spare cells used")
    lines.append(f"{'cone':<9} {'instance':<18} {'kind':<24} {'place (um)':<18} nets")
    for cell in record["cells"]:
        place = f"({cell['place_um'][0]:.2f}, {cell['place_um'][1]:.2f})"
        nets = ", ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"{cell['cone']:<9} {cell['instance']:<18} {cell['kind']:<24} {place:<18} {nets}")
    lines.append(f"STATUS clock leaf: {record['clock_leaf']}")
    lines.append("")

    # NETS
    lines.append("Nets rewired")
    lines.append(f"{'net':<26} {'routed':<8} {'added um':>9} {'removed um':>11}  layers before -> after")
    added_total = 0.0
    removed_total = 0.0
    changed_layers = set()
    for name in sorted(spliced):
        entry = spliced[name]
        # A net routed whole loses all its old wiring, not only the pruned part.
        removed = pruned.get(name, {}).get("length_dropped_dbu", 0) / 1000.0
        if entry["routed_whole"]:
            removed += sum(def_wiring.Element(text).length() for text in pruned.get(name, {}).get("kept", [])) / 1000.0
        added = entry["length_added_dbu"] / 1000.0
        removed_total += removed
        added_total += added
        before = set(entry["layers_before"])
        after = set(entry["layers_after"])
        dropped = set(pruned.get(name, {}).get("layers_dropped", []))
        kind = "whole" if entry["routed_whole"] else ("branch" if entry["anchor"] else "pruned")
        lines.append(f"{name:<26} {kind:<8} {added:9.2f} {removed:11.2f}  "
                     f"{' '.join(sorted(before)) or '-'} -> {' '.join(sorted(after))}")
        changed_layers |= set(entry.get("layers_added", [])) | dropped
        if entry["routed_whole"]:
            changed_layers |= before | after
        if (before ^ after) & FROZEN or (dropped & FROZEN):
            errors.append(f"{name} changes a frozen layer: {sorted((before ^ after | dropped) & FROZEN)}")
    lines.append(f"{len(spliced)} nets, {added_total:.2f} um of wire drawn, {removed_total:.2f} um removed")
    lines.append(f"Layers with changed shapes: {' '.join(sorted(changed_layers, key=lambda l: (l[0], int(l[1:]))))}")
    lines.append("")

    # UNLOADED
    lines.append("Cells left without a load by the patch: " + (", ".join(record["orphans"]) or "none"))
    lines.append("")

    # SLACK
    # Every mode and corner that the flat timing ran must give a line for every cell.
    lines.append("Worst paths through each patch cell (flat timing)")
    cells = {cell["instance"] for cell in record["cells"]}
    logs = sorted(glob.glob(os.path.join(args.flat, "*_*.log")))
    found = 0
    for log in logs:
        scope = os.path.basename(log)[:-4]
        if not re.fullmatch(r"(func|shift)_(SS|TT|FF)", scope):
            continue
        seen = set()
        for text in open(log):
            match = re.match(r"FLAT PATCH \S+/(\S+)\s+(.*)$", text.rstrip())
            if match:
                seen.add(match.group(1))
                lines.append(f"{scope:<11} {match.group(1):<18} {match.group(2)}")
        if seen != cells:
            errors.append(f"{scope}: patch cells without a line: {sorted(cells - seen)}")
        found += 1
    if found == 0:
        errors.append(f"no flat timing log in {args.flat}")
    lines.append("")

    # SPARES LEFT
    lines.append("Spare cells left, by kind (groups with the count)")
    for kind, groups in sorted(record["spares_left"].items()):
        total = sum(groups.values())
        lines.append(f"{kind:<24} {total:4d}  " + " ".join(f"{g}:{n}" for g, n in
                                                           sorted(groups.items(), key=lambda i: int(i[0]))))
    lines.append("")
    for error in errors:
        lines.append(f"PATCH REPORT ERROR: {error}")
    lines.append(f"patch report {args.revision}: {len(errors)} errors")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(errors) + 1):]))
    return 1 if errors else 0


sys.exit(main())
