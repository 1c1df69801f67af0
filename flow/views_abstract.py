# ============================================================================
# views_abstract.py
# Abstract LEF of the final layout
# ============================================================================
#
# Run as: openroad -python -exit flow/views_abstract.py FINAL_ODB OUT.lef

import sys

import odb

SUPPLY_LAYERS = ("M8", "M9")

if len(sys.argv) != 3:
    print("usage: views_abstract.py FINAL_ODB OUT.lef")
    sys.exit(2)
odb_path, lef_path = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() - die.xMin()
height = die.yMax() - die.yMin()


def microns(value):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def rect(box):
    x0, y0, x1, y1 = box
    return f"RECT {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;"


def shifted(shape):
    return (shape.xMin() - die.xMin(), shape.yMin() - die.yMin(),
            shape.xMax() - die.xMin(), shape.yMax() - die.yMin())


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Pins are written by edge, south from west to east and west from south to
# north, so that the file lists them in the order they stand.
signals = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [(box.getTechLayer().getName(), shifted(box))
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        print(f"views_abstract: {bterm.getName()} has no pin shape")
        sys.exit(1)
    x0, y0, x1, y1 = shapes[0][1]
    if y0 == 0:
        key = (0, x0 + x1)
    elif x0 == 0:
        key = (1, y0 + y1)
    else:
        key = (2, bterm.getName())
    signals.append((key, bterm, shapes))
signals.sort(key=lambda entry: entry[0])

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The grid names only its M9 straps as pins, so the M8 straps are taken
# from the special wires as well.
supplies = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    shapes = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() != "STRIPE":
                continue
            layer = box.getTechLayer().getName()
            if layer in SUPPLY_LAYERS:
                shapes.add((layer, shifted(box)))
    if not shapes:
        print(f"views_abstract: {net.getName()} has no strap on {' or '.join(SUPPLY_LAYERS)}")
        sys.exit(1)
    supplies.append((net, sorted(shapes)))
supplies.sort(key=lambda entry: entry[0].getName())

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer below the supply straps is blocked over the whole
# outline. On a pin layer the blockage stops short of the pins by the
# layer's spacing, so that the pins stay open from outside the block.
lowest_supply = min(tech.findLayer(name).getRoutingLevel() for name in SUPPLY_LAYERS)
blocked = [layer for layer in tech.getLayers()
           if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < lowest_supply]

obstructions = {}
for layer in blocked:
    name = layer.getName()
    spacing = layer.getSpacing()
    south = sorted(box for _, bterm, shapes in signals for shape_layer, box in shapes
                   if shape_layer == name and box[1] == 0)
    west = sorted((box for _, bterm, shapes in signals for shape_layer, box in shapes
                   if shape_layer == name and box[0] == 0 and box[1] != 0), key=lambda box: box[1])
    south_depth = max((box[3] for box in south), default=-spacing) + spacing
    west_depth = max((box[2] for box in west), default=-spacing) + spacing
    rects = [(west_depth, south_depth, width, height)]
    cursor = 0
    for x0, _, x1, _ in south:
        if x0 - spacing > cursor:
            rects.append((cursor, 0, x0 - spacing, south_depth))
        cursor = x1 + spacing
    rects.append((cursor, 0, width, south_depth))
    cursor = south_depth
    for _, y0, _, y1 in west:
        if y0 - spacing > cursor:
            rects.append((0, cursor, west_depth, y0 - spacing))
        cursor = y1 + spacing
    rects.append((0, cursor, west_depth, height))
    obstructions[name] = [box for box in rects if box[2] > box[0] and box[3] > box[1]]

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

name = block.getName()
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {name}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {name} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(width)} BY {microns(height)} ;",
]

for _, bterm, shapes in signals:
    use = bterm.getSigType() if bterm.getSigType() in ("CLOCK", "ANALOG") else "SIGNAL"
    lines += [f"  PIN {bterm.getName()}",
              f"    DIRECTION {bterm.getIoType()} ;",
              f"    USE {use} ;",
              "    PORT"]
    for layer, box in shapes:
        lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
    lines += ["    END", f"  END {bterm.getName()}"]

for net, shapes in supplies:
    lines += [f"  PIN {net.getName()}",
              "    DIRECTION INOUT ;",
              f"    USE {net.getSigType()} ;",
              "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(box)}" for shape_layer, box in shapes if shape_layer == layer]
    lines += ["    END", f"  END {net.getName()}"]

lines.append("  OBS")
for layer in blocked:
    lines.append(f"    LAYER {layer.getName()} ;")
    lines += [f"      {rect(box)}" for box in obstructions[layer.getName()]]
lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

with open(lef_path, "w") as lef:
    lef.write("\n".join(lines))

# Read back into the database's own technology
library = odb.read_lef(database, lef_path)
master = library.findMaster(name) if library else None
if master is None or len(master.getMTerms()) != len(signals) + len(supplies):
    print(f"views_abstract: {lef_path} does not read back as {name}")
    sys.exit(1)
print(f"views_abstract: {len(signals)} signal pins, "
      + ", ".join(f"{net.getName()} {len(shapes)} straps" for net, shapes in supplies)
      + f", obstructions on {blocked[0].getName()} to {blocked[-1].getName()}")
