import json
import os
import sys

import odb

# CONES
# Each cell: label, spare kind, inputs by pin, output net. A source is the net now on a pin of
# the routed design (pin), the output of another patch cell (cell), a clock leaf (leaf), or the
# new net of a driver pin whose net a patch cell takes over (driven). A cell's output replaces
# the net on the pins listed under moves; a move of the loads of a driver pin takes every load
# on its net but scan inputs, and a move of a driver takes its net over.
FLOW_NAK = ("pin", "u_flow_state.s1_nak$_DFF_P_", "D")
FLOW_RELEASE = ("pin", "u_flow_state.s1_release$_DFF_P_", "D")
SYNDROME0_N = ("pin", "u_event_input.bus_syndrome[0]$_DFF_P_", "QN")
ADMITTED_N = ("pin", "_24940_", "B")
RESET = ("pin", "_24940_", "A")


def reply_n(bit):
    return ("pin", f"u_collector.merged_data[{bit}]$_DFF_P_", "QN")


# A reply of 0x15 takes STATUS behind the collector's output flops. The gate takes over the
# flop's output net, with its wiring to the functional loads; the flop's output pin and its scan
# load move to a new net that feeds the gate. In base, merged_data[0] drives nine loads in the
# collector's densest rows, and moving them to a new net needed new wiring to each of them there.
DATA0 = "u_collector.merged_data[0]$_DFF_P_"
DATA0_FLOP = ("driven", DATA0, "QN")


# The status cone moves no pin; its cells go near the STATUS flop, which is the free spare
# flop nearest the admission flop that it follows.
STATUS_NEAR = "u_flow_state.s1_valid$_SDFF_PN0_"

CONES = [
    {
        "name": "syndrome",
        "cells": [
            ("nak_old_n", "inv", {"A": FLOW_NAK}, []),
            ("nak", "nor2", {"A": ("cell", "nak_old_n"), "B": SYNDROME0_N},
             [("u_flow_state.s1_nak$_DFF_P_", "D")]),
            ("release_old_n", "inv", {"A": FLOW_RELEASE}, []),
            ("release", "aoi21", {"A1": FLOW_NAK, "A2": SYNDROME0_N, "B": ("cell", "release_old_n")},
             [("u_flow_state.s1_release$_DFF_P_", "D")]),
        ],
    },
    {
        "name": "status",
        "cells": [
            ("status", "dff", {"CLK": ("leaf",), "D": ("cell", "status_next")}, []),
            ("reserved_n", "nand2", {"A": FLOW_NAK, "B": SYNDROME0_N}, []),
            ("status_set", "nor2", {"A": ("cell", "reserved_n"), "B": ADMITTED_N}, []),
            ("status_set_n", "inv", {"A": ("cell", "status_set")}, []),
            ("status_next", "aoi21", {"A1": ("cell", "status"), "A2": ("cell", "status_set_n"), "B": RESET}, []),
            # The reply merge lies 60 to 100 um away, too far for the x1 flop's own drive.
            ("status_buffer", "buf", {"A": ("cell", "status")}, []),
        ],
    },
    {
        "name": "read",
        "cells": [
            ("read_b0b2", "nor2", {"A": reply_n(48), "B": reply_n(50)}, []),
            ("read_n13", "nand2", {"A": reply_n(49), "B": reply_n(51)}, []),
            ("read_n56", "nand2", {"A": reply_n(53), "B": reply_n(54)}, []),
            ("read_m1", "nor2", {"A": ("cell", "read_n13"), "B": ("cell", "read_n56")}, []),
            ("read_b7", "inv", {"A": reply_n(55)}, []),
            ("read_m2", "nor2", {"A": reply_n(52), "B": ("cell", "read_b7")}, []),
            ("read_reply", "inv", {"A": reply_n(63)}, []),
            ("read_x1", "nand2", {"A": ("cell", "read_b0b2"), "B": ("cell", "read_m1")}, []),
            ("read_x2", "nand2", {"A": ("cell", "read_m2"), "B": ("cell", "read_reply")}, []),
            ("read_hit", "nor2", {"A": ("cell", "read_x1"), "B": ("cell", "read_x2")}, []),
            ("read_status", "inv", {"A": ("cell", "status_buffer")}, []),
            ("read_data0", "inv", {"A": DATA0_FLOP}, []),
            ("read_data0_n", "aoi21", {"A1": ("cell", "read_hit"), "A2": ("cell", "read_status"),
                                       "B": ("cell", "read_data0")},
             [("driver", DATA0, "QN")]),
        ],
    },
]

