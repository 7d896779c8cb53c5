#!/usr/bin/env python3
"""Every Liberty view of a level must have exactly the ports of its hand-off netlist.

  check_liberty.py [--supply VDD,VSS] NETLIST TOP LIB...

The views of a block whose database has supply terminals list them as plain inputs, while the
netlist leaves supply ports out. Pins named with --supply are allowed in the view only as inputs
without any timing group or capacitance, and are reported.
"""
import re
import sys


def fail(message):
    print(f"LIBERTY FAIL: {message}")
    sys.exit(1)


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                module.group(1)):
        span = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            for bit in bits(name.strip().lstrip("\\"), span):
                ports[bit] = direction
    if not ports:
        fail(f"module {top} of {path} declares no port")
    return ports


def liberty_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*\{{', text)
    if not cell:
        fail(f"{path} has no cell {top}")
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text[cell.end():]):
        start = cell.end() + match.end()
        depth, end = 1, start
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)", body, re.M)
        ports[match.group(1)] = (direction.group(1) if direction else "none", "timing" in body,
                                 float(capacitance.group(1)) if capacitance else 0.0)
    if not ports:
        fail(f"cell {top} of {path} has no pin")
    return ports


def main():
    arguments = sys.argv[1:]
    supplies = []
    if arguments[:1] == ["--supply"]:
        supplies, arguments = arguments[1].split(","), arguments[2:]
    if len(arguments) < 3:
        fail("usage: check_liberty.py [--supply NAMES] NETLIST TOP LIB...")
    netlist, top, libraries = arguments[0], arguments[1], arguments[2:]
    expected = netlist_ports(netlist, top)
    failed = False
    for library in libraries:
        found = liberty_ports(library, top)
        bare = []
        for supply in supplies:
            if supply in found and supply not in expected:
                direction, timed, capacitance = found.pop(supply)
                if direction != "input" or timed or capacitance != 0:
                    print(f"LIBERTY FAIL: {library}: supply pin {supply} has a timing group, a capacitance or no input direction")
                    failed = True
                bare.append(supply)
        found = {port: value[0] for port, value in found.items()}
        differences = [f"{port} only in the netlist" for port in sorted(set(expected) - set(found))]
        differences += [f"{port} only in the view" for port in sorted(set(found) - set(expected))]
        differences += [f"{port} is {expected[port]} in the netlist and {found[port]} in the view"
                        for port in sorted(set(expected) & set(found)) if expected[port] != found[port]]
        for difference in differences[:10]:
            print(f"LIBERTY FAIL: {library}: {difference}")
        if differences:
            print(f"LIBERTY FAIL: {library}: {len(differences)} differences")
            failed = True
        else:
            print(f"LIBERTY PASS: {library.split('/')[-1]} {len(found)} pins equal to the netlist in name and direction"
                  + (f", untimed supply pins {' '.join(bare)} left out" if bare else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
