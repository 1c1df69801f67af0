#!/usr/bin/env python3
# ============================================================================
# copy_paths.py
# Design file and case folder of the patched copy
# ============================================================================
#
# Run as: python3 eco/copy_paths.py COPY_DIR

import json
import os
import sys

if len(sys.argv) != 2:
    print("usage: copy_paths.py COPY_DIR")
    sys.exit(2)
copy = sys.argv[1].rstrip("/")

design_path = os.path.join(copy, "design.json")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    target = os.path.join(copy, path)
    if not os.path.exists(target):
        print(f"copy_paths: {target} does not exist")
        sys.exit(1)
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# The bench opens its cases from the project's root.
package_path = os.path.join(copy, "tb", "rdc_tb_case_pkg.sv")
with open(package_path) as handle:
    text = handle.read()
if text.count('"tests/cases/"') != 1:
    print(f"copy_paths: {package_path} does not name tests/cases/ once")
    sys.exit(1)
with open(package_path, "w") as handle:
    handle.write(text.replace('"tests/cases/"', f'"{copy}/tests/cases/"'))