OUTPUT_PIN = {"dff": "QN"}


def fail(message):
    print(f"status_patch: {message}")
    sys.exit(1)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin_shapes(iterm):
    return [[layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]
            for layer, rect in iterm.getGeometries()]


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# CLOCK LEAF
# A leaf qualifies when it drives registers only and its driver chain reaches the clock port
# through buffers and inverters only, so that it runs in every cycle where an acknowledgment
# can arrive.
def ungated(net, clock_port):
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        for bterm in net.getBTerms():
            if bterm.getName() == clock_port:
                return True
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return False
        master = driver.getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV")):
            return False
        inputs = [it for it in driver.getInst().getITerms() if it.isInputSignal() and it.getNet()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def main():
    source = os.environ["PATCH_SOURCE"]
    out_dir = os.environ["PATCH_OUT"]
    clock_port = os.environ.get("PATCH_CLOCK", "clk")

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    # The database keeps the netlist's escaped brackets in instance names.
    def inst(name):
        found = block.findInst(name)
        if found is None:
            found = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if found is None:
            fail(f"no instance {name}")
        return found

    def pin(inst_name, pin_name):
        found = inst(inst_name).findITerm(pin_name)
        if found is None:
            fail(f"no pin {inst_name}/{pin_name}")
        return found

    # FREE SPARES
    free = {}
    for candidate in block.getInsts():
        name = candidate.getName()
        if not name.startswith("spare_") or "_tie" in name:
            continue
        parts = name.split("_")
        kind = parts[2]
        inputs = [it for it in candidate.getITerms() if it.isInputSignal()]
        tied = all(it.getNet() is not None and it.getNet().getName().startswith(f"spare_{parts[1]}_")
                   for it in inputs)
        outputs = [it for it in candidate.getITerms() if it.isOutputSignal() and it.getNet() is not None]
        if tied and not outputs:
            free.setdefault(kind, []).append(candidate)
    for kind in free:
        free[kind].sort(key=lambda spare: spare.getName())

    # LOADS THAT MOVE
    # A move of the loads of a driver pin takes every load on its net but scan inputs. A move of
    # a driver leaves the net, its wiring and its functional loads to the patch cell; the driver
    # pin and its scan loads move to a new net.
    takeovers = {}
    for cone in CONES:
        cells = []
        for label, kind, inputs, moves in cone["cells"]:
            explicit = []
            for move in moves:
                if move[0] == "driver":
                    net = pin(move[1], move[2]).getNet()
                    scan = sorted((it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()
                                  if it.isInputSignal() and it.getMTerm().getName() == "SI")
                    takeovers[label] = {"driver": (move[1], move[2]), "scan": scan, "net": net}
                    continue
                if move[0] != "loads":
                    explicit.append(move)
                    continue
                net = pin(move[1], move[2]).getNet()
                loads = sorted((it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()
                               if it.isInputSignal() and it.getMTerm().getName() != "SI")
                if not loads:
                    fail(f"{move[1]}/{move[2]} has no functional load")
                explicit.extend(loads)
            cells.append((label, kind, inputs, explicit))
        cone["cells"] = cells

    # SOURCE NETS
    # Every pin source is read before the first edit.
    nets_before = {}
    for cone in CONES:
        for _, _, inputs, moves in cone["cells"]:
            for source_ref in inputs.values():
                if source_ref[0] == "pin":
                    net = pin(source_ref[1], source_ref[2]).getNet()
                    if net is None:
                        fail(f"{source_ref[1]}/{source_ref[2]} is on no net")
                    nets_before[source_ref[1:]] = net
            for move in moves:
                pin(*move)

    # SPARE CHOICE
    # A cone goes to the nearest group that holds a free spare of every kind it needs, measured
    # from the pins that it rewires. A cone too large for any group fills the groups in order of
    # distance. The status cone rewires no pin; it goes to the group nearest the admission flop
    # that it follows, and its flop is STATUS.
    chosen = {}
    anchors = {}

    def group_of(spare):
        return spare.getName().split("_")[1]

    for cone in CONES:
        if cone["name"] == "status":
            anchor = centre(inst(STATUS_NEAR).getBBox())
        else:
            points = [centre(inst(move[0]).getBBox()) for cell in cone["cells"] for move in cell[3]]
            for cell in cone["cells"]:
                if cell[0] in takeovers:
                    entry = takeovers[cell[0]]
                    points += [centre(inst(ref[0]).getBBox()) for ref in [entry["driver"]] + entry["scan"]]
            anchor = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        anchors[cone["name"]] = anchor
        needed = {}
        for _, kind, _, _ in cone["cells"]:
            needed[kind] = needed.get(kind, 0) + 1
        groups = {}
        for kind, spares in free.items():
            for spare in spares:
                groups.setdefault(group_of(spare), {}).setdefault(kind, []).append(spare)

        def group_distance(group):
            cells = [spare for spares in groups[group].values() for spare in spares]
            return (min(distance(centre(spare.getBBox()), anchor) for spare in cells), int(group))

        whole = [group for group in groups
                 if all(len(groups[group].get(kind, [])) >= count for kind, count in needed.items())]
        order = sorted(whole, key=group_distance)[:1] or sorted(groups, key=group_distance)
        for label, kind, _, _ in cone["cells"]:
            group = next((g for g in order if groups[g].get(kind)), None)
            if group is None:
                fail(f"no free spare of kind {kind} for {label}")
            spare = groups[group][kind].pop(0)
            free[kind].remove(spare)
            chosen[label] = spare

    # CLOCK LEAF OF THE STATUS FLOP
    status_point = centre(chosen["status"].getBBox())
    leaves = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or not net.getName().startswith("clknet_leaf"):
            continue
        sinks = [it for it in net.getITerms() if it.isInputSignal()]
        if not sinks or any(not it.getInst().getMaster().isSequential() for it in sinks):
            continue
        if not ungated(net, clock_port):
            continue
        nearest = min(distance(centre(it.getInst().getBBox()), status_point) for it in sinks)
        leaves.append((nearest, net.getName(), net))
    if not leaves:
        fail("no ungated clock leaf")
    leaves.sort(key=lambda leaf: leaf[:2])
    leaf = leaves[0][2]

    # RECORD OF PINS BEFORE THE EDITS
    def pins_of(net):
        return {iterm_name(it) for it in net.getITerms()}

    touched = {}

    def touch(net):
        if net.getName() not in touched:
            touched[net.getName()] = {"before": pins_of(net), "net": net}

    # NEW NETS
    outputs = {}
    driven = {}
    for cone in CONES:
        for label, kind, _, _ in cone["cells"]:
            net_name = f"patch_{label}" if label not in takeovers else f"patch_{label}_from"
            if block.findNet(net_name) is not None:
                fail(f"net {net_name} exists before the patch")
            created = odb.dbNet_create(block, net_name)
            touch(created)
            if label in takeovers:
                entry = takeovers[label]
                outputs[label] = entry["net"]
                driven[entry["driver"]] = created
                touch(entry["net"])
                entry["net"].setDoNotTouch(False)
                for inst_name, pin_name in [entry["driver"]] + entry["scan"]:
                    iterm = pin(inst_name, pin_name)
                    iterm.disconnect()
                    iterm.connect(created)
            else:
                outputs[label] = created

    # EDITS
    used = []
    for cone in CONES:
        for label, kind, inputs, moves in cone["cells"]:
            spare = chosen[label]
            spare.setDoNotTouch(False)
            out_pin = OUTPUT_PIN.get(kind, "Y")
            connections = {}
            for pin_name, source_ref in inputs.items():
                iterm = spare.findITerm(pin_name)
                if iterm is None:
                    fail(f"{spare.getName()} has no pin {pin_name}")
                old = iterm.getNet()
                if old is not None:
                    touch(old)
                    old.setDoNotTouch(False)
                    iterm.disconnect()
                if source_ref[0] == "pin":
                    net = nets_before[source_ref[1:]]
                elif source_ref[0] == "cell":
                    net = outputs[source_ref[1]]
                elif source_ref[0] == "driven":
                    net = driven[source_ref[1:]]
                else:
                    net = leaf
                touch(net)
                iterm.connect(net)
                connections[pin_name] = net.getName()
            out_iterm = spare.findITerm(out_pin)
            out_iterm.connect(outputs[label])
            connections[out_pin] = outputs[label].getName()
            for inst_name, pin_name in moves:
                iterm = pin(inst_name, pin_name)
                touch(iterm.getNet())
                iterm.disconnect()
                iterm.connect(outputs[label])
            spare.setDoNotTouch(True)
            box = spare.getBBox()
            used.append({
                "cone": cone["name"], "label": label, "instance": spare.getName(),
                "kind": spare.getMaster().getName(),
                "place_um": [box.xMin() / 1000.0, box.yMin() / 1000.0],
                "pins": connections,
                "anchor_distance_um": distance(centre(box), anchors[cone["name"]]) / 1000.0,
            })

    # TIE NETS KEEP THEIR HOLD
    for name, entry in touched.items():
        if name.startswith("spare_"):
            entry["net"].setDoNotTouch(True)

    # CHANGED NETS
    changed = []
    for name, entry in sorted(touched.items()):
        net = entry["net"]
        after = pins_of(net)
        removed = sorted(entry["before"] - after)
        added = sorted(after - entry["before"])
        if not removed and not added:
            continue
        remaining = [it for it in net.getITerms() if iterm_name(it) not in added]
        removed_shapes = []
        for inst_pin in removed:
            inst_name, pin_name = inst_pin.rsplit("/", 1)
            removed_shapes.extend(pin_shapes(pin(inst_name, pin_name)))
        changed.append({
            "net": name,
            "new": name.startswith("patch_"),
            "removed": removed,
            "added": added,
            "removed_shapes": removed_shapes,
            "kept_shapes": [shape for it in remaining for shape in pin_shapes(it)],
        })

    # UNLOADED CELLS
    # A driver whose every load moved away would be orphaned by the patch.
    orphans = []
    for entry in changed:
        net = block.findNet(entry["net"])
        loads = [it for it in net.getITerms() if it.isInputSignal()]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if drivers and not loads and not entry["net"].startswith("spare_"):
            orphans.extend(iterm_name(it) for it in drivers)

    free_left = {}
    for kind, spares in free.items():
        for spare in spares:
            group = spare.getName().split("_")[1]
            free_left.setdefault(spare.getMaster().getName(), {}).setdefault(group, 0)
            free_left[spare.getMaster().getName()][group] += 1

    record = {
        "source": source,
        "clock_leaf": leaf.getName(),
        "cells": used,
        "changed_nets": changed,
        "orphans": orphans,
        "spares_left": free_left,
    }
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "patch.json"), "w") as out:
        json.dump(record, out, indent=1, sort_keys=True)
    odb.write_def(block, os.path.join(out_dir, "connected.def"))
    odb.write_db(db, os.path.join(out_dir, "connected.odb"))
    print(f"status_patch: {len(used)} spare cells, {len(changed)} changed nets, clock leaf {leaf.getName()}, "
          f"{len(orphans)} orphans")


main()
