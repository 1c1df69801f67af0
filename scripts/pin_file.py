# ============================================================================
# pin_file.py
# Reader and order check for the frozen pin file
# ============================================================================

import re

EDGES = ("south", "west")
ALONG = {"south": "west to east", "west": "south to north"}


class PinFileError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_pins(path):
    """Rows (edge, layer, group, port) in the order of the file."""
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) != 4:
                raise PinFileError(f"{where} has {len(fields)} fields, not edge, layer, group and port: "
                                   f"{line.strip()}")
            edge, layer, group, port = fields
            if edge not in EDGES:
                raise PinFileError(f"{where} gives edge {edge}, not south or west: {line.strip()}")
            if not re.fullmatch(r"M\d", layer):
                raise PinFileError(f"{where} gives layer {layer}, not a layer name such as M5: {line.strip()}")
            rows.append((edge, layer, group, port))
    if not rows:
        raise PinFileError(f"{path} lists no pin")
    return rows


# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------

def edge_order(rows, positions, other):
    """One (ok, item, detail) per edge: file order against the ports sorted by position."""
    results = []
    for edge in EDGES:
        expected = [port for pin_edge, _, _, port in rows if pin_edge == edge]
        found = [port for _, port in sorted(positions[edge])]
        mismatches = [(index, want, got) for index, (want, got) in enumerate(zip(expected, found)) if want != got]
        detail = f"{len(found)} pins {ALONG[edge]}"
        if mismatches:
            index, want, got = mismatches[0]
            detail += f", {len(mismatches)} out of order, first at position {index}: file {want}, {other} {got}"
        results.append((not mismatches and len(found) == len(expected), f"{edge} pin order", detail))
    return results
