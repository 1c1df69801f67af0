# ============================================================================
# check_abstract.py
# Abstract LEF against the frozen pin order and port table
# ============================================================================
#
# Run as: python3 scripts/check_abstract.py ABSTRACT_LEF PIN_FILE INTERFACE_RST

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_file

DESIGN          = "allerion_rdc"
PIN_LAYERS      = {"M4", "M5"}
SUPPLY_LAYERS   = ("M8", "M9")
BLOCKED_LAYERS  = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
EDGE_CLEARANCE  = 0.5      # um from the outline, where the pins stand
GRID_STEPS      = 50

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {detail}")
    if not ok:
        failures.append(item)


def stop(item, detail):
    report(False, item, detail)
    print(f"FAILED: {len(failures)} failed checks")
    sys.exit(1)


if len(sys.argv) != 4:
    print("usage: check_abstract.py ABSTRACT_LEF PIN_FILE INTERFACE_RST")
    sys.exit(2)
lef_path, pin_path, interface_path = sys.argv[1:4]


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        stop("inputs", f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Frozen pin order
# ----------------------------------------------------------------------------

try:
    pin_order = pin_file.read_pins(pin_path)
except OSError as error:
    stop("inputs", f"{pin_path}: {error.strerror}")
except pin_file.PinFileError as error:
    stop("pin file", str(error))

# ----------------------------------------------------------------------------
# Port table of the interface
# ----------------------------------------------------------------------------

# The first table of the section Ports, one row per port or bus.
lines = read_lines(interface_path)
start = next((index for index, line in enumerate(lines) if re.fullmatch(r"\d+\.\s+Ports", line.strip())), None)
if start is None:
    stop("port table", f"{interface_path} has no section Ports")
rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+(\s+=+)+", lines[index].strip())]
if len(rules) < 3:
    stop("port table", f"{interface_path}: the Ports table has no closing rule")
port_table = []
for number in range(rules[1] + 1, rules[2]):
    line = lines[number]
    if not line.strip():
        continue
    found = re.match(r"^``([\w*]+)``\s+(in|out|-)\s+(\d+)\s+(south|west)\s", line)
    if not found:
        stop("port table", f"{interface_path}:{number + 1} cannot be read: {line.strip()}")
    name, direction, bits, edge = found.groups()
    port_table.append((name, direction, int(bits), edge))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Only the statements that an abstract of this block needs are accepted.
macro = None
size = None
pins = {}
pin_sequence = []
obstructions = {}
context = []
layer = None
for number, line in enumerate(read_lines(lef_path), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    where = f"{lef_path}:{number}"
    keyword = words[0]
    block = context[-1] if context else None
    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and block is None:
        continue
    if keyword == "UNITS" and block is None:
        context.append("UNITS")
    elif keyword == "DATABASE" and block == "UNITS":
        continue
    elif keyword == "MACRO" and block is None and len(words) == 2:
        macro = words[1]
        context.append("MACRO")
    elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and block == "MACRO":
        continue
    elif keyword == "SIZE" and block == "MACRO" and len(words) == 5 and words[2] == "BY":
        size = (float(words[1]), float(words[3]))
    elif keyword == "PIN" and block == "MACRO" and len(words) == 2:
        pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        pin_sequence.append(words[1])
        context.append("PIN")
    elif keyword in ("DIRECTION", "USE") and block == "PIN" and len(words) == 3:
        pin[keyword.lower()] = words[1]
    elif keyword == "SHAPE" and block == "PIN":
        continue
    elif keyword == "PORT" and block == "PIN":
        context.append("PORT")
        layer = None
    elif keyword == "OBS" and block == "MACRO":
        context.append("OBS")
        layer = None
    elif keyword == "LAYER" and block in ("PORT", "OBS") and len(words) == 3:
        layer = words[1]
    elif keyword == "RECT" and block in ("PORT", "OBS") and layer and len(words) == 6 and words[5] == ";":
        try:
            box = tuple(float(value) for value in words[1:5])
        except ValueError:
            stop("abstract", f"{where} cannot be read: {line.strip()}")
        if block == "PORT":
            pin["shapes"].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    elif keyword == "END" and block is not None:
        if block in ("MACRO", "PIN") and (len(words) != 2 or words[1] != (macro if block == "MACRO" else pin_sequence[-1])):
            stop("abstract", f"{where} closes {block} with the wrong name: {line.strip()}")
        if block == "UNITS" and words[1:] != ["UNITS"]:
            stop("abstract", f"{where} cannot be read: {line.strip()}")
        context.pop()
    elif keyword == "END" and words[1:] == ["LIBRARY"] and block is None:
        continue
    else:
        stop("abstract", f"{where} cannot be read: {line.strip()}")
if context:
    stop("abstract", f"{lef_path} ends inside {context[-1]}")
if macro != DESIGN or size is None:
    stop("abstract", f"{lef_path} has no macro {DESIGN} with a size")
width, height = size
report(True, "abstract", f"macro {macro}, {width} x {height} um, {len(pins)} pins")

# ----------------------------------------------------------------------------
# Signal pins against the pin file
# ----------------------------------------------------------------------------

along = {"south": [], "west": []}
misplaced = []
for edge, listed_layer, group, port in pin_order:
    if port not in pins:
        misplaced.append(f"{port} missing")
        continue
    shapes = pins[port]["shapes"]
    if len(shapes) != 1:
        misplaced.append(f"{port} has {len(shapes)} shapes")
        continue
    layer, (x0, y0, x1, y1) = shapes[0]
    on_edge = {"south": y0 == 0 and y1 < height, "west": x0 == 0 and x1 < width}
    if not on_edge[edge] or layer != listed_layer:
        misplaced.append(f"{port} on {layer} at ({x0}, {y0}), listed {edge} {listed_layer}")
        continue
    along[edge].append(((x0 + x1) / 2 if edge == "south" else (y0 + y1) / 2, port))

listed = {port for _, _, _, port in pin_order}
signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
unlisted = sorted(set(signal_pins) - listed)
report(not misplaced and not unlisted, "pin sides and layers",
       f"{len(listed)} listed, {len(misplaced)} misplaced {misplaced[:3]}, {len(unlisted)} unlisted {unlisted[:3]}")

layers = sorted({layer for name in signal_pins for layer, _ in pins[name]["shapes"]})
report(set(layers) <= PIN_LAYERS, "pin layers", f"{', '.join(layers)} (allowed {', '.join(sorted(PIN_LAYERS))})")

for ok, item, detail in pin_file.edge_order(pin_order, along, "abstract"):
    report(ok, item, detail)

written = [name for name in pin_sequence if name in listed]
frozen = [port for _, _, _, port in pin_order]
first = next((index for index, (want, got) in enumerate(zip(frozen, written)) if want != got), None)
report(first is None and len(written) == len(frozen), "pin listing order",
       f"{len(written)} pins written" + ("" if first is None else
                                         f", first difference at position {first}: file {frozen[first]}, abstract {written[first]}"))

# ----------------------------------------------------------------------------
# Signal pins against the port table
# ----------------------------------------------------------------------------

directions = {"in": "INPUT", "out": "OUTPUT"}
wrong = []
counted = 0
for name, direction, bits, edge in port_table:
    if "*" in name:
        pattern = re.compile(re.escape(name).replace(r"\*", ".*") + r"(\[\d+\])?")
        members = [pin for pin in signal_pins if pattern.fullmatch(pin)]
    elif bits == 1:
        members = [name] if name in pins else []
    else:
        members = [f"{name}[{bit}]" for bit in range(bits) if f"{name}[{bit}]" in pins]
    counted += len(members)
    if len(members) != bits:
        wrong.append(f"{name} has {len(members)} of {bits} bits")
    for member in members:
        x0, y0, x1, y1 = pins[member]["shapes"][0][1] if pins[member]["shapes"] else (-1, -1, -1, -1)
        side = "south" if y0 == 0 else "west" if x0 == 0 else "elsewhere"
        if side != edge:
            wrong.append(f"{member} {side}, table {edge}")
        if direction in directions and pins[member]["direction"] != directions[direction]:
            wrong.append(f"{member} {pins[member]['direction']}, table {direction}")
report(not wrong and counted == len(signal_pins), "port table",
       f"{len(port_table)} rows, {counted} of {len(signal_pins)} pins, {len(wrong)} differ {wrong[:3]}")

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(supply)
    counts = {layer: 0 for layer in SUPPLY_LAYERS}
    for layer, _ in pin["shapes"] if pin else []:
        counts[layer] = counts.get(layer, 0) + 1
    ok = pin is not None and pin["use"] == use and all(counts[layer] for layer in SUPPLY_LAYERS) \
        and set(counts) == set(SUPPLY_LAYERS)
    detail = "missing" if pin is None else f"USE {pin['use']}, " + ", ".join(f"{count} on {layer}" for layer, count in counts.items())
    report(ok, f"{supply} pin", detail)

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Points on a grid over the outline, less a strip along each edge where the
# pins stand, must all lie under an obstruction of every routing layer up to
# M7, and no obstruction may touch a pin on its own layer.
def covered(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


for layer in BLOCKED_LAYERS:
    boxes = obstructions.get(layer, [])
    points = [(EDGE_CLEARANCE + (width - 2 * EDGE_CLEARANCE) * i / GRID_STEPS,
               EDGE_CLEARANCE + (height - 2 * EDGE_CLEARANCE) * j / GRID_STEPS)
              for i in range(GRID_STEPS + 1) for j in range(GRID_STEPS + 1)]
    open_points = sum(not covered(boxes, x, y) for x, y in points)
    touching = [name for name in signal_pins for pin_layer, shape in pins[name]["shapes"]
                if pin_layer == layer and any(overlaps(shape, box) for box in boxes)]
    report(boxes and not open_points and not touching, f"obstruction {layer}",
           f"{len(boxes)} rectangles, {open_points} of {len(points)} points open, "
           f"{len(touching)} pins covered {touching[:3]}")

print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failed checks")
sys.exit(1 if failures else 0)
