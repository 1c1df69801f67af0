# ============================================================================
# floorplan.py
# Outline, macro slots and pin spans from synthesis
# ============================================================================
#
# Run as: openroad -python -exit flow/floorplan.py 1_synth.odb pins.txt OUT_DIR

import math
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets and margins
# ----------------------------------------------------------------------------

DIE_MARGIN    = 1.08   # core to die edge on every side, um
ROW_HEIGHT    = 0.27
SITE_WIDTH    = 0.054

HOLD_BUFFERS_PER_INPUT = 5      # 50 ps of macro hold at the fast corner
HOLD_BUFFER_MASTER     = "BUFx2_ASAP7_75t_L"
HOLD_DENSITY           = 0.6    # placement density of hold buffers in a channel
TAP_MASTER             = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE           = 25.0

ESCAPE_LAYERS = ("M3", "M5", "M7")
ESCAPE_SHARE  = 0.5    # share of the vertical tracks that macro pins may take

SOUTH_CLEARANCE    = 10.8  # pins to the delay buffers, for port registers and gain
MIN_SOUTH_STRIP    = 20.0  # below the coefficient columns, for the detector
SOUTH_PIN_PITCH    = 0.96
MIN_WEST_PIN_PITCH = 0.192

CLOCK_PINS = {"clk", "rclk", "wclk"}


def fail(message):
    print(f"floorplan.py: ERROR: {message}")
    sys.exit(1)


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The row keep-out around each macro is a flow setting, read from config.mk.
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")) as config:
    found = re.search(r"^export\s+MACRO_ROWS_HALO_X\s*=\s*([\d.]+)", config.read(), re.M)
if not found:
    fail("MACRO_ROWS_HALO_X is not set in config.mk")
ROW_HALO = float(found.group(1))

if len(sys.argv) != 4:
    fail("usage: floorplan.py SYNTH_ODB PIN_FILE OUT_DIR")
odb_path, pin_path, out_dir = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def master_size(master):
    return master.getWidth() / dbu, master.getHeight() / dbu


