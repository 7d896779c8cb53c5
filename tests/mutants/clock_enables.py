import json
import sys

ONE = "1".rjust(32, "0")


def single(bits):
    if len(bits) != 1:
        raise SystemExit(f"expected a single bit, got {bits}")
    return bits[0]


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)

    converted = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        drivers = {}
        for cell in cells.values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        drivers[bit] = cell
        next_bit = 1 + max([bit for cell in cells.values() for bits in cell["connections"].values()
                            for bit in bits if isinstance(bit, int)] + [1])

        # GATES
        # The gate is a latch open while the clock is low, ANDed with the clock. Its enable is the
        # latch input taken in the low phase.
        gated = {}
        for cell in cells.values():
            if cell["type"] != "$and" or int(cell["parameters"]["Y_WIDTH"], 2) != 1:
                continue
            pins = (single(cell["connections"]["A"]), single(cell["connections"]["B"]))
            for clock, latch_out in (pins, pins[::-1]):
                latch = drivers.get(latch_out)
                if latch is None or latch["type"] != "$dlatch":
                    continue
                if single(latch["connections"]["EN"]) != clock or int(latch["parameters"]["EN_POLARITY"], 2) != 0:
                    continue
                enable = single(latch["connections"]["D"])
                select = drivers.get(enable)
                if select is not None and select["type"] == "$mux" and single(select["connections"]["S"]) == clock:
                    enable = single(select["connections"]["A"])
                gated[single(cell["connections"]["Y"])] = (clock, enable)

        # FLOPS
        for cell_name, cell in list(cells.items()):
            if "CLK" not in cell["connections"]:
                continue
            clock_bit = single(cell["connections"]["CLK"])
            if clock_bit not in gated:
                continue
            clock, enable = gated[clock_bit]
            if int(cell["parameters"].get("CLK_POLARITY", ONE), 2) != 1:
                raise SystemExit(f"{name}: {cell_name} takes the falling edge of a gated clock")
            kind = cell["type"]
            if kind in ("$dff", "$sdff"):
                cell["type"] = "$dffe" if kind == "$dff" else "$sdffce"
                cell["parameters"]["EN_POLARITY"] = ONE
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = [enable]
            elif kind in ("$dffe", "$sdffce"):
                own = single(cell["connections"]["EN"])
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    raise SystemExit(f"{name}: {cell_name} has an active-low enable")
                both = next_bit
                next_bit += 1
                cells[f"$clock_enable${cell_name}"] = {
                    "hide_name": 1,
                    "type": "$and",
                    "parameters": {"A_SIGNED": "0" * 32, "A_WIDTH": ONE, "B_SIGNED": "0" * 32,
                                   "B_WIDTH": ONE, "Y_WIDTH": ONE},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [own], "B": [enable], "Y": [both]},
                }
                cell["connections"]["EN"] = [both]
            else:
                raise SystemExit(f"{name}: {cell_name} of type {kind} on a gated clock")
            cell["connections"]["CLK"] = [clock]
            converted += 1

        for cell_name, cell in cells.items():
            if "CLK" in cell["connections"] and single(cell["connections"]["CLK"]) in gated:
                raise SystemExit(f"{name}: {cell_name} still on a gated clock")

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"clock_enables: {converted} flops moved onto enables")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
