#!/usr/bin/env python3
# --------------------------------------------------------------------------
# metal_change.py
# Spare-cell change list of a metal-only ECO
# --------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC|ICG)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
TIE_NET = "spare_{}_low"


class ChangeError(Exception):
    pass


# ==========================================================================
# Netlist and places
# ==========================================================================

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        raise ChangeError(f"no cells read from {path}")
    return cells


def net_index(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net == "":
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def read_places(path):
    places = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)",
                             text[start:end], re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None or units.group(1) != "1000":
        raise ChangeError(f"{path}: expected 1000 units a micron")
    if not places:
        raise ChangeError(f"no placed cells in {path}")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ==========================================================================
# Logic of the change
# ==========================================================================

def register_group(name):
    return name.split("$")[0].split("[")[0]


def reached_groups(cells, loads, start, groups):
    reached = set()
    queue = [start]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        master, pins = cells[name]
        if name != start and REGISTER.match(master):
            group = register_group(name)
            if group in groups:
                reached.add(group)
            continue
        for pin, net in pins.items():
            if pin in OUTPUTS:
                queue.extend(cell for cell, _ in loads.get(net, []))
    return reached


def data_bit(cells, loads, register):
    """QN of a data register and the output of the inverter that reads it."""
    matches = [name for name in cells if name.split("$")[0] == register]
    if len(matches) != 1:
        raise ChangeError(f"register {register}: {len(matches)} cells")
    inverted = cells[matches[0]][1].get("QN")
    if not inverted:
        raise ChangeError(f"register {register} has no QN net")
    for cell, pin in loads.get(inverted, []):
        master, pins = cells[cell]
        if master.startswith("INV"):
            return inverted, pins["Y"]
    raise ChangeError(f"register {register}: no inverter on {inverted}")


def split_loads(cells, loads, net, halves):
    split = {half: [] for half in halves}
    for cell, pin in sorted(loads.get(net, [])):
        reached = reached_groups(cells, loads, cell, set(halves))
        if len(reached) == 1:
            split[reached.pop()].append((cell, pin))
        elif len(reached) == 0:
            raise ChangeError(f"{cell}/{pin} on {net} reaches no register of the two counts")
    return split


def free_spares(cells):
    clusters = defaultdict(lambda: defaultdict(list))
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        tie = TIE_NET.format(match.group(1))
        inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS and net]
        if inputs and all(net == tie for net in inputs) and not outputs:
            clusters[int(match.group(1))][master.split("_")[0]].append(name)
    for cluster in clusters.values():
        for kind in cluster:
            cluster[kind].sort(key=lambda name: int(SPARE.match(name).group(2)))
    return clusters