def find_master(name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    fail(f"master {name} is not in the database")


def is_tied(iterm):
    net = iterm.getNet()
    if net is None:
        return True
    for driver in net.getITerms():
        if driver.isOutputSignal() and driver.getInst().getMaster().getName().startswith(("TIEHI", "TIELO")):
            return True
    return False


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

cell_area = 0.0
macro_area = 0.0
macros = []
hold_inputs = 0
for inst in block.getInsts():
    master = inst.getMaster()
    width, height = master_size(master)
    if master.isBlock():
        macros.append(inst)
        macro_area += width * height
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() != "SIGNAL" or mterm.getIoType() != "INPUT":
                continue
            if mterm.getName() in CLOCK_PINS or is_tied(iterm):
                continue
            hold_inputs += 1
    else:
        cell_area += width * height

buffer_width, buffer_height = master_size(find_master(HOLD_BUFFER_MASTER))
buffer_area = buffer_width * buffer_height
hold_area = hold_inputs * HOLD_BUFFERS_PER_INPUT * buffer_area

tap_width, tap_height = master_size(find_master(TAP_MASTER))
tap_area = tap_width * tap_height

# The outline was sized at RTL freeze for 52% utilization (cells, hold
# buffers, taps and macros over the core) at an aspect ratio of 1.6. It is
# kept for every later netlist, so that the die, the pins and the macro slots
# stay as frozen, and the utilization it gives now is reported.
FROZEN_CORE_WIDTH  = 264.816
FROZEN_CORE_HEIGHT = 165.780

core_width = FROZEN_CORE_WIDTH
core_height = FROZEN_CORE_HEIGHT
taps = (core_height / ROW_HEIGHT) * (2 + core_width / TAP_DISTANCE)
start_utilization = (cell_area + hold_area + taps * tap_area + macro_area) / (core_width * core_height)

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

GROUPS = [
    ("coef0",    "fakeram_256x64",     r"^u_coef\.u_copy0_reader([0-2])\."),
    ("coef1",    "fakeram_256x64",     r"^u_coef\.u_copy1_reader([0-2])\."),
    ("history0", "fakeram_256x64",     r"^u_history\.u_slot0_macro([0-4])\."),
    ("history1", "fakeram_256x64",     r"^u_history\.u_slot1_macro([0-4])\."),
    ("align",    "fakeregfile_128x64", r"^u_align([01])\."),
]
EXPECTED = {"coef0": 3, "coef1": 3, "history0": 5, "history1": 5, "align": 2}

members = {name: {} for name, _, _ in GROUPS}
for inst in macros:
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName()
    matched = False
    for group, group_master, pattern in GROUPS:
        found = re.match(pattern, name)
        if found and master == group_master:
            members[group][int(found.group(1))] = inst
            matched = True
    if not matched:
        fail(f"macro {name} ({master}) belongs to no group")
for group, count in EXPECTED.items():
    if sorted(members[group]) != list(range(count)):
        fail(f"group {group} holds {sorted(members[group])}, expected 0 to {count - 1}")

ram_width, ram_height = master_size(find_master("fakeram_256x64"))
file_width, file_height = master_size(find_master("fakeregfile_128x64"))


def signal_pins(master_name, direction=None):
    count = 0
    for mterm in find_master(master_name).getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if direction and mterm.getIoType() != direction:
            continue
        count += 1
    return count


ram_pins = signal_pins("fakeram_256x64")
ram_inputs = signal_pins("fakeram_256x64", "INPUT") - 1

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# A channel takes the pins of the macro edges that face it. Each pin turns
# from M4 onto a vertical track, and its hold buffers sit in the channel
# below those tracks, so the larger need sets the width between the halos.
tracks_per_um = sum(1.0 / (tech.findLayer(layer).getPitch() / dbu) for layer in ESCAPE_LAYERS)


def channel(pin_edges, input_edges, edge_length):
    escape = pin_edges * ram_pins / (tracks_per_um * ESCAPE_SHARE)
    cells = input_edges * ram_inputs * HOLD_BUFFERS_PER_INPUT * buffer_area / (edge_length * HOLD_DENSITY)
    width = 2 * ROW_HALO + max(escape, cells)
    return snap_up(width, 4 * SITE_WIDTH), escape, cells


pair_channel, pair_escape, pair_cells = channel(2, 2, ram_height)
coef_channel, coef_escape, coef_cells = channel(1, 1, ram_height)

row_macros = 10 * ram_width
row_needed = row_macros + 4 * pair_channel + 2 * coef_channel
if row_needed > core_width:
    fail(f"north row needs {row_needed:.2f} um, core is {core_width:.2f} um wide")

# The spare width widens the two channels beside the coefficient columns,
# which keeps the columns in the middle of the core.
coef_channel = (core_width - row_macros - 4 * pair_channel) / 2

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------

# R0 has the pins on the west edge, MY on the east edge.
slots = []
north_y = snap(core_height - ram_height, ROW_HEIGHT)


def add_slot(group, index, x, y, orientation):
    slots.append((group, index, x, y, orientation))


# The east half mirrors the west half about the middle of the core.
west_half = [
    ("history0", 0, 0.0, "MY"),
    ("history0", 1, ram_width + pair_channel, "R0"),
    ("history0", 2, 2 * ram_width + pair_channel, "MY"),
    ("history0", 3, 3 * ram_width + 2 * pair_channel, "R0"),
]
mirror = {"R0": "MY", "MY": "R0"}
for group, index, x, orientation in west_half:
    add_slot(group, index, x, north_y, orientation)
    add_slot("history1", index, core_width - x - ram_width, north_y, mirror[orientation])

coef_x = core_width / 2 - ram_width
for reader in range(3):
    column_y = snap(north_y - reader * ram_height, ROW_HEIGHT)
    add_slot("coef0", reader, coef_x, column_y, "R0")
    add_slot("coef1", reader, core_width / 2, column_y, "MY")

south_strip = column_y
if south_strip < MIN_SOUTH_STRIP:
    fail(f"strip under the coefficient columns is {south_strip:.2f} um, below {MIN_SOUTH_STRIP} um")

fifth_y = snap(north_y - ram_height, ROW_HEIGHT)
add_slot("history0", 4, 0.0, fifth_y, "MY")
add_slot("history1", 4, core_width - ram_width, fifth_y, "R0")

# The delay buffers stand back to back over the sample pins.
sample_center = core_width / 4
align_y = snap_up(SOUTH_CLEARANCE, ROW_HEIGHT)
add_slot("align", 0, sample_center - file_width, align_y, "R0")
add_slot("align", 1, sample_center, align_y, "MY")

fifth_bottom = fifth_y
if align_y + file_height + 2 * ROW_HALO > fifth_bottom:
    fail("delay buffers reach the fifth history macro")
if sample_center - file_width < ram_width + 2 * ROW_HALO:
    fail("delay buffers reach the west column of history macros")

# ----------------------------------------------------------------------------
# Pin spans
# ----------------------------------------------------------------------------

edges = {"south": [], "west": []}
groups = {}
with open(pin_path) as pin_file:
    for line in pin_file:
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] not in edges:
            fail(f"bad line in {pin_path}: {line.strip()}")
        edge, layer, group, port = fields
        if group not in groups:
            groups[group] = (edge, layer, 0)
            edges[edge].append(group)
        groups[group] = (edge, layer, groups[group][2] + 1)

