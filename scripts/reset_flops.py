#!/usr/bin/env python3
"""Hold the synthesized top netlist to one reset flop for the top logic and one for each partition."""

import argparse
import re
import sys
from collections import defaultdict

TOP = "latency_monitor"
SCOPE = "u_reset_stage."
PARTITIONS = ["u_stage0", "u_stage1", "u_stage2", "u_stage3"]
OWNERS = {f"rst_n_stage[{k}]": stage for k, stage in enumerate(PARTITIONS)}
REGISTERS = ["rst_n_top"] + list(OWNERS)
FLOP_PREFIXES = ("DFF", "SDF")
FLOP_OUTPUTS = ("Q", "QN")
REPEATER_PREFIXES = ("BUF", "INV", "HB", "CKINV", "CKBUF")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
REGISTER_NAME = re.compile(r"^u_reset_stage\.(rst_n_top|rst_n_stage\[\d+\])(\$.*)?$")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        name = bare(token)
        index += 1
        if index < len(expression) and expression[index] == "[":
            close = expression.index("]", index)
            name += "[" + "".join(expression[index + 1:close]) + "]"
            index = close + 1
        bits.append(name)
    return bits


def read_module(path, top):
    try:
        with open(path) as netlist:
            words = tokens(netlist.read())
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    start = next((i for i in range(len(words) - 1) if words[i] == "module" and bare(words[i + 1]) == top), None)
    if start is None:
        raise NetlistError(f"no module {top} in {path}")
    end = words.index("endmodule", start)
    statements = []
    current = []
    for word in words[words.index(";", start) + 1:end]:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)

    instances = {}
    aliases = []
    for statement in statements:
        if not statement or statement[0] in ("wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            left, right = split_bits(statement[1:equal]), split_bits(statement[equal + 1:])
            if len(left) == len(right):
                aliases.extend(zip(right, left))
            continue
        cell, name = statement[0], bare(statement[1])
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == "." and index + 2 < len(body) and body[index + 2] == "(":
                pin = body[index + 1]
                depth = 0
                close = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[close], 0)
                    if depth == 0:
                        break
                    close += 1
                pins[pin] = split_bits(body[index + 3:close])
                index = close + 1
            else:
                index += 1
        instances[name] = (cell, pins)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized top netlist (1_2_yosys.v)")
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    try:
        instances, aliases = read_module(args.netlist, args.top)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"RESET FAIL netlist: {error}")
        return 1

    failed = []

    def item(name, ok, detail):
        print(f"RESET {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failed.append(name)

    # FLOPS
    if not any(name.startswith(SCOPE) for name in instances):
        item("netlist", False, f"no u_reset_stage cells in {args.top} of {args.netlist}")
        return 1
    flops = {name: cell_pins for name, cell_pins in instances.items()
             if name.startswith(SCOPE) and cell_pins[0].startswith(FLOP_PREFIXES)}
    by_register = defaultdict(list)
    for name in flops:
        found = REGISTER_NAME.match(name)
        by_register[found.group(1) if found else name].append(name)
    unexpected = sorted(set(by_register) - set(REGISTERS))
    item("flops", len(flops) == len(REGISTERS) and not unexpected
         and all(len(by_register[register]) == 1 for register in REGISTERS),
         f"{len(flops)} flop{'s' if len(flops) != 1 else ''} in u_reset_stage, expected one each for "
         f"{', '.join(REGISTERS)}" + (f", unexpected {unexpected}" if unexpected else ""))

    # LOADS
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            for net in bits:
                loads[net].append((name, pin))
    followers = defaultdict(list)
    for source, target in aliases:
        followers[source].append(target)

    def reach(start):
        """Pins reached from a net, through assigns, buffers and inverters."""
        seen = {start}
        pending = [start]
        reached = []
        while pending:
            net = pending.pop()
            following = list(followers[net])
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if cell.startswith(REPEATER_PREFIXES) and pin == "A":
                    following.extend(pins.get("Y", []))
                elif not (name in flops and pin in FLOP_OUTPUTS) and pin != "Y":
                    reached.append((name, pin))
            for next_net in following:
                if next_net not in seen:
                    seen.add(next_net)
                    pending.append(next_net)
        return reached

    outputs = {}
    for register in REGISTERS:
        names = by_register.get(register, [])
        if len(names) != 1:
            outputs[register] = None
            continue
        pins = flops[names[0]][1]
        nets = [net for pin in FLOP_OUTPUTS for net in pins.get(pin, [])]
        outputs[register] = nets[0] if len(nets) == 1 else None

    # ONE FLOP EACH
    for register in REGISTERS:
        names = by_register.get(register, [])
        if not names:
            item(register, False, "no flop")
            continue
        if len(names) > 1:
            item(register, False, f"{len(names)} flops {names}")
            continue
        cell = flops[names[0]][0]
        net = outputs[register]
        if net is None:
            item(register, False, f"{cell} {names[0]} has no single Q or QN net")
            continue
        sharing = [other for other in REGISTERS if other != register and outputs[other] == net]
        reached = reach(net)
        partitions = sorted(f"{name}/rst_n" for name, pin in reached if name in PARTITIONS and pin == "rst_n")
        wrong = []
        if sharing:
            wrong.append(f"shares its output net with {', '.join(sharing)}")
        if register == "rst_n_top":
            if partitions:
                wrong.append(f"reaches {', '.join(partitions)}")
            if not reached:
                wrong.append("drives nothing")
            expected = f"{len(reached)} loads in the top logic, no partition's rst_n"
        else:
            own = f"{OWNERS[register]}/rst_n"
            if own not in partitions:
                wrong.append(f"does not reach {own}")
            others = [pin for pin in partitions if pin != own]
            if others:
                wrong.append(f"also reaches {', '.join(others)}")
            expected = f"reaches {own} and no other partition's"
        item(register, not wrong, f"{cell} {names[0]}, net {net}, "
             + (", ".join(wrong) if wrong else expected))

    if failed:
        print(f"RESET CHECK FAIL: {len(failed)} failed ({', '.join(failed)})")
        return 1
    print("RESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