def build(args):
    cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    drivers, loads = net_index(cells)
    halves = (args.low_half, args.high_half)

    # Anchors: the old clear (reset or write), its inverse, the inverted reset
    clear_driver = drivers.get(args.clear)
    keep_driver = drivers.get(args.keep)
    if clear_driver is None or keep_driver is None:
        raise ChangeError(f"{args.clear} or {args.keep} has no driver")
    keep_master, keep_pins = cells[keep_driver[0]]
    if not keep_master.startswith("INV") or keep_pins.get("A") != args.clear:
        raise ChangeError(f"{args.keep} is not the inverse of {args.clear}")
    if args.reset_inverted not in cells[clear_driver[0]][1].values():
        raise ChangeError(f"{args.reset_inverted} does not feed the driver of {args.clear}")
    low_inverted, low_true = data_bit(cells, loads, args.low_bit)
    high_inverted, high_true = data_bit(cells, loads, args.high_bit)

    clear_loads = split_loads(cells, loads, args.clear, halves)
    keep_loads = split_loads(cells, loads, args.keep, halves)
    for half in halves:
        if not clear_loads[half] and not keep_loads[half]:
            raise ChangeError(f"no load of the clear reaches {half}")

    # Cluster nearest the pins that the new cells join
    joined = [cell for net in (args.clear, args.keep) for cell, _ in loads[net]]
    joined += [keep_driver[0], clear_driver[0], drivers[low_true][0], drivers[high_true][0],
               drivers[args.reset_inverted][0]]
    centre = (sum(places[cell][0] for cell in joined) / len(joined),
              sum(places[cell][1] for cell in joined) / len(joined))
    need = {"XOR2xp5": 1, "NOR2xp33": 1, "AOI22xp5": 2, "INVx2": 3, "BUFx2": 1}
    clusters = free_spares(cells)
    choices = []
    for cluster, kinds in clusters.items():
        if all(len(kinds.get(kind, [])) >= count for kind, count in need.items()):
            members = [places[name] for names in kinds.values() for name in names]
            middle = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            choices.append((distance(middle, centre), cluster, kinds))
    if not choices:
        raise ChangeError("no cluster has the spare cells the change needs")
    choices.sort()
    _, cluster, kinds = choices[0]
    xor, nor = kinds["XOR2xp5"][0], kinds["NOR2xp33"][0]
    aoi_low, aoi_high = kinds["AOI22xp5"][:2]
    inv_low, inv_high, inv_clear = kinds["INVx2"][:3]
    buffer = kinds["BUFx2"][0]

    # The write leaves a count only when its own bit is 0 and the other 1:
    # one bit set, in the core's run, and the other half's bit the set one
    one_bit_low = "dup_one_bit_low"
    one_bit = "dup_one_bit_run"
    clear_net = {args.low_half: "dup_clear_" + args.low_half.split(".")[-1].replace("dup_", ""),
                 args.high_half: "dup_clear_" + args.high_half.split(".")[-1].replace("dup_", "")}
    keep_net = {half: net.replace("_clear_", "_keep_") for half, net in clear_net.items()}
    gate_net = {half: net + "_gate" for half, net in clear_net.items()}
    connections = [
        (xor, "A", low_inverted, "write-data bit 0, inverted"),
        (xor, "B", high_true, "write-data bit 16"),
        (xor, "Y", one_bit_low, "low when exactly one of the two bits is set"),
        (nor, "A", args.reset_inverted, "core reset, inverted"),
        (nor, "B", one_bit_low, ""),
        (nor, "Y", one_bit, "exactly one bit set, out of reset"),
        (aoi_low, "A1", one_bit, ""),
        (aoi_low, "A2", high_true, "bit 16 set: the write spares bits [15:0]"),
        (aoi_low, "B1", args.keep, "old keep term: neither reset nor write"),
        (aoi_low, "B2", args.keep, ""),
        (aoi_low, "Y", gate_net[args.low_half], "reset, or a write that clears bits [15:0]"),
        (buffer, "A", gate_net[args.low_half], "the gate's weak output drives two cells only"),
        (buffer, "Y", clear_net[args.low_half], ""),
        (inv_low, "A", gate_net[args.low_half], ""),
        (inv_low, "Y", keep_net[args.low_half], ""),
        (aoi_high, "A1", one_bit, ""),
        (aoi_high, "A2", low_true, "bit 0 set: the write spares bits [31:16]"),
        (aoi_high, "B1", args.keep, ""),
        (aoi_high, "B2", args.keep, ""),
        (aoi_high, "Y", gate_net[args.high_half], "reset, or a write that clears bits [31:16]"),
        (inv_high, "A", gate_net[args.high_half], ""),
        (inv_high, "Y", keep_net[args.high_half], ""),
        (inv_clear, "A", keep_net[args.high_half], ""),
        (inv_clear, "Y", clear_net[args.high_half], ""),
    ]
    moves = []
    for half in halves:
        moves += [(cell, pin, args.clear, clear_net[half]) for cell, pin in clear_loads[half]]
        moves += [(cell, pin, args.keep, keep_net[half]) for cell, pin in keep_loads[half]]

    # Reach of each used spare: the cells on the nets it joins
    net_cells = defaultdict(set)
    for cell, pin, net, _ in connections:
        net_cells[net].add(cell)
    for cell, pin, old, new in moves:
        net_cells[new].add(cell)
    for net in (args.reset_inverted, low_inverted, high_true, low_true, args.keep):
        net_cells[net].update(cell for cell, _ in loads[net])
        net_cells[net].add(drivers[net][0])
    used = [xor, nor, aoi_low, aoi_high, buffer, inv_low, inv_high, inv_clear]
    lines = [
        "# Metal-only change of release 1.3: per-half clear of DUPLICATES",
        f"# Generated by scripts/metal_change.py from {args.netlist_label}; write it again with make metal-change",
        "#",
        "# Nets of the 1.2 layout that the change reads:",
        f"#   {args.clear:<12} clear of both counts (core reset, or a write to DUPLICATES)",
        f"#   {args.keep:<12} its inverse",
        f"#   {args.reset_inverted:<12} core reset, inverted",
        f"#   {low_true:<12} write-data bit 0 ({low_inverted} inverted)",
        f"#   {high_true:<12} write-data bit 16 ({high_inverted} inverted)",
        "#",
        f"# Spare cells of cluster {cluster}, with the farthest cell of the nets each one joins",
    ]
    for name in used:
        others = set()
        for cell, _, net, _ in connections:
            if cell == name:
                others |= net_cells[net]
        others.discard(name)
        far = max(others, key=lambda other: distance(places[name], places[other]))
        lines.append(f"#   {name:<12} {cells[name][0]:<22} at ({places[name][0]:7.3f}, {places[name][1]:7.3f})"
                     f"  farthest {far} at {distance(places[name], places[far]):.1f} um")
    lines += ["#", "# connect SPARE PIN NET    (the pin comes off its tie net)"]
    for cell, pin, net, note in connections:
        lines.append((f"connect {cell:<12} {pin:<3} {net:<28}" + (f" # {note}" if note else "")).rstrip())
    lines += ["#", "# move CELL PIN OLD NEW    (loads of the old clear and keep, by the count they reach)"]
    for cell, pin, old, new in moves:
        lines.append(f"move    {cell:<12} {pin:<3} {old:<12} {new}")
    return "\n".join(lines) + "\n"