bterms = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
listed = set()
with open(pin_path) as pin_file:
    for line in pin_file:
        fields = line.split("#")[0].split()
        if fields:
            listed.add(fields[3])
if bterms != listed:
    fail(f"pin file and ports differ: {sorted(bterms ^ listed)[:10]}")

centers = {"samples": core_width / 4, "history": core_width / 2, "decisions": 3 * core_width / 4}
spans = {}
previous_end = 0.0
for group in edges["south"]:
    count = groups[group][2]
    length = (count - 1) * SOUTH_PIN_PITCH
    start = snap(centers[group] - length / 2, SITE_WIDTH)
    if start < previous_end + SOUTH_PIN_PITCH:
        fail(f"south group {group} overlaps the group west of it")
    spans[group] = (start, SOUTH_PIN_PITCH)
    previous_end = start + length
if previous_end > core_width:
    fail("south pins run past the east edge")

# West pins stay below the fifth history macro, whose M4 blocks the edge.
west_free = fifth_bottom - 2 * ROW_HALO
west_count = sum(groups[group][2] for group in edges["west"])
west_pitch = snap(west_free / (west_count + 1), 0.048)
if west_pitch < MIN_WEST_PIN_PITCH:
    fail(f"west pins need a pitch of {west_pitch:.3f} um, below {MIN_WEST_PIN_PITCH} um")
position = west_pitch
for group in edges["west"]:
    spans[group] = (position, west_pitch)
    position += groups[group][2] * west_pitch

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

die_width = core_width + 2 * DIE_MARGIN
die_height = core_height + 2 * DIE_MARGIN
os.makedirs(out_dir, exist_ok=True)

with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
    out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {DIE_MARGIN:.3f} {DIE_MARGIN:.3f} "
              f"{DIE_MARGIN + core_width:.3f} {DIE_MARGIN + core_height:.3f}\n")

with open(os.path.join(out_dir, "floorplan.tcl"), "w") as out:
    out.write(f"set floorplan_core_width  {core_width:.3f}\n")
    out.write(f"set floorplan_core_height {core_height:.3f}\n")
    out.write(f"set floorplan_die_margin  {DIE_MARGIN:.3f}\n")
    out.write(f"set floorplan_row_halo    {ROW_HALO:.3f}\n")
    out.write("set floorplan_macro_groups {\n")
    for group, master, pattern in GROUPS:
        out.write(f"    {group} {{{master} {{{pattern}}}}}\n")
    out.write("}\n")
    out.write("set floorplan_macro_slots {\n")
    for group, index, x, y, orientation in slots:
        out.write(f"    {{{group} {index} {x + DIE_MARGIN:.3f} {y + DIE_MARGIN:.3f} {orientation}}}\n")
    out.write("}\n")
    out.write("set floorplan_pin_spans {\n")
    for group, (start, pitch) in spans.items():
        edge, layer, count = groups[group]
        out.write(f"    {group} {{{edge} {layer} {start + DIE_MARGIN:.3f} {pitch:.3f} {count}}}\n")
    out.write("}\n")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report = [
    ("standard cells", f"{cell_area:10.1f} um2"),
    ("hold buffers", f"{hold_area:10.1f} um2 ({hold_inputs} macro inputs)"),
    ("macros", f"{macro_area:10.1f} um2 ({len(macros)})"),
    ("core", f"{core_width:10.3f} x {core_height:.3f} um"),
    ("utilization", f"{100 * start_utilization:10.1f} % at start"),
    ("die", f"{die_width:10.3f} x {die_height:.3f} um"),
    ("escape tracks", f"{tracks_per_um:10.1f} per um on {' '.join(ESCAPE_LAYERS)}"),
    ("pair channel", f"{pair_channel:10.3f} um (escape {pair_escape:.2f}, hold {pair_cells:.2f})"),
    ("coefficient channel", f"{coef_channel:10.3f} um (escape {coef_escape:.2f}, hold {coef_cells:.2f})"),
    ("north row", f"{row_needed:10.3f} um needed of {core_width:.3f}"),
    ("south strip", f"{south_strip:10.3f} um under the coefficient columns"),
    ("west pin pitch", f"{west_pitch:10.3f} um"),
]
with open(os.path.join(out_dir, "floorplan.txt"), "w") as out:
    for name, value in report:
        line = f"{name:<22}{value}"
        print(line)
        out.write(line + "\n")
