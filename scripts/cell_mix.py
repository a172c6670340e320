#!/usr/bin/env python3
# --------------------------------------------------------------------------
# cell_mix.py
# Placed cells of both levels by stage of the flow
# --------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CLASSES = ["hold_repair", "slew_repair", "setup_repair", "port_buffers", "bus_repeaters",
           "clock_tree", "clock_gates", "registers", "logic", "patch", "spares_used", "spares", "taps", "fill",
           "macros"]
UNPLACED = ("fill", "macros")

# Instance names that the layout stages give the cells they insert
STAGE_NAMES = [
    ("hold_repair", re.compile(r"hold\d+|hold_pin_buffer_\d+|port_hold_buffer_\d+|budget_delay_\d+")),
    ("slew_repair", re.compile(r"load_slew\d+|max_length\d+|max_cap\d+|slow_load_buffer_\d+")),
    ("setup_repair", re.compile(r"rebuffer\d+|remap\d+|split\d+|clone\d+|gate_clone\d+")),
    ("bus_repeaters", re.compile(r"bus_repeater_\d+")),
    ("patch", re.compile(r"eco_\d+")),
    ("spares", re.compile(r"spare_\d+_(\d+|tie)")),
    ("clock_tree", re.compile(r"clkbuf_\S+|clkinv\S*|clkload\d+|macro_clock_\d+_buffer"
                              r"|macro_feed_\d+_buffer\d*|clock_pin_buffer_\d+|slow_clock\S*")),
]

# These names are plain enough for an RTL cell to carry, so they take a
# stage only on a buffer
WIRE_NAME = re.compile(r"wire\d+")
PORT_NAME = re.compile(r"port_buffer_\d+|input\d+|output\d+|output_buffer_\d+")

SYNTHESIS_NAME = re.compile(r"_\d+_|u_\S*\.\S+")
BUFFERING = ("BUF", "INV", "CKINV", "HB")
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")


def stage_of(name, master):
    for stage, pattern in STAGE_NAMES:
        if pattern.fullmatch(name):
            return stage
    if "_ASAP7" not in master:
        return "macros"

    cell = master.split("_ASAP7")[0]
    buffering = cell.startswith(BUFFERING)
    if buffering and WIRE_NAME.fullmatch(name):
        return "slew_repair"
    if cell.startswith("BUF") and PORT_NAME.fullmatch(name):
        return "port_buffers"

    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith(REGISTERS):
        return "registers"
    if cell.startswith("TAPCELL"):
        return "taps"
    if cell.startswith(("FILLER", "DECAP")):
        return "fill"

    # A buffer that no stage claims and synthesis did not name was put in by
    # a step this table does not know: fail rather than count it as logic
    if buffering and not (SYNTHESIS_NAME.fullmatch(name) or name == "scan_en_inverter"):
        return None
    return "logic"


# A spare holds every input on its cluster's tie net and drives nothing,
# unless a change list of a metal-only ECO puts each of its pins on a net
SPARE_CELL = re.compile(r"spare_(\d+)_\d+")
SPARE_TIE = re.compile(r"spare_(\d+)_tie")
SPARE_NET = re.compile(r"spare_(\d+)_low")
OUTPUT_PINS = ("Y", "QN", "Q", "L", "H", "CON", "SN")


def read_change_lists(paths):
    used = {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] == "move":
                continue
            if words[0] != "connect" or len(words) != 4:
                sys.exit(f"cell-mix: {path}:{number}: cannot read '{line.strip()}'")
            used.setdefault(words[1], {})[words[2]] = words[3]
    return used


def spare_faults(path, used):
    faults = []
    net = None
    inside = False
    seen = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            for cell, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                spare = SPARE_CELL.fullmatch(cell)
                if not spare or SPARE_TIE.fullmatch(cell):
                    continue
                if cell in used:
                    seen.setdefault(cell, {})[pin] = net
                    if used[cell].get(pin) != net:
                        faults.append(f"used spare {cell} pin {pin} is on net {net}, "
                                      f"where the change list has {used[cell].get(pin)}")
                    continue
                tied = SPARE_NET.fullmatch(net or "")
                if pin in OUTPUT_PINS:
                    faults.append(f"spare {cell} drives net {net}")
                elif not tied or tied.group(1) != spare.group(1):
                    faults.append(f"spare {cell} pin {pin} is on net {net}, not its cluster's tie net")
    for cell, pins in used.items():
        for pin, net in pins.items():
            if seen.get(cell, {}).get(pin) != net:
                faults.append(f"used spare {cell} pin {pin} is not on net {net} of the change list")
    return faults


def read_layout(path, used):
    design = None
    counts = Counter()
    masters = Counter()
    unknown = []
    declared = None
    seen = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                master = fields[2]
                stage = "spares_used" if name in used else stage_of(name, master)
                if stage is None:
                    unknown.append(f"{name} ({master})")
                else:
                    counts[stage] += 1
                masters[master] += 1
                seen += 1

    if declared is None or seen != declared:
        sys.exit(f"cell-mix: {path}: read {seen} components of {declared}")
    faults = spare_faults(path, used)
    if faults:
        sys.exit("\n".join(f"cell-mix: {path}: {fault}" for fault in faults[:10]))
    if unknown:
        shown = [f"cell-mix: {path}: buffer {cell} matches no stage of the flow" for cell in unknown[:10]]
        if len(unknown) > 10:
            shown.append(f"cell-mix: {path}: and {len(unknown) - 10} more such buffers")
        sys.exit("\n".join(shown))
    return design, counts, masters


def row(label, values):
    return f"{label:<22}" + "".join(f" {value:>10,}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed DEF of the slice")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--slice-changes", nargs="*", default=[],
                        help="change lists of metal-only ECOs of the slice, whose spares are used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slice_design, slice_counts, _ = read_layout(args.slice, read_change_lists(args.slice_changes))
    _, top_counts, top_masters = read_layout(args.top, {})
    if top_masters[slice_design] != args.slices:
        sys.exit(f"cell-mix: {args.top}: holds {top_masters[slice_design]} instances of {slice_design}, "
                 f"not {args.slices}")

    tracker = {name: args.slices * slice_counts[name] + top_counts[name] for name in CLASSES}
    tracker["macros"] -= args.slices
    columns = (slice_counts, top_counts, tracker)

    lines = [f"{'class':<22}" + "".join(f" {title:>10}" for title in ("slice", "top", "tracker"))]
    for name in CLASSES:
        lines.append(row(name, [counts[name] for counts in columns]))
    lines.append(row("placed_cells", [sum(counts[name] for name in CLASSES if name not in UNPLACED)
                                      for counts in columns]))
    lines.append("")
    lines.append("placed_cells counts every standard cell except fill and decoupling cells;")
    lines.append(f"the tracker is {args.slices} slices and the top, and its macros leave out the slices.")
    lines.append("")
    lines.append(f"hold_repair_tracker {tracker['hold_repair']}")
    lines.append(f"slew_repair_top {top_counts['slew_repair']}")
    lines.append(f"spares_slice {slice_counts['spares']}")
    lines.append(f"spares_used_slice {slice_counts['spares_used']}")
    lines.append(f"spares_top {top_counts['spares']}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
