#!/usr/bin/env python3
# --------------------------------------------------------------------------
# eco_patch.py
# Functional patch between two gate netlists
# --------------------------------------------------------------------------

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
SCAN_TWIN = re.compile(r"^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$")


# ==========================================================================
# Netlists
# ==========================================================================

def read_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|[0-9]+'[bhd][0-9a-fA-F]+|[0-9]+|[().,;\[\]:{}]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        # The database keeps the brackets of an escaped name escaped
        if word.startswith("\\"):
            yield word[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield word


class Netlist:
    """Cells with their pin nets, the drivers and loads of each net."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        words = list(tokens(open(path).read()))
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("input", "output", "wire"):
                end = words.index(";", position)
                self.declare(word, words[position + 1:end])
                position = end + 1
            elif word in ("module", "endmodule", "assign"):
                if word == "assign":
                    sys.exit(f"eco_patch: {path} has assign statements, which this reader does not take")
                position = words.index(";", position) + 1 if word != "endmodule" else position + 1
            elif word.endswith("ASAP7_75t_L") or word.endswith("ASAP7_75t_R") or word.endswith("ASAP7_75t_SL") \
                    or word.startswith("fake"):
                name = words[position + 1]
                end = words.index(";", position)
                pins = {}
                body = words[position + 3:end - 1]
                index = 0
                while index < len(body):
                    if body[index] == "." and index + 2 < len(body):
                        pin = body[index + 1]
                        close = body.index(")", index)
                        value = body[index + 3:close]
                        if value and value[0] == "{":
                            bits = [word for word in value[1:-1] if word != ","]
                            for position_in_bus, net in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - position_in_bus}]"] = net
                        elif value:
                            pins[pin] = " ".join(value)
                        index = close + 1
                    else:
                        index += 1
                self.cells[name] = (word, pins)
                position = end + 1
            else:
                position += 1

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name in self.inputs:
            self.drivers[name] = ("port", name)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def declare(self, kind, words):
        width = None
        names = []
        index = 0
        while index < len(words):
            if words[index] == "[":
                high, low = int(words[index + 1]), int(words[index + 3])
                width = (high, low)
                index += 5
            elif words[index] == ",":
                index += 1
            else:
                names.append(words[index])
                index += 1
        bits = []
        for name in names:
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def is_output(self, master, pin):
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            sys.exit(f"eco_patch: no direction for {master}/{pin}")
        return direction == "OUTPUT"

    def master(self, cell):
        return self.cells[cell][0]

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.master(cell)))

    def input_nets(self, cell):
        master, pins = self.cells[cell]
        return [(pin, net) for pin, net in pins.items() if not self.is_output(master, pin)]


# ==========================================================================
# Patch
# ==========================================================================

def cone(netlist, nets):
    """Combinational cells behind the nets, up to registers, ports and ties."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        if netlist.sequential(cell):
            continue
        cells.add(cell)
        stack += [input_net for _, input_net in netlist.input_nets(cell)]
    return cells


def reads_any(netlist, net, sources, memo):
    """True when the net's combinational cone reads an output of a source cell."""
    if net in memo:
        return memo[net]
    memo[net] = False
    driver = netlist.drivers.get(net)
    result = False
    if driver is not None and driver[0] != "port":
        cell = driver[0]
        if cell in sources:
            result = True
        elif not netlist.sequential(cell):
            result = any(reads_any(netlist, input_net, sources, memo) for _, input_net in netlist.input_nets(cell))
    memo[net] = result
    return result


def port_net_inside(layout, port):
    """The net that the layout's logic reads for an input port, past its port buffer."""
    net = port
    while True:
        loads = layout.loads.get(net, [])
        if len(loads) != 1:
            return net
        cell, _ = loads[0]
        if not BUFFER.match(layout.master(cell)):
            return net
        outputs = [out for pin, out in layout.cells[cell][1].items() if layout.is_output(layout.master(cell), pin)]
        net = outputs[0]


def main():
    parser = argparse.ArgumentParser(description="patch that turns the layout's netlist into the new one")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="patch commands")
    parser.add_argument("--summary", required=True, help="patch summary")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    # Registers of both
    new_registers = {cell for cell in new.cells if new.sequential(cell)}
    layout_registers = {cell for cell in layout.cells if layout.sequential(cell)}
    added = sorted(new_registers - layout_registers)
    removed = sorted(register for register in layout_registers - new_registers
                     if not register.endswith("_lockup"))
    if removed:
        sys.exit(f"eco_patch: the new netlist drops {len(removed)} registers, "
                 f"such as {removed[0]}; this patch only adds state")

    # Registers whose next state reads an added one
    memo = {}
    sources = set(added)
    changed = []
    for register in sorted(new_registers & layout_registers):
        nets = [net for _, net in new.input_nets(register)]
        if any(reads_any(new, net, sources, memo) for net in nets):
            changed.append(register)
    for port in sorted(new.outputs):
        if reads_any(new, port, sources, memo):
            sys.exit(f"eco_patch: output {port} reads an added register; this patch keeps the ports")

    # Cells to copy: the cones of the added and changed registers
    targets = added + changed
    data_nets = {}
    for register in targets:
        master, pins = new.cells[register]
        if "D" not in pins:
            sys.exit(f"eco_patch: {register} ({master}) has no D pin")
        data_nets[register] = pins["D"]
    copied = sorted(cone(new, data_nets.values()))

    # Names of the copied nets in the layout
    net_names = {}
    ties = {}
    count = 0

    def layout_net(net):
        nonlocal count
        if net in net_names:
            return net_names[net]
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            name = port_net_inside(layout, net)
        elif cell in copied or cell in added:
            count += 1
            name = f"{args.prefix}net_{count}"
        elif cell in layout.cells:
            layout_pins = layout.cells[cell][1]
            if pin not in layout_pins:
                sys.exit(f"eco_patch: {cell}/{pin} is not connected in the layout")
            name = layout_pins[pin]
        else:
            sys.exit(f"eco_patch: driver {cell}/{pin} of {net} is not in the layout")
        net_names[net] = name
        return name

    commands = []
    cell_names = {}
    for index, cell in enumerate(copied):
        master = new.master(cell)
        if TIE.match(master):
            ties[cell] = master
        cell_names[cell] = f"{args.prefix}{index}"
        commands.append(f"add {cell_names[cell]} {master}")
    for register in added:
        master = new.master(register)
        twin = SCAN_TWIN.match(master)
        if not twin:
            sys.exit(f"eco_patch: added register {register} is a {master}, which has no scan twin")
        commands.append(f"add_register {register} SDFH{twin.group(1)}_{twin.group(2)}")

    for cell in copied + added:
        master, pins = new.cells[cell]
        name = cell_names.get(cell, cell)
        for pin, net in sorted(pins.items()):
            if cell in added and pin == "CLK":
                continue
            commands.append(f"connect {name} {pin} {layout_net(net)}")

    # The changed registers leave their old data cone
    for register in changed:
        commands.append(f"reconnect {register} D {layout_net(data_nets[register])}")

    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py\n")
        stream.write("\n".join(commands) + "\n")

    classes = collections.Counter()
    for cell in copied:
        classes[re.sub(r"x[0-9p]+.*$|_ASAP7.*$", "", new.master(cell))] += 1
    with open(args.summary, "w") as stream:
        stream.write(f"added_registers {len(added)}\n")
        stream.write(f"changed_registers {len(changed)}\n")
        stream.write(f"copied_cells {len(copied)}\n")
        for name, number in sorted(classes.items()):
            stream.write(f"class {name} {number}\n")
        for register in added:
            stream.write(f"added {register}\n")
        for register in changed:
            stream.write(f"changed {register}\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed, {len(copied)} cells copied")


if __name__ == "__main__":
    main()
