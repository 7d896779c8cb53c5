#!/usr/bin/env python3
"""Every Liberty view of a level must have exactly the ports of its hand-off netlist.

  check_liberty.py [--supply VDD,VSS] NETLIST TOP LIB...

The netlist leaves supply ports out. Names given with --supply may appear in a view only as
pg_pin groups whose voltage_name the library's voltage_map defines, never as plain pins, which a
timer would see as unconnected inputs on every instance.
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


def supply_pins(path):
    """{name: (pg_type, voltage_name)} of the pg_pin groups, and the voltage map's names."""
    with open(path) as handle:
        text = handle.read()
    voltages = set(re.findall(r'\bvoltage_map\s*\(\s*"?(\w+)"?\s*,', text))
    pins = {}
    for name, body in re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        kind = re.search(r"\bpg_type\s*:\s*\"?(\w+)", body)
        voltage = re.search(r"\bvoltage_name\s*:\s*\"?(\w+)", body)
        pins[name] = (kind.group(1) if kind else "", voltage.group(1) if voltage else "")
    return pins, voltages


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
        before = failed
        for supply in supplies:
            if supply in found and supply not in expected:
                print(f"LIBERTY FAIL: {library}: supply {supply} is a plain {found.pop(supply)[0]} pin, not a pg_pin")
                failed = True
        grounded, voltages = supply_pins(library)
        for supply, (kind, voltage) in sorted(grounded.items()):
            if supply not in supplies or kind not in ("primary_power", "primary_ground") or voltage not in voltages:
                print(f"LIBERTY FAIL: {library}: pg_pin {supply} of type '{kind}' on voltage '{voltage}' is not a "
                      f"supply of --supply with a voltage_map entry")
                failed = True
        found = {port: value[0] for port, value in found.items()}
        differences = [f"{port} only in the netlist" for port in sorted(set(expected) - set(found))]
        differences += [f"{port} only in the view" for port in sorted(set(found) - set(expected))]
        differences += [f"{port} is {expected[port]} in the netlist and {found[port]} in the view"
                        for port in sorted(set(expected) & set(found)) if expected[port] != found[port]]
        differences += [f"{port} is a pg_pin in the view and a port of the netlist" for port in sorted(set(expected) & set(grounded))]
        for difference in differences[:10]:
            print(f"LIBERTY FAIL: {library}: {difference}")
        if differences:
            print(f"LIBERTY FAIL: {library}: {len(differences)} differences")
            failed = True
        elif failed == before:
            print(f"LIBERTY PASS: {library.split('/')[-1]} {len(found)} pins equal to the netlist in name and direction"
                  + (f", supply pins {' '.join(sorted(grounded))}" if grounded else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
