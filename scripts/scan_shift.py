#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CHAINS   = 16
MARGIN   = 96


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} failed, see {log}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                index, clock, length, inversions = fields[1:5]
                current = {"clock": clock, "length": int(length),
                           "inversions": int(inversions), "flops": []}
                chains[int(index)] = current
            elif current is None:
                fail(f"{path}: flop before the first chain line")
            else:
                current["flops"].append(line)
    for index in range(CHAINS):
        if index not in chains:
            fail(f"{path}: chain {index} is missing")
        chain = chains[index]
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                 f"against a length of {chain['length']}")
    return chains


def top_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module allerion_rdc")
    if start < 0:
        fail(f"{netlist} has no module allerion_rdc")
    end = text.find(";", text.find(")", start))
    body = text[end:text.find("endmodule", end)]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports[match.group(3)] = match.group(1)
    return ports


def write_netlist_from_db(database, netlist, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", script],
        os.path.join(build, "write_netlist.log"))


def cell_models(build):
    models = os.path.join(build, "cells.v")
    if os.path.exists(models):
        return models
    library = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for threshold in ("LVT", "RVT", "SLVT"):
            files += glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib.gz"))
    for threshold in ("LVT", "RVT", "SLVT"):
        files += glob.glob(os.path.join(library, f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib"))
    if len(files) != 15:
        fail(f"expected 15 Liberty files in {library}, found {len(files)}")

    # The ICG cell has no function in the Liberty, so the project's model of
    # it replaces the empty module that read_liberty would leave.
    commands = " ".join(f"read_liberty -ignore_miss_func {name};" for name in sorted(files))
    run(["yosys", "-q", "-p", f"{commands} delete ICGx*; write_verilog -noattr {models}.tmp"],
        os.path.join(build, "cells.log"))
    os.replace(models + ".tmp", models)
    return models


def physical_stubs(netlist, build):
    with open(netlist) as handle:
        masters = set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", handle.read(), re.M))
    stubs = os.path.join(build, "physical_cells.v")
    with open(stubs, "w") as handle:
        for master in sorted(masters):
            handle.write(f"module {master};\nendmodule\n")
    return stubs


# ----------------------------------------------------------------------------
# Faulty copy for the self-test
# ----------------------------------------------------------------------------

def swap_links(netlist, chains, spec, build):
    chain_index, first, second = (int(value) for value in spec.split(":"))
    flops = chains[chain_index]["flops"]
    names = (flops[first], flops[second])
    with open(netlist) as handle:
        text = handle.read()

    spans = []
    for name in names:
        start = text.find("\\" + name + " ")
        if start < 0:
            start = text.find(" " + name + " (")
        if start < 0:
            fail(f"{name} not found in {netlist}")
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
        spans.append(pin)
    (low, high) = sorted(spans, key=lambda pin: pin.start())
    text = (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
            + low.group(1) + text[high.end(1):])

    faulty = os.path.join(build, "swapped.v")
    with open(faulty, "w") as handle:
        handle.write(text)
    print(f"scan_shift: SI of {names[0]} and {names[1]} swapped in {faulty}")
    return faulty


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Icarus cannot bind a hierarchical reference through an escaped name that
# holds brackets, so every chained flop gets a plain alias in a copy.
def alias_flops(netlist, chains, build):
    aliases = {}
    for index in range(CHAINS):
        for position, name in enumerate(chains[index]["flops"]):
            aliases[name] = f"scan_flop_{index}_{position}"

    found = set()

    def rename(match):
        name = match.group(2)
        plain = name[1:] if name.startswith("\\") else name
        if plain not in aliases:
            return match.group(0)
        found.add(plain)
        return f"{match.group(1)}{aliases[plain]} "

    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*SDF\w+\s+)(\\\S+|\w+)\s", rename, text, flags=re.M)
    missing = [name for name in aliases if name not in found]
    if missing:
        fail(f"{len(missing)} chained flops not in the netlist, first {missing[0]}")

    aliased = os.path.join(build, "aliased.v")
    with open(aliased, "w") as handle:
        handle.write(text)
    return aliased


def write_testbench(path, ports, chains, cycles, stimulus, observed, contents):
    tied = []
    for name, direction in sorted(ports.items()):
        if name in ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode",
                    "scan_in", "scan_out"):
            continue
        if direction == "input":
            tied.append(f"    .{name}('0)")
        else:
            tied.append(f"    .{name}()")

    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        "  reg clk = 1'b0;",
        "  reg reg_clk = 1'b0;",
        "  reg [15:0] scan_in = 16'h0;",
        "  wire [15:0] scan_out;",
        f"  reg [15:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer observed;",
        "  integer contents;",
        "",
        "  allerion_rdc dut (",
        "    .clk(clk),",
        "    .reg_clk(reg_clk),",
        "    .rst_n(1'b1),",
        "    .reg_rst_n(1'b1),",
        "    .scan_en(1'b1),",
        "    .test_mode(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out),",
        ",\n".join(tied),
        "  );",
        "",
        "  initial begin",
        f"    $readmemh(\"{stimulus}\", stimulus);",
        f"    observed = $fopen(\"{observed}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #5;",
        "      clk = 1'b1;",
        "      reg_clk = 1'b1;",
        "      #5;",
        "      clk = 1'b0;",
        "      reg_clk = 1'b0;",
        "      $fwrite(observed, \"%b\\n\", scan_out);",
        "    end",
        "    $fclose(observed);",
        f"    contents = $fopen(\"{contents}\", \"w\");",
    ]
    for index in range(CHAINS):
        lines.append(f"    $fwrite(contents, \"chain {index}\\n\");")
        for position in range(chains[index]["length"]):
            lines.append(f"    $fwrite(contents, \"%b\\n\", dut.scan_flop_{index}_{position}.QN);")
    lines += [
        "    $fclose(contents);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(chains, patterns, observed_path, contents_path, cycles):
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        fail(f"{len(observed)} cycles observed of {cycles}")

    contents = {}
    with open(contents_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("chain"):
                current = contents.setdefault(int(line.split()[1]), [])
            else:
                current.append(line)

    failures = 0
    for index in range(CHAINS):
        chain = chains[index]
        length = chain["length"]
        parity = chain["inversions"] % 2
        pattern = patterns[index]
        out_bits = [row[15 - index] for row in observed]

        # scan_out after edge t is the bit shifted in at edge t - length + 1
        out_errors = []
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1] ^ parity)
            if out_bits[cycle] != expected:
                out_errors.append(cycle)

        # Flop k holds the bit of edge T - 1 - k, inverted k + 1 times at QN
        flop_errors = []
        for position, value in enumerate(contents.get(index, [])):
            expected = str(pattern[cycles - 1 - position] ^ ((position + 1) % 2))
            if value != expected:
                flop_errors.append(position)
        if len(contents.get(index, [])) != length:
            flop_errors.append(length)

        status = "pass" if not out_errors and not flop_errors else "FAIL"
        print(f"scan_shift: chain {index:2d} {chain['clock']:7s} length {length:4d} "
              f"scan_out errors {len(out_errors):4d}  flop errors {len(flop_errors):4d}  {status}")
        if out_errors or flop_errors:
            failures += 1
            if out_errors:
                print(f"scan_shift:   first scan_out error after edge {out_errors[0]}")
            if flop_errors:
                position = flop_errors[0]
                name = chain["flops"][position] if position < length else "(end)"
                print(f"scan_shift:   first wrong flop at position {position}: {name}")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("design", help="netlist (.v) or database (.odb) with stitched chains")
    parser.add_argument("chains", help="chain file written by scan_stitch.tcl")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan", "shift"))
    parser.add_argument("--swap-links", metavar="CHAIN:A:B",
                        help="simulate a copy with the SI pins of flops A and B of CHAIN swapped")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    chains = read_chains(arguments.chains)

    netlist = os.path.abspath(arguments.design)
    if netlist.endswith(".odb"):
        database = netlist
        netlist = os.path.join(build, "design.v")
        write_netlist_from_db(database, netlist, build)
    if arguments.swap_links:
        netlist = swap_links(netlist, chains, arguments.swap_links, build)

    ports = top_ports(netlist)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "reg_clk"):
        if name not in ports:
            fail(f"{netlist} has no port {name}")
    models = cell_models(os.path.join(ROOT, "build", "scan"))
    stubs = physical_stubs(netlist, build)
    netlist = alias_flops(netlist, chains, build)

    # Stimulus
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    stimulus = os.path.join(build, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:04x}\n")

    # Simulation
    observed = os.path.join(build, "observed.txt")
    contents = os.path.join(build, "contents.txt")
    testbench = os.path.join(build, "scan_shift_tb.v")
    write_testbench(testbench, ports, chains, cycles, stimulus, observed, contents)
    binary = os.path.join(build, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, testbench, netlist, models, stubs,
         os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"),
         os.path.join(ROOT, "sim", "fakeram_256x64.sv"),
         os.path.join(ROOT, "sim", "fakeregfile_128x64.sv")],
        os.path.join(build, "compile.log"))
    for stale in (observed, contents):
        if os.path.exists(stale):
            os.remove(stale)
    run(["vvp", "-n", binary], os.path.join(build, "simulation.log"))

    failures = compare(chains, patterns, observed, contents, cycles)
    total = sum(chain["length"] for chain in chains.values())
    if failures:
        fail(f"{failures} of {CHAINS} chains wrong")
    print(f"scan_shift: {CHAINS} chains, {total} flops, {cycles} shift cycles")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
