import json
import os

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ROUTE_DEF"])
block = design.getBlock()
record = json.load(open(os.environ["ROUTE_PATCH"]))
top_layer = os.environ.get("ROUTE_TOP_LAYER", "M5")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# NETS TO ROUTE
# A net with wiring left and new pins keeps that wiring held. Its new pins and its old pin
# nearest them go to a branch net of their own, which the router joins, so that the new wiring
# only adds to the old. A net with no wiring left is routed whole, and so are the tie nets of
# every group that gives a cell, because their wiring runs over the spare pins that the patch
# now uses. An anchor pin that the router could not reach in an earlier attempt is avoided.
avoid_file = os.environ.get("ROUTE_AVOID", "")
avoid = json.load(open(avoid_file)) if os.path.exists(avoid_file) else {"anchors": []}
used_groups = {cell["instance"].split("_")[1] for cell in record["cells"]}
ties = sorted(net.getName() for net in block.getNets()
              if net.getName().startswith("spare_") and net.getName().split("_")[1] in used_groups)
branches = {}
whole = set(ties)
for tie in ties:
    net = block.findNet(tie)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setDoNotTouch(False)
for change in record["changed_nets"]:
    net = block.findNet(change["net"])
    if change["added"] and net.getWire() is not None:
        added = set(change["added"])
        new_iterms = [it for it in net.getITerms() if iterm_name(it) in added]
        old_iterms = [it for it in net.getITerms() if iterm_name(it) not in added]
        points = [centre(it.getInst().getBBox()) for it in new_iterms]
        middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        old_iterms = [it for it in old_iterms if iterm_name(it) not in avoid["anchors"]]
        anchor = min(old_iterms, key=lambda it: (abs(centre(it.getInst().getBBox())[0] - middle[0])
                                                 + abs(centre(it.getInst().getBBox())[1] - middle[1]),
                                                 iterm_name(it)))
        branch = odb.dbNet_create(block, f"branch_{change['net']}")
        branch.setSigType(net.getSigType())
        for iterm in new_iterms + [anchor]:
            iterm.disconnect()
            iterm.connect(branch)
        branches[change["net"]] = {"branch": branch.getName(), "anchor": iterm_name(anchor)}
    elif change["added"] or change["net"].startswith("spare_"):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.setDoNotTouch(False)
        whole.add(change["net"])

# MARKERS
# The router does not hold its wiring to the corner spacing of special wires. A held wire of a
# net named at a violation of an earlier attempt is therefore also given to it as a blockage of
# the same shape. A net with a branch here is blocked only where the other net of the violation
# is routed here too, since otherwise its own branch made the violation; at a violation of one
# net alone, its branch and its held wiring made it, and the held wiring is blocked.
dbu = block.getDefUnits()
markers = []
for layer, x1, y1, x2, y2, *nets in avoid.get("blockages", []):
    markers.append((layer, round(x1 * dbu) - 100, round(y1 * dbu) - 100, round(x2 * dbu) + 100, round(y2 * dbu) + 100,
                    set(nets)))
blocked = 0


def blockable(net_name, nets):
    if net_name not in nets:
        return False
    if net_name not in branches:
        return True
    others = nets - {net_name}
    return not others or any(other in whole or other in branches for other in others)


def near_marker(net_name, layer, box):
    global blocked
    for name, x1, y1, x2, y2, nets in markers:
        if name == layer.getName() and box.xMin() <= x2 and box.xMax() >= x1 and box.yMin() <= y2 and box.yMax() >= y1 \
                and blockable(net_name, nets):
            odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            blocked += 1
            return


# HELD NETS
# Every other net is made special, with its shapes as special wires, so that the router
# neither moves nor reroutes it.
routed = whole | {entry["branch"] for entry in branches.values()}
held = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                    odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        near_marker(net.getName(), layer, item.getBox())
                else:
                    box = item.getBox()
                    odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                    near_marker(net.getName(), item.getTechLayer(), box)
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"status_route: {held} nets held, {len(whole)} routed whole, {len(branches)} branches, "
      f"{blocked} held shapes blocked at {len(markers)} markers")

# ROUTE
# The iteration limit stops a route that cannot converge; its violations then fail the stage.
design.evalTclString(f"set_thread_count {os.environ.get('ROUTE_THREADS', '4')}")
design.evalTclString(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {os.environ['ROUTE_REPORTS']}/route_drc.rpt "
                     f"-droute_end_iter {os.environ.get('ROUTE_ITERATIONS', '8')} -verbose 1")
odb.write_def(block, os.environ["ROUTE_OUT"])
json.dump({"branches": branches, "whole": sorted(whole)}, open(os.environ["ROUTE_OUT"] + ".json", "w"),
          indent=1, sort_keys=True)
