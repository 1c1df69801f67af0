# ============================================================================
# check_floorplan.py
# Floorplan, pin order and scan checks on a placed database
# ============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py PLACED_ODB PIN_FILE CONFIG_MK FLOORPLAN_DIR
#         [UNSTITCHED_FLOPS]

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_file

TARGET_UTILIZATION = 0.52
UTILIZATION_RANGE  = (0.48, 0.60)   # placement adds repair buffers, not yet the tree
ASPECT_RATIO       = 1.6
ASPECT_TOLERANCE   = 0.01
SLOT_TOLERANCE     = 0.25           # place_macro snaps pins to tracks, um
ORIENTATIONS       = {"R0", "MY"}
ROUTING_LAYERS     = ("M2", "M7")
SYNCHRONIZER_FLOP  = re.compile(r"^DFFASRHQN")
SCAN_FLOP          = re.compile(r"^SDF[HL]x")
SEQUENTIAL         = re.compile(r"^(DFF|SDF|DHL|DLL)")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {detail}")
    if not ok:
        failures.append(item)


if len(sys.argv) not in (5, 6):
    print("usage: check_floorplan.py PLACED_ODB PIN_FILE CONFIG_MK FLOORPLAN_DIR [UNSTITCHED_FLOPS]")
    sys.exit(2)
odb_path, pin_path, config_path, floorplan_dir = sys.argv[1:5]
unstitched_path = sys.argv[5] if len(sys.argv) == 6 else None
inputs = [odb_path, pin_path, config_path, os.path.join(floorplan_dir, "floorplan.tcl")]
if unstitched_path:
    inputs.append(unstitched_path)
for path in inputs:
    if not os.path.isfile(path):
        print(f"FAIL  inputs                       {path} is missing")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

settings = {}
with open(config_path) as config:
    for line in config:
        found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)

# Flops that stay out of every chain, as name patterns with their reason
unstitched = []
if unstitched_path:
    with open(unstitched_path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                print(f"FAIL  inputs                       {unstitched_path}:{number}: pattern without a reason")
                sys.exit(1)
            unstitched.append((re.compile(fields[0].replace("*", ".*") + "$"), fields[1].strip()))

try:
    pin_order = pin_file.read_pins(pin_path)
except (OSError, pin_file.PinFileError) as error:
    report(False, "pin file", str(error))
    print(f"FAILED: {len(failures)} failed checks")
    sys.exit(1)

# The floorplan data is Tcl, and only its slot lines are read here.
slots = {}
groups = []
with open(os.path.join(floorplan_dir, "floorplan.tcl")) as data:
    for line in data:
        found = re.match(r"^\s*\{(\w+) (\d+) ([\d.]+) ([\d.]+) (\w+)\}\s*$", line)
        if found:
            group, index, x, y, orientation = found.groups()
            slots[(group, int(index))] = (float(x), float(y), orientation)
        found = re.match(r"^\s*(\w+) \{(\w+) \{(.*)\}\}\s*$", line)
        if found:
            groups.append(found.groups())

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def box(shape):
    return (microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax()))


