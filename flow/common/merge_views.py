#!/usr/bin/env python3

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(pin|bus|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', re.M)
SETUP_TYPES = ("setup_", "recovery_")
HOLD_TYPES = ("hold_", "removal_")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", required=True, help="view whose delay arcs, capacitances and clock tree arcs are kept")
    parser.add_argument("--setup", required=True, help="view whose setup and recovery arcs are taken")
    parser.add_argument("--hold", required=True, help="view whose hold and removal arcs are taken")
    parser.add_argument("--max-transition", type=float, required=True, help="limit for the data inputs, in the view's time unit")
    parser.add_argument("--asynchronous", default="", help="inputs whose check arcs are left out, comma separated")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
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
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"merge_views: {replaced} check arcs replaced, {dropped} left out, {limited} input groups limited to "
          f"{options.max_transition:.1f}, {options.out}")


if __name__ == "__main__":
    main()
