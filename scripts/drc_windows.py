# ============================================================================
# drc_windows.py
# Die windows of one sign-off drc run, from its clipped window files
# ============================================================================
#
# Run as: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT [WINDOW_UM]
#
# Sign-off's drc check on this die runs the deck on a draw of its 10 um
# windows and keeps each window's clipped layout as drc/windowN.gds under its
# output folder. Shapes that cross a window's edge are kept whole, so the
# script takes, for each file, the centre of the box of every layer with 20
# shapes or more (the die boundary layer 235 left out), and prints the median
# centre and the window column and row that hold it:
#
#   window0.gds 15 3 153.3 34.6
#
# A file whose layers all have fewer shapes is printed as 'empty', and the
# script then exits 1, as it does when the folder holds no window file.

import glob
import os
import sys

import klayout.db as db

if len(sys.argv) not in (2, 3):
    sys.exit("usage: drc_windows.py SIGNOFF_OUT [WINDOW_UM]")
window_um = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
files = glob.glob(os.path.join(sys.argv[1], "drc", "window*.gds"))
if not files:
    sys.exit(f"drc_windows: no drc/window*.gds under {sys.argv[1]}")

status = 0
for path in sorted(files, key=lambda p: int(os.path.basename(p)[6:-4])):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 20:
            continue
        centre = region.bbox().to_dtype(layout.dbu).center()
        xs.append(centre.x)
        ys.append(centre.y)
    name = os.path.basename(path)
    if not xs:
        print(name, "empty")
        status = 1
        continue
    xs.sort()
    ys.sort()
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    print(name, int(x // window_um), int(y // window_um), round(x, 1), round(y, 1))
sys.exit(status)