# ==========================================================================
# Check of a change list against the layout's netlist
# ==========================================================================

def check(args):
    cells = read_netlist(args.netlist)
    drivers, loads = net_index(cells)
    problems = []
    used = defaultdict(dict)
    driven = {}
    for number, line in enumerate(open(args.list), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        where = f"{args.list}:{number}"
        if text[0] == "connect" and len(text) == 4:
            _, cell, pin, net = text
            match = SPARE.match(cell)
            if not match or cell not in cells:
                problems.append(f"{where}: {cell} is not a spare cell of the layout")
                continue
            master, pins = cells[cell]
            if pin not in pins and pin not in OUTPUTS:
                problems.append(f"{where}: {cell} ({master}) has no input {pin}")
                continue
            if pin in OUTPUTS:
                if pins.get(pin):
                    problems.append(f"{where}: {cell}/{pin} already drives {pins[pin]}")
                if net in drivers or net in driven:
                    problems.append(f"{where}: {net} has a driver already")
                driven[net] = cell
            elif pins[pin] != TIE_NET.format(match.group(1)):
                problems.append(f"{where}: {cell}/{pin} is on {pins[pin]}, not on its tie net")
            if pin in used[cell]:
                problems.append(f"{where}: {cell}/{pin} is connected twice")
            used[cell][pin] = net
        elif text[0] == "move" and len(text) == 5:
            _, cell, pin, old, new = text
            if cell not in cells or pin not in cells[cell][1]:
                problems.append(f"{where}: no pin {cell}/{pin}")
            elif cells[cell][1][pin] != old:
                problems.append(f"{where}: {cell}/{pin} is on {cells[cell][1][pin]}, not on {old}")
            elif SPARE.match(cell):
                problems.append(f"{where}: a spare's pin goes by connect, not move")
        else:
            problems.append(f"{where}: cannot read '{line.strip()}'")
    for cell, pins in used.items():
        master, all_pins = cells[cell]
        left = [pin for pin in all_pins if pin not in pins and pin not in OUTPUTS]
        if left:
            problems.append(f"{cell}: inputs {' '.join(left)} stay on the tie net of a used spare")
        if not any(pin in OUTPUTS for pin in pins):
            problems.append(f"{cell}: used, but its output drives nothing")
    if not used:
        problems.append(f"{args.list}: no spare cell is used")
    for problem in problems:
        print(f"metal_change: {problem}")
    if problems:
        print(f"metal_change: FAIL, {len(problems)} problems in {args.list}")
        return 1
    print(f"metal_change: PASS, {len(used)} spare cells, {len(driven)} new nets in {args.list}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the change list from the layout's netlist")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--netlist-label", default="the 1.2 patched slice")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--clear", required=True)
    writer.add_argument("--keep", required=True)
    writer.add_argument("--reset-inverted", required=True)
    writer.add_argument("--low-bit", required=True)
    writer.add_argument("--high-bit", required=True)
    writer.add_argument("--low-half", required=True)
    writer.add_argument("--high-half", required=True)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="check a change list against the layout's netlist")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--list", required=True)
    args = parser.parse_args()
    try:
        if args.command == "write":
            text = build(args)
            with open(args.out, "w") as stream:
                stream.write(text)
            print(f"metal_change: wrote {args.out}")
            return 0
        return check(args)
    except (ChangeError, OSError, ValueError, KeyError) as error:
        print(f"metal_change: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
