#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys

GROUP = re.compile(r'^\s*(pin|bus|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', re.M)
SETUP_TYPES = ("setup_", "recovery_")
HOLD_TYPES = ("hold_", "removal_")
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
VALUES = re.compile(r'(values\s*\(\s*)([^;]*?)(\s*\)\s*;)')


def groups(text):
    """Spans of every pin, bus and timing group, as (kind, name, start, end)."""
    found = []
    for match in GROUP.finditer(text):
        depth = 0
        for at in range(match.end() - 1, len(text)):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), match.group(2), match.start(), at + 1))
                    break
        else:
            sys.exit(f"merge_views: unclosed group {match.group(0).strip()}")
    return found


def attribute(block, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", block, re.M)
    return match.group(1).strip() if match else ""


def arcs(text):
    """{(pin, related pin, timing type): group text} for the check arcs of a view."""
    found = {}
    spans = groups(text)
    pins = [span for span in spans if span[0] == "pin"]
    for kind, _, start, end in spans:
        if kind != "timing":
            continue
        owner = [pin for pin in pins if pin[2] < start and end <= pin[3]]
        if not owner:
            sys.exit("merge_views: timing group outside a pin")
        block = text[start:end]
        key = (owner[-1][1], attribute(block, "related_pin"), attribute(block, "timing_type"))
        if key in found:
            sys.exit(f"merge_views: two arcs {key}")
        found[key] = block
    return found


def measured(path):
    """{port: {column: ps}} as timing_model.tcl writes them, infinite where untimed."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"merge_views: {path} is empty")
    table = {}
    for row in rows:
        try:
            table[row["port"]] = {column: float(value) for column, value in row.items() if column != "port"}
        except (TypeError, ValueError):
            sys.exit(f"merge_views: unreadable line in {path}: {row}")
    return table


def shifts(setup, hold):
    """What each arc moves by. The columns are the ports' slack and arrival, and the clock
    port's own arrival (source), each timed as the view was written (plain), with the derates
    (derated) and with the derates and the SDC's driver on the clock port (driven). A check arc
    moves by its slack lost, a delay arc scales by the ratio of arrivals. Every value is clamped so
    that it never makes the view more optimistic, and untimed ports are left as written."""
    def ratio(value, reference):
        return value / reference if reference > 0 and math.isfinite(value) and math.isfinite(reference) else 1.0

    def lost(plain, *taken):
        values = [plain - value for value in taken if math.isfinite(plain) and math.isfinite(value)]
        return max([0.0] + values)

    found = {}
    for port, row in setup.items():
        late = row["late_plain"]
        early = row["early_plain"] if port == "clk" else late
        found[port] = {
            "setup": lost(row["setup_plain"], row["setup_derated"]),
            "late": max(1.0, ratio(row["late_derated"], late),
                        ratio(row["late_driven"] - row["source_late_driven"], late)),
            "early": min(1.0, ratio(row["early_derated"], early))}
    for port, row in hold.items():
        if port not in found:
            sys.exit(f"merge_views: {port} measured in the hold pass only")
        # The clock port's arrival is part of the capture clock, so it counts into the hold time.
        found[port]["hold"] = lost(row["hold_plain"] + row["source_late_plain"], row["hold_derated"] + row["source_late_derated"],
                                   row["hold_driven"] + row["source_late_driven"])
    missing = set(found) - set(hold)
    if missing:
        sys.exit(f"merge_views: {', '.join(sorted(missing))} measured in the setup pass only")
    return found


def scaled(block, tables, change):
    """The block with change() applied to every number of the named tables."""
    def table(match):
        body = match.group(0)
        return VALUES.sub(lambda values: values.group(1) + re.sub(
            r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", lambda number: f"{change(float(number.group(0))):.5f}",
            values.group(2)) + values.group(3), body)
    return re.sub(rf"\b({'|'.join(tables)})\s*\([^)]*\)\s*\{{[^}}]*\}}", table, block)


def derated(text, derates, side):
    """The view with the measured derates in its arcs, late delays for side 'late' and early
    delays for side 'early'."""
    spans = groups(text)
    pins = [span for span in spans if span[0] == "pin"]
    moved = 0
    for kind, _, start, end in sorted(spans, key=lambda span: span[2], reverse=True):
        if kind != "timing":
            continue
        owner = [pin for pin in pins if pin[2] < start and end <= pin[3]][-1][1]
        block = text[start:end]
        kind = attribute(block, "timing_type") or "combinational"
        if owner not in derates:
            sys.exit(f"merge_views: no derate measured at {owner}")
        port = derates[owner]
        if kind.startswith(SETUP_TYPES):
            block = scaled(block, ("rise_constraint", "fall_constraint"), lambda value: value + port["setup"])
        elif kind.startswith(HOLD_TYPES):
            block = scaled(block, ("rise_constraint", "fall_constraint"), lambda value: value + port["hold"])
        elif kind in DELAY_TYPES:
            block = scaled(block, ("cell_rise", "cell_fall"), lambda value: value * port[side])
        elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
            factor = port["late" if kind.startswith("max") else "early"]
            block = scaled(block, ("cell_rise", "cell_fall"), lambda value: value * factor)
        else:
            sys.exit(f"merge_views: no derate for the arc type {kind} at {owner}")
        text = text[:start] + block + text[end:]
        moved += 1
    return text, moved


def supply_pins(text):
    """The view with VDD and VSS as supply pins under the library's voltage map rather than as
    plain inputs."""
    found = []
    for kind, name, start, end in sorted(groups(text), key=lambda span: span[2], reverse=True):
        if kind != "pin" or name not in SUPPLIES:
            continue
        body = text[start:end]
        if "timing" in body or attribute(body, "direction") != "input":
            sys.exit(f"merge_views: supply pin {name} has a timing group or no input direction")
        head = re.match(r"\s*", body).group(0)
        indent = head.split("\n")[-1]
        text = (text[:start] + f"{head}pg_pin({name}) {{\n{indent}  voltage_name : {name};\n"
                f"{indent}  pg_type : {SUPPLIES[name]};\n{indent}}}" + text[end:])
        found.append(name)
    if not found:
        return text, found
    if set(found) != set(SUPPLIES):
        sys.exit(f"merge_views: supply pins {', '.join(sorted(found))} only")
    voltage = attribute(text, "nom_voltage")
    line = re.search(r"^(\s*)nom_voltage\s*:.*\n", text, re.M)
    if not voltage or not line:
        sys.exit("merge_views: no nom_voltage for the voltage map")
    text = (text[:line.end()] + f"{line.group(1)}voltage_map(VDD, {voltage});\n"
            f"{line.group(1)}voltage_map(VSS, 0.0);\n" + text[line.end():])
    return text, sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", required=True, help="view whose delay arcs, capacitances and clock tree arcs are kept")
    parser.add_argument("--setup", required=True, help="view whose setup and recovery arcs are taken")
    parser.add_argument("--hold", required=True, help="view whose hold and removal arcs are taken")
    parser.add_argument("--max-transition", type=float, required=True, help="limit for the data inputs, in the view's time unit")
    parser.add_argument("--asynchronous", default="", help="inputs whose check arcs are left out, comma separated")
    parser.add_argument("--setup-derates", help="the setup pass's slack and arrival at each port with and without derates")
    parser.add_argument("--hold-derates", help="the hold pass's, likewise")
    parser.add_argument("--out", required=True, help="the view, with late delays where derates are given")
    parser.add_argument("--out-early", help="the view with early delays, for hold analysis")
    options = parser.parse_args()
    if bool(options.setup_derates) != bool(options.hold_derates) or bool(options.setup_derates) != bool(options.out_early):
        sys.exit("merge_views: --setup-derates, --hold-derates and --out-early go together")
    asynchronous = set(filter(None, options.asynchronous.split(",")))

    texts = {}
    for role in ("delay", "setup", "hold"):
        with open(getattr(options, role)) as handle:
            texts[role] = handle.read()
    setup = {key: block for key, block in arcs(texts["setup"]).items() if key[2].startswith(SETUP_TYPES)}
    hold = {key: block for key, block in arcs(texts["hold"]).items() if key[2].startswith(HOLD_TYPES)}
    base = arcs(texts["delay"])
    for role, taken, types in (("setup", setup, SETUP_TYPES), ("hold", hold, HOLD_TYPES)):
        wanted = {key for key in base if key[2].startswith(types)}
        if wanted != set(taken):
            sys.exit(f"merge_views: the {role} view's check arcs differ from the delay view's: "
                     f"{sorted(wanted ^ set(taken))[:4]}")

    # CHECK ARCS
    # Replaced from the end, so that the earlier spans stay valid.
    text = texts["delay"]
    spans = groups(text)
    pins = [span for span in spans if span[0] == "pin"]
    replaced = 0
    dropped = 0
    for kind, _, start, end in sorted(spans, key=lambda span: span[2], reverse=True):
        if kind != "timing":
            continue
        owner = [pin for pin in pins if pin[2] < start and end <= pin[3]][-1]
        block = text[start:end]
        key = (owner[1], attribute(block, "related_pin"), attribute(block, "timing_type"))
        source = setup if key in setup else hold if key in hold else None
        if key[0] in asynchronous and source is not None:
            text = text[:start] + text[end:]
            dropped += 1
        elif source is not None:
            text = text[:start] + source[key] + text[end:]
            replaced += 1

    # INPUT SLEW LIMIT
    # The setup arcs hold only at input slews up to the one they were written at, so the view
    # carries that slew as the data inputs' limit for the top to check.
    inserts = []
    for kind, _, start, end in groups(text):
        if kind not in ("pin", "bus"):
            continue
        body = text[start:end]
        nested = GROUP.search(body, body.index("{") + 1)
        head = body[:nested.start()] if nested else body
        if attribute(head, "direction") != "input" or attribute(head, "clock") == "true":
            continue
        if attribute(head, "max_transition"):
            sys.exit("merge_views: the view already has a max_transition")
        line = re.search(r"^(\s*)direction\s*:\s*input\s*;\n", head, re.M)
        inserts.append((start + line.end(), f"{line.group(1)}max_transition : {options.max_transition:.1f};\n"))
    for at, line in sorted(inserts, reverse=True):
        text = text[:at] + line + text[at:]
    limited = len(inserts)

    if not replaced or not limited:
        sys.exit(f"merge_views: {replaced} check arcs and {limited} input limits written")
    if asynchronous and not dropped:
        sys.exit(f"merge_views: no check arc found on {', '.join(sorted(asynchronous))}")

    # SUPPLY PINS
    # The writer lists the database's supply terminals as plain inputs, which an integrator's
    # timer then sees unconnected on every instance.
    text, supplies = supply_pins(text)

    # DERATES
    # One library holds one delay per arc, so the late clock-to-output goes into the view and
    # the early one into a second view for hold analysis. Both carry the derated checks.
    views = {options.out: text}
    moved = 0
    if options.setup_derates:
        derates = shifts(measured(options.setup_derates), measured(options.hold_derates))
        views[options.out], moved = derated(text, derates, "late")
        early, _ = derated(text, derates, "early")
        library = re.search(r"^library\s*\(\s*\"?([^\")]*)\"?\s*\)", early, re.M)
        views[options.out_early] = early[:library.start(1)] + library.group(1) + "_min" + early[library.end(1):]
    for path, view in views.items():
        with open(path, "w") as handle:
            handle.write(view)
    print(f"merge_views: {replaced} check arcs replaced, {dropped} left out, {limited} input groups limited to "
          f"{options.max_transition:.1f}, supply pins {' '.join(supplies) or 'none'}, {moved} arcs derated, "
          f"{' '.join(views)}")


if __name__ == "__main__":
    main()
