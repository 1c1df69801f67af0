#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# South-edge pin table from a run's final DEF
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_file

RESULTS  = os.path.join("build", "flow", "results", "asap7", "allerion_rdc", "base")
PIN_FILE = os.path.join("flow", "pins.txt")
TITLE    = "Allerion-RDC South-Edge Pin Table"


def fail(message):
    print(f"pin_table.py: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_pin_file(path):
    try:
        rows = pin_file.read_pins(path)
    except (OSError, pin_file.PinFileError) as error:
        fail(str(error))
    south = [(port, layer, group) for edge, layer, group, port in rows if edge == "south"]
    if not south:
        fail(f"{path} lists no south pin")
    return south


# Only the PINS section is read, so the file is scanned line by line up to
# its end.
def read_def_pins(path):
    units = None
    die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": words[1], "direction": None, "shapes": [], "place": None}
                pins[words[1]] = current
            if current is None:
                continue
            if "DIRECTION" in words:
                current["direction"] = words[words.index("DIRECTION") + 1]
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                current["shapes"].append((layer, numbers[:4]))
            found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if found:
                current["place"] = (int(found.group(2)), int(found.group(3)), found.group(4))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        fail(f"{path} has no PINS section")
    return units, die, pins


def run_commit(folder):
    try:
        result = subprocess.run(["git", "-C", folder, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "no git checkout"
    return "checkout " + result.stdout.strip()


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

def south_rows(order, units, die, pins):
    die_x, die_y = die[0], die[1]
    rows = []
    for index, (port, layer, group) in enumerate(order):
        pin = pins.get(port)
        if pin is None:
            fail(f"{port} is in the pin file but not in the DEF")
        if pin["place"] is None or len(pin["shapes"]) != 1:
            fail(f"{port} is not placed, or has {len(pin['shapes'])} shapes instead of one")
        x, y, orientation = pin["place"]
        if orientation != "N":
            fail(f"{port} is placed with orientation {orientation}, only N is read")
        shape_layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if shape_layer != layer:
            fail(f"{port} is on {shape_layer}, the pin file gives {layer}")
        box = [x + min(x0, x1) - die_x, y + min(y0, y1) - die_y,
               x + max(x0, x1) - die_x, y + max(y0, y1) - die_y]
        if box[1] != 0:
            fail(f"{port} is {box[1] / units:.3f} um above the south edge")
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            fail(f"{port} has no direction")
        rows.append({"index": index, "port": port, "direction": direction, "group": group,
                     "layer": layer, "box": [value / units for value in box]})

    # The pin file's order must be the placed order, west to east.
    for west, east in zip(rows, rows[1:]):
        if east["box"][0] <= west["box"][2]:
            fail(f"{east['port']} (x {east['box'][0]:.3f}) is not east of "
                 f"{west['port']} (x {west['box'][2]:.3f})")

    listed = {row["port"] for row in rows}
    for name, pin in pins.items():
        if name in listed or pin["place"] is None or len(pin["shapes"]) != 1:
            continue
        x, y, _ = pin["place"]
        _, (x0, y0, x1, y1) = pin["shapes"][0]
        if y + min(y0, y1) == die_y:
            fail(f"{name} is on the south edge but not in the pin file's south list")
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(header, lines):
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def document(rows, run, source, pin_path):
    centers = [(row["box"][0] + row["box"][2]) / 2 for row in rows]
    groups = []
    for row, center in zip(rows, centers):
        if not groups or groups[-1]["name"] != row["group"]:
            groups.append({"name": row["group"], "rows": [], "centers": []})
        groups[-1]["rows"].append(row)
        groups[-1]["centers"].append(center)

    lines = [
        f".. Generated by scripts/pin_table.py from run {run} ({source}) and its {pin_path}.",
        ".. Do not edit: run the script again on the run's folder.",
        "",
        "=" * len(TITLE),
        TITLE,
        "=" * len(TITLE),
        "",
        "1. Groups",
        "=========",
        "",
        *textwrap.wrap(f"The south edge of run {run} holds {len(rows)} pins in {len(groups)} groups, "
                       "listed below from west to east. Coordinates are in um from the lower-left "
                       "corner of the die, and pitches are measured between the centers of "
                       "neighboring pins.", 78),
        "",
    ]
    summary = []
    for group in groups:
        pitches = [east - west for west, east in zip(group["centers"], group["centers"][1:])]
        pitch = "n/a"
        if pitches:
            low, high = min(pitches), max(pitches)
            pitch = f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"
        summary.append([group["name"], str(len(group["rows"])), group["rows"][0]["port"],
                        group["rows"][-1]["port"], f"{group['centers'][0]:.3f}",
                        f"{group['centers'][-1]:.3f}", pitch])
    lines += table(["Group", "Pins", "First (west)", "Last (east)", "First x", "Last x", "Pitch"],
                   summary)
    lines += [
        "",
        "2. Pin order",
        "============",
        "",
        *textwrap.wrap(f"The table gives every south-edge pin of run {run} bit by bit, from west "
                       "to east. Each pin is a rectangle whose lower edge lies on the south edge "
                       "of the die.", 78),
        "",
    ]
    body = []
    for row, center in zip(rows, centers):
        x0, y0, x1, y1 = row["box"]
        body.append([str(row["index"]), f"``{row['port']}``", row["direction"], row["group"],
                     row["layer"], f"{center:.3f}", f"{x0:.3f}", f"{x1:.3f}", f"{y0:.3f}", f"{y1:.3f}"])
    lines += table(["No.", "Port", "Dir", "Group", "Layer", "Center x", "x min", "x max",
                    "y min", "y max"], body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the south-edge pin table of a run as reStructuredText.")
    parser.add_argument("folder", help="the run's clone of the repository, with its build folder")
    parser.add_argument("--run", help="name of the run in the table (default: the folder's name)")
    parser.add_argument("--output", help="file to write, only once the table is complete (default: stdout)")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.folder)
    pin_path = os.path.join(folder, PIN_FILE)
    def_path = os.path.join(folder, RESULTS, "6_final.def")
    odb_path = os.path.join(folder, RESULTS, "6_final.odb")
    for path in (pin_path, def_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # The ECO rewrites the database, and the GDS step then writes the DEF
    # again. An older DEF would show the routed layout from before the ECO.
    if os.path.isfile(odb_path) and os.path.getmtime(def_path) < os.path.getmtime(odb_path):
        fail(f"{def_path} is older than {odb_path}")

    order = read_pin_file(pin_path)
    units, die, pins = read_def_pins(def_path)
    rows = south_rows(order, units, die, pins)

    run = arguments.run or os.path.basename(folder)
    source = f"{run_commit(folder)}, {os.path.join(RESULTS, '6_final.def')}"
    text = document(rows, run, source, PIN_FILE)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
