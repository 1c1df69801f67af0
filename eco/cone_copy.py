# ============================================================================
# cone_copy.py
# Fan-in cones of changed registers as ECO commands
# ============================================================================
#
# Run as: openroad -python -exit eco/cone_copy.py PATCHED_NETLIST START_ODB CONES_TCL REGISTER...
#
# A gate of the patched netlist whose function already exists in the start
# database, from the same registers and ports, is not copied: its net there
# is used. Buffers carry their input's value, on both sides.

import re
import sys

import odb

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")
BUFFER      = re.compile(r"^(BUF|HB)")
SYMMETRIC   = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
CELL_START  = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN         = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def fail(message):
    print(f"cone_copy: {message}")
    sys.exit(1)


def register_name(instance):
    """RTL name of a register: no escapes and no Yosys cell-type suffix."""
    return re.sub(r"\$_\w+_$", "", instance.replace("\\[", "[").replace("\\]", "]").lstrip("\\").strip())


def family(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f)?_ASAP7_75t_\w+$", "", master)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split()
        return parts[0] + "".join(parts[1:])
    return text.replace(" ", "")


if len(sys.argv) < 5:
    fail("usage: cone_copy.py PATCHED_NETLIST START_ODB CONES_TCL REGISTER...")
netlist_path, odb_path, output_path = sys.argv[1:4]
changed = sys.argv[4:]

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

cells = {}
ports = set()
current = None
with open(netlist_path) as handle:
    for number, line in enumerate(handle, 1):
        if current is None:
            match = re.match(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.add(match.group(2))
                continue
            match = CELL_START.match(line)
            if match:
                current = (match.group(2).lstrip("\\").strip(), match.group(1), {})
                continue
            if re.match(r"^\s*assign\b", line):
                fail(f"{netlist_path}:{number}: assign statements are not handled")
            continue
        if line.strip() == ");":
            cells[current[0]] = (current[1], current[2])
            current = None
            continue
        match = PIN.match(line)
        if not match:
            fail(f"{netlist_path}:{number}: unreadable pin line: {line.rstrip()}")
        current[2][match.group(1)] = net_name(match.group(2))

drivers = {}
patched_registers = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
    if SEQUENTIAL.match(master):
        patched_registers[register_name(name)] = name

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()

start_registers = {}
for inst in block.getInsts():
    if SEQUENTIAL.match(inst.getMaster().getName()):
        start_registers[register_name(inst.getName())] = inst


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root(net):
    """The net whose value this one carries through buffers."""
    while True:
        iterm = driver_of(net)
        if iterm is None or not BUFFER.match(iterm.getInst().getMaster().getName()):
            return net
        inputs = [term for term in iterm.getInst().getITerms() if term.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return net
        net = inputs[0].getNet()


def gate_key(cell_family, inputs):
    if SYMMETRIC.match(cell_family):
        return (cell_family, tuple(sorted(name for pin, name in inputs)))
    return (cell_family, tuple(sorted(inputs)))


start_gates = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or SEQUENTIAL.match(master.getName()) or BUFFER.match(master.getName()):
        continue
    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    inputs = [(term.getMTerm().getName(), root(term.getNet()).getName())
              for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
    if len(outputs) != 1:
        continue
    start_gates[gate_key(family(master.getName()), inputs)] = outputs[0].getNet().getName()

# ----------------------------------------------------------------------------
# Patched nets in the start database
# ----------------------------------------------------------------------------

found = {}


def start_net(net):
    """Start database net of the same function, or None."""
    if net in found:
        return found[net]
    result = None
    if net in drivers:
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if SEQUENTIAL.match(master):
            register = register_name(cell)
            if register not in start_registers:
                fail(f"register {register} of the patched netlist is not in the start database")
            iterm = start_registers[register].findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                fail(f"register {register} has no net on {pin} in the start database")
            result = iterm.getNet().getName()
        elif BUFFER.match(master):
            result = start_net(pins["A"])
        else:
            inputs = []
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                mapped = start_net(input_net)
                if mapped is None:
                    break
                inputs.append((input_pin, root(block.findNet(mapped)).getName()))
            else:
                result = start_gates.get(gate_key(family(master), inputs))
    elif re.sub(r"\[\d+\]$", "", net) in ports:
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"port {net} is not in the start database")
        result = bterm.getNet().getName()
    else:
        fail(f"net {net} has no driver in {netlist_path}")
    found[net] = result
    return result

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

lines = [f"# Generated by eco/cone_copy.py from {netlist_path}; do not edit."]
copied = {}


def braced(text):
    return "{" + text + "}"


def source(net, target):
    """Command text that yields the net in the patched database."""
    mapped = start_net(net)
    if mapped is not None:
        return f"[eco_start_net {braced(mapped)} {braced(target)}]"
    cell, pin = drivers[net]
    master, pins = cells[cell]
    if BUFFER.match(master):
        return source(pins["A"], target)
    return f"[eco_net {copy(cell, target)} {pin}]"


def copy(cell, target):
    if cell in copied:
        return copied[cell]
    master, pins = cells[cell]
    name = f"cone_{len(copied)}"
    copied[cell] = name
    connections = [(pin, source(net, target)) for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS]
    lines.append(f"eco_cell {name} {master} {braced(target)}")
    for pin, text in connections:
        lines.append(f"eco_connect {text} {name} {pin}")
    return name


for register in changed:
    if register not in patched_registers or register not in start_registers:
        fail(f"register {register} is not in both netlists")
    d_net = cells[patched_registers[register]][1]["D"]
    old = start_registers[register].findITerm("D").getNet()
    if start_net(d_net) is not None and root(block.findNet(start_net(d_net))) == root(old):
        fail(f"register {register}: its next state is unchanged")
    lines.append(f"# {register}")
    lines.append(f"eco_drive {braced(register)} D {source(d_net, register)}")

with open(output_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"cone_copy: {len(changed)} registers, {len(copied)} cells copied, "
      f"{len(start_gates)} start gates indexed")
