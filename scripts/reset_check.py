#!/usr/bin/env python3
# ============================================================================
# reset_check.py
# Reset crossings end at their exporting flops
# ============================================================================
#
# Run as: python3 scripts/reset_check.py [--rtl DIR] [--build DIR]

import argparse
import glob
import json
import os
import subprocess
import sys

TOP = "allerion_rdc"

# Each synchronized reset, and the raw port behind it, may reach the other
# clock's domain only through its own exporting flop.
CROSSINGS = [
    {"domain": "reg_clk", "sources": ["core_rst_n", "rst_n"], "export": "u_regs.core_ready"},
    {"domain": "clk", "sources": ["reg_rst_sync_n", "reg_rst_n"], "export": "u_sample_in.reg_reset_seen_n"},
]
CLOCKS = ["clk", "reg_clk"]

# State elements and their clock pins
CLOCK_PINS = {
    "$dff": ["CLK"], "$dffe": ["CLK"], "$sdff": ["CLK"], "$sdffe": ["CLK"], "$sdffce": ["CLK"],
    "$adff": ["CLK"], "$adffe": ["CLK"], "$aldff": ["CLK"], "$aldffe": ["CLK"],
    "$dffsr": ["CLK"], "$dffsre": ["CLK"],
    "$dlatch": ["EN"], "$adlatch": ["EN"], "$dlatchsr": ["EN"],
    "$mem": ["RD_CLK", "WR_CLK"], "$mem_v2": ["RD_CLK", "WR_CLK"],
    "$memrd": ["CLK"], "$memrd_v2": ["CLK"], "$memwr": ["CLK"], "$memwr_v2": ["CLK"],
}
IGNORED = {"$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}

# Cells whose output bit i depends only on input bit i (and on S for muxes)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


def is_state(cell):
    """Flops, latches, memory writes and clocked memory reads."""
    if cell["type"] in ("$memrd", "$memrd_v2"):
        return int(str(cell["parameters"].get("CLK_ENABLE", "1")), 2) != 0
    return cell["type"] in CLOCK_PINS


def stop(message):
    print(f"reset-check: ERROR {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--build", default="build/reset-check/current")
options = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sources = sorted(glob.glob(os.path.join(options.rtl, "*.sv")))
models = sorted(glob.glob(os.path.join(root, "sim", "*.sv")))
if not any(os.path.basename(path) == f"{TOP}.sv" for path in sources):
    stop(f"no {TOP}.sv in {options.rtl}")
if not models:
    stop(f"no cell and macro models in {os.path.join(root, 'sim')}")

os.makedirs(options.build, exist_ok=True)
netlist_path = os.path.join(options.build, "netlist.json")
log_path = os.path.join(options.build, "yosys.log")
if os.path.exists(netlist_path):
    os.remove(netlist_path)

# No optimization runs after proc, so every named register keeps its own
# flop and its reset logic stays in the data cone.
script = (f"read_slang -top {TOP} {' '.join(sources + models)}; "
          f"hierarchy -top {TOP}; proc; flatten; opt_clean; write_json {netlist_path}")
try:
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
except FileNotFoundError:
    stop("yosys not found")
except subprocess.TimeoutExpired:
    stop("yosys timed out")
if result.returncode != 0:
    print(result.stdout)
    stop(f"yosys exited with {result.returncode}, see {log_path}")

try:
    with open(netlist_path) as source:
        module = json.load(source)["modules"][TOP]
    cells = module["cells"]
    netnames = module["netnames"]
    ports = module["ports"]
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read {netlist_path}: {error}")

# ----------------------------------------------------------------------------
# Net and cell maps
# ----------------------------------------------------------------------------

def bits_of(name):
    if name not in netnames:
        stop(f"no net {name} in the netlist")
    return [bit for bit in netnames[name]["bits"] if isinstance(bit, int)]


def is_output(cell, pin):
    direction = cell.get("port_directions", {}).get(pin)
    if direction is None:
        stop(f"cell {cell['type']} has no direction for pin {pin}")
    return direction == "output"


loads = {}
drivers = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind in IGNORED:
        continue
    if not kind.startswith("$"):
        stop(f"unexpected instance {name} of {kind}")
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if is_output(cell, pin):
                drivers[bit] = (name, pin, index)
            else:
                loads.setdefault(bit, []).append((name, pin, index))


def fanout_bits(name, pin, index):
    """Output bits of a combinational cell that an input bit can reach."""
    cell = cells[name]
    outputs = [(out, bits) for out, bits in cell["connections"].items() if is_output(cell, out)]
    if cell["type"] in BITWISE and pin != "S":
        reached = []
        for out, bits in outputs:
            if len(bits) == len(cell["connections"][pin]):
                reached.append(bits[index])
            else:
                reached.extend(bits)
        return reached
    return [bit for out, bits in outputs for bit in bits]


def forward_cone(start_bits):
    """State cells and pins reached from the given bits through logic."""
    seen = set(start_bits)
    queue = list(start_bits)
    reached = {}
    while queue:
        bit = queue.pop()
        for name, pin, index in loads.get(bit, []):
            if is_state(cells[name]):
                reached.setdefault(name, set()).add(pin)
                continue
            for out in fanout_bits(name, pin, index):
                if isinstance(out, int) and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return reached


def register_name(name):
    """Public net name on the outputs of a state cell, inside its module."""
    cell = cells[name]
    if "MEMID" in cell["parameters"]:
        return cell["parameters"]["MEMID"].lstrip("\\")
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    output_bits = {bit for pin, bits in cell["connections"].items() if is_output(cell, pin) for bit in bits}
    names = [net for net, data in netnames.items()
             if not data.get("hide_name") and output_bits & set(data["bits"])]
    return min(names, key=lambda net: (-net.count("."), len(net))) if names else name


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

state_cells = [name for name, cell in cells.items() if is_state(cell)]
domain_of = {}
for clock in CLOCKS:
    if clock not in ports or ports[clock]["direction"] != "input":
        stop(f"no input port {clock}")
    for name, pins in forward_cone(bits_of(clock)).items():
        if pins & set(CLOCK_PINS[cells[name]["type"]]):
            if name in domain_of:
                stop(f"{register_name(name)} is clocked from both clocks")
            domain_of[name] = clock

unclocked = [register_name(name) for name in state_cells if name not in domain_of]
if unclocked:
    stop(f"no clock found for {', '.join(sorted(unclocked)[:5])}")

counts = {clock: sum(1 for name in domain_of.values() if name == clock) for clock in CLOCKS}
print(f"reset-check: {len(state_cells)} state elements, "
      + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS))

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

failures = 0
for crossing in CROSSINGS:
    domain = crossing["domain"]
    reached = {}
    for source in crossing["sources"]:
        for name, pins in forward_cone(bits_of(source)).items():
            data_pins = pins - set(CLOCK_PINS[cells[name]["type"]])
            if data_pins and domain_of[name] == domain:
                reached.setdefault(register_name(name), set()).add(source)

    # The exporting flop must be found and fed, or the query proves nothing.
    if crossing["export"] not in reached or crossing["sources"][0] not in reached[crossing["export"]]:
        stop(f"exporting flop {crossing['export']} not found on {domain} behind {crossing['sources'][0]}")

    others = {name: found for name, found in reached.items() if name != crossing["export"]}
    print(f"reset-check: {crossing['sources'][0]} into {domain}: exporting flop {crossing['export']}, "
          f"{len(others)} other state elements")
    for name in sorted(others):
        print(f"reset-check: FAIL  {domain:<8} {name:<40} fed from {', '.join(sorted(others[name]))}")
    failures += len(others)

if failures:
    print(f"reset-check: FAIL, {failures} state elements reached by the other domain's reset")
    sys.exit(1)
print("reset-check: PASS, each reset crosses only through its exporting flop")
