# ============================================================================
# views_notes.py
# File list and merge notes of the hand-off views
# ============================================================================
#
# Run as: python3 flow/views_notes.py VIEWS_DIR [RUN]

import os
import sys
import textwrap

import klayout.db

CONTENTS = [
    (".gds", "merged layout"),
    (".v", "final netlist, as sign-off's equivalence and gate-level checks read it"),
    (".lef", "abstract: frozen pin order on M4 and M5, M8 and M9 supply pins"),
    ("_SS.lib", "timing model at SS, mode func"),
    ("_TT.lib", "timing model at TT, mode func"),
    ("_FF.lib", "timing model at FF, mode func"),
    ("_SS.spef", "sign-off's parasitics at SS"),
    ("_TT.spef", "sign-off's parasitics at TT"),
    ("_FF.spef", "sign-off's parasitics at FF"),
    ("_func.sdc", "constraints of mode func"),
    ("_shift.sdc", "constraints of mode shift"),
]

if len(sys.argv) not in (2, 3):
    print("usage: views_notes.py VIEWS_DIR [RUN]")
    sys.exit(2)
views = sys.argv[1]
run = sys.argv[2] if len(sys.argv) == 3 and sys.argv[2] else None
design = "allerion_rdc"

missing = [design + suffix for suffix, _ in CONTENTS
           if not os.path.isfile(os.path.join(views, design + suffix))]
if missing:
    print(f"views_notes: missing {' '.join(missing)}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------

# The kit's SRAM views have LEF and Liberty but no GDS, so the flow merges
# them as empty cells under their own names.
layout = klayout.db.Layout()
layout.read(os.path.join(views, design + ".gds"))
top = layout.top_cell()
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

def size(path):
    octets = os.path.getsize(path)
    return f"{octets / 1e6:.1f} MB" if octets >= 1e6 else f"{octets / 1e3:.1f} kB"


rows = [(f"``{design + suffix}``", size(os.path.join(views, design + suffix)), text)
        for suffix, text in CONTENTS]
widths = [max(len(row[column]) for row in rows + [("File", "Size", "Contents")]) for column in range(3)]
rule = "  ".join("=" * width for width in widths)

source = f"the final database of run {run}" if run else "the final database"
lines = ["Hand-off views", "==============", ""]
lines += textwrap.wrap(f"The views were written by ``make views`` from {source}, after the ECO. "
                       "The table lists them.", 79)
lines += ["", rule,
          "  ".join(text.ljust(width) for text, width in zip(("File", "Size", "Contents"), widths)).rstrip(),
          rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, ""]
if empty:
    cells = " and ".join(f"``{name}`` ({placed.get(name, 0)} instances)" for name in empty)
    lines += textwrap.wrap(f"The kit gives no layout of {cells}. They are empty cells of those names in "
                           f"``{design}.gds``, and their layouts must be merged into them at chip assembly.", 79)
    lines.append("")

with open(os.path.join(views, "README.rst"), "w") as notes:
    notes.write("\n".join(lines))
print("\n".join(lines))
