import os
import re
import sys

import odb

lef_path = os.environ["CHECK_LEF"]
odb_path = os.environ["CHECK_ODB"]
errors = []

# ABSTRACT
with open(lef_path) as handle:
    text = handle.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
units = re.search(r"DATABASE MICRONS (\d+) ;", text)
if not macro or not units:
    print(f"LEF FAIL: {lef_path} has no macro or no units")
    sys.exit(1)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
if not size:
    print(f"LEF FAIL: {lef_path} gives no size")
    sys.exit(1)
lef_units = int(units.group(1))

lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", macro.group(2), re.M | re.S):
    shapes = set()
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            left, bottom, right, top = (round(float(value) * lef_units) for value in words[1:5])
            shapes.add((layer, left, bottom, right, top))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            shapes.add((layer, words[0]))
    lef_pins[name] = (re.search(r"USE (\S+) ;", body).group(1), shapes)

# DATABASE
database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None:
    print(f"LEF FAIL: cannot read {odb_path}")
    sys.exit(1)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
if unit != lef_units:
    errors.append(f"database has {unit} units a micron, the LEF {lef_units}")
die = block.getDieArea()
die_size = ((die.xMax() - die.xMin()) / unit, (die.yMax() - die.yMin()) / unit)
lef_size = (float(size.group(1)), float(size.group(2)))
if any(abs(a - b) > 0.5 / unit for a, b in zip(die_size, lef_size)):
    errors.append(f"SIZE {lef_size[0]} BY {lef_size[1]} against the die {die_size[0]} x {die_size[1]} um")

db_pins = {}
for bterm in block.getBTerms():
    shapes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.add((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                        box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    db_pins[bterm.getName()] = (bterm.getSigType(), shapes)

# PINS
# Supply pins are drawn in the abstract from the supply mesh, which the database holds as
# special nets and not always as pins, so only their presence and use are compared.
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") and net.getName() not in db_pins:
        db_pins[net.getName()] = (net.getSigType(), {"special wiring"})
for name in sorted(set(lef_pins) ^ set(db_pins)):
    errors.append(f"pin {name} is only in the {'LEF' if name in lef_pins else 'database'}")
compared = 0
for name in sorted(set(lef_pins) & set(db_pins)):
    use, lef_shapes = lef_pins[name]
    kind, db_shapes = db_pins[name]
    if kind in ("POWER", "GROUND") or use in ("POWER", "GROUND"):
        if use != kind or not lef_shapes:
            errors.append(f"supply pin {name} is {use} in the LEF and {kind} in the database")
        continue
    compared += 1
    if lef_shapes != db_shapes:
        errors.append(f"pin {name}: LEF {sorted(lef_shapes)}, database {sorted(db_shapes)}")

for error in errors[:20]:
    print(f"LEF FAIL: {error}")
if errors:
    print(f"LEF FAIL: {len(errors)} differences between {lef_path} and {odb_path}")
    sys.exit(1)
print(f"LEF PASS: {os.path.basename(lef_path)} {lef_size[0]} x {lef_size[1]} um, "
      f"{compared} signal pins equal in name, layer and rectangle, {len(lef_pins) - compared} supply pins")