die = box(block.getDieArea())
core = box(block.getCoreArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

ratio = core_width / core_height
report(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO and core_width > core_height,
       "outline", f"core {core_width:.3f} x {core_height:.3f} um, ratio {ratio:.3f}, long edge south")

macros = []
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macros.append(inst)
        macro_area += area
    elif not master.isFiller():
        cell_area += area
utilization = (cell_area + macro_area) / (core_width * core_height)
low, high = UTILIZATION_RANGE
report(low <= utilization <= high, "utilization",
       f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
       f"start {100 * TARGET_UTILIZATION:.0f}%, allowed {100 * low:.0f} to {100 * high:.0f}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
report(halo_x > 0 and halo_y > 0, "macro halo setting", f"{halo_x} x {halo_y} um")

macro_boxes = []
placed_slots = set()
macro_problems = []
for inst in macros:
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName()
    bounds = box(inst.getBBox())
    macro_boxes.append((name, bounds))
    orientation = inst.getOrient()
    if orientation not in ORIENTATIONS:
        macro_problems.append(f"{name} is {orientation}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        macro_problems.append(f"{name} is {inst.getPlacementStatus()}")
    slot = None
    for group, group_master, pattern in groups:
        found = re.match(pattern, name)
        if found and master == group_master:
            slot = (group, int(found.group(1)))
    if slot is None or slot not in slots:
        macro_problems.append(f"{name} has no slot")
        continue
    placed_slots.add(slot)
    x, y, expected_orientation = slots[slot]
    off = max(abs(bounds[0] - x), abs(bounds[1] - y))
    if off > SLOT_TOLERANCE or orientation != expected_orientation:
        macro_problems.append(f"{name} at ({bounds[0]:.3f}, {bounds[1]:.3f}) {orientation}, "
                              f"slot ({x:.3f}, {y:.3f}) {expected_orientation}")
    if bounds[0] < core[0] - 1e-6 or bounds[1] < core[1] - 1e-6 or \
            bounds[2] > core[2] + 1e-6 or bounds[3] > core[3] + 1e-6:
        macro_problems.append(f"{name} leaves the core")
empty_slots = sorted(set(slots) - placed_slots)
report(not macro_problems and not empty_slots and groups, "macros",
       f"{len(macros)} macros in {len(slots)} slots, orientations R0 or MY, "
       f"{len(macro_problems)} problems {macro_problems[:3]}, empty slots {empty_slots[:3]}")


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


macro_overlaps = [(a, b) for i, (a, first) in enumerate(macro_boxes)
                  for b, second in macro_boxes[i + 1:] if overlaps(first, second)]
report(not macro_overlaps, "macro overlap", f"{len(macro_overlaps)} overlapping pairs")

keep_outs = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for name, b in macro_boxes]
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    bounds = box(inst.getBBox())
    for name, keep_out in keep_outs:
        if overlaps(bounds, keep_out):
            intruders.append(f"{inst.getName()} near {name}")
            break
report(not intruders, "macro keep-out", f"{len(intruders)} cells inside a halo {intruders[:3]}")

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report(not unplaced, "placement", f"{len(unplaced)} unplaced instances {unplaced[:3]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

edges = {"south": [], "west": []}
wrong_side = []
listed = set()
for edge, layer, group, port in pin_order:
    listed.add(port)
    bterm = block.findBTerm(port)
    if bterm is None:
        wrong_side.append(f"{port} is no port")
        continue
    pins = list(bterm.getBPins())
    if len(pins) != 1 or not pins[0].getBoxes():
        wrong_side.append(f"{port} has {len(pins)} pins")
        continue
    shape = pins[0].getBoxes()[0]
    bounds = box(shape)
    shape_layer = shape.getTechLayer().getName()
    on_edge = {"south": abs(bounds[1] - die[1]) < 1e-6, "west": abs(bounds[0] - die[0]) < 1e-6}
    if not on_edge[edge] or shape_layer != layer:
        wrong_side.append(f"{port} on {shape_layer} at ({bounds[0]:.3f}, {bounds[1]:.3f})")
        continue
    along = (bounds[0] + bounds[2]) / 2 if edge == "south" else (bounds[1] + bounds[3]) / 2
    edges[edge].append((along, port))

ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
missing = sorted(ports - listed)
report(not wrong_side and not missing, "pin sides and layers",
       f"{len(listed)} listed, {len(wrong_side)} misplaced {wrong_side[:3]}, {len(missing)} unlisted {missing[:3]}")

for ok, item, detail in pin_file.edge_order(pin_order, edges, "placed"):
    report(ok, item, detail)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

def reaches_port(net, port, depth=0):
    """True when the net is the port's, or is fed from it through buffers only."""
    # Slew repair can string the scan enable through dozens of buffers, so
    # the depth bound only stops a loop.
    if net is None or depth > 500:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            if not driver.getMaster().getName().startswith(("BUF", "HB")):
                return False
            inputs = [term for term in driver.getITerms() if term.isInputSignal()]
            return len(inputs) == 1 and reaches_port(inputs[0].getNet(), port, depth + 1)
    return False


plain = []
synchronizers = []
unhooked = []
named = {reason: 0 for pattern, reason in unstitched}
scan_count = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not SEQUENTIAL.match(master):
        continue
    reasons = [reason for pattern, reason in unstitched if pattern.match(inst.getName())]
    if reasons:
        named[reasons[0]] += 1
    elif SYNCHRONIZER_FLOP.match(master):
        synchronizers.append(inst.getName())
    elif SCAN_FLOP.match(master):
        scan_count += 1
        if not reaches_port(inst.findITerm("SE").getNet(), "scan_en") or inst.findITerm("SI").getNet() is None:
            unhooked.append(inst.getName())
    else:
        plain.append(f"{inst.getName()} ({master})")
report(not plain, "scan flops", f"{scan_count} scan flops, {len(plain)} plain flops {plain[:3]}")
report(not unhooked, "scan pins", f"{len(unhooked)} scan flops with SE not on scan_en or SI open {unhooked[:3]}")
for reason, count in named.items():
    report(count > 0, "unstitched flops", f"{count} named: {reason}")
report(len(synchronizers) <= 4 and all("reset" in name for name in synchronizers), "reset synchronizers",
       f"{len(synchronizers)} asynchronous flops, all in reset synchronizers: {synchronizers}")

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------

# Taps, fill and macros are not logic cells, so they are not counted.
SLVT_LIMIT = 0.28
logic_cells = 0
slvt_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    logic_cells += 1
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt_cells += 1
share = slvt_cells / logic_cells if logic_cells else 1.0
report(logic_cells > 0 and share <= SLVT_LIMIT, "SLVT share",
       f"{slvt_cells} of {logic_cells} cells, {100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%)")

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
report(layers == ROUTING_LAYERS, "routing layers", f"{layers[0]} to {layers[1]} in {os.path.basename(config_path)}")

print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failed checks")
sys.exit(1 if failures else 0)
