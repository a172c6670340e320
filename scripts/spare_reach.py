#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spare_reach.py
# Distance from logic cells to the spare cells
# --------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE_CELL = re.compile(r"spare_(\d+)_(\d+|tie)")
CLOCK_TREE = re.compile(r"clkbuf_\S+|clkinv\S*|clkload\d+|macro_clock_\d+_buffer"
                        r"|macro_feed_\d+_buffer\d*|clock_pin_buffer_\d+|slow_clock\S*")
PERCENTILES = (50, 90, 99)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: cannot read the size of {name}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if masters[name]["size"] is None or masters[name]["class"] is None:
                        raise ParseError(f"{path}:{number}: {name} has no size or class")
                    name = None
        if name is not None:
            raise ParseError(f"{path}: macro {name} has no END")
    if not masters:
        raise ParseError("the LEF files hold no macro")
    return masters


def read_components(path):
    units = None
    design = None
    declared = None
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                text.append(line)
    if design is None or units is None:
        raise ParseError(f"{path}: no DESIGN or UNITS DISTANCE line")
    if declared is None or inside:
        raise ParseError(f"{path}: no complete COMPONENTS section")

    components = []
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        place = None
        status = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
        if status:
            at = words.index(status[0])
            try:
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ValueError
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
                if place[2] not in ORIENTATIONS:
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{path}: cannot read the place of {words[1]}") from None
        components.append((words[1].replace("\\", ""), words[2], place))
    if len(components) != declared:
        raise ParseError(f"{path}: read {len(components)} components of {declared}")
    return design, components


def centre(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Cell kinds by name, LEF class and master
def kind_of(name, master, lef_class):
    if SPARE_CELL.fullmatch(name):
        return "spare"
    if name.startswith("spare_"):
        raise ParseError(f"{name} is named as a spare but not as spare_<cluster>_<index>")
    if lef_class.startswith(("BLOCK", "PAD", "COVER", "RING")):
        return "block"
    if master.startswith("DECAP"):
        return "decap"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if CLOCK_TREE.fullmatch(name):
        return "clock_tree"
    if lef_class.startswith(("CORE", "ENDCAP")):
        return "logic"
    raise ParseError(f"{name} ({master}) has LEF class {lef_class}, which no rule takes")


def nearest_rank(sorted_values, percent):
    return sorted_values[max(0, math.ceil(percent / 100 * len(sorted_values)) - 1)]


def reach(cells, targets):
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), 8192):
        block = cells[start:start + 8192]
        distance = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                    + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        nearest[start:start + 8192] = distance.min(axis=1)
    return nearest


def measure(def_path, masters, leave_out):
    design, components = read_components(def_path)
    kinds = Counter()
    logic_names = []
    logic_places = []
    clusters = defaultdict(list)
    spares = defaultdict(list)
    for name, master, place in components:
        if master not in masters:
            raise ParseError(f"{def_path}: master {master} of {name} is in no LEF file")
        kind = kind_of(name, master, masters[master]["class"])
        if kind == "logic" and leave_out and leave_out.fullmatch(name):
            kind = "left_out"
        kinds[kind] += 1
        if kind not in ("logic", "spare"):
            continue
        if place is None:
            raise ParseError(f"{def_path}: {kind} cell {name} is not placed")
        point = centre(place, masters[master]["size"])
        if kind == "logic":
            logic_names.append(name)
            logic_places.append(point)
        else:
            clusters[SPARE_CELL.fullmatch(name).group(1)].append(point)
            spares[master.split("_ASAP7")[0]].append(point)

    if not spares:
        raise ParseError(f"{def_path}: no spare cells (spare_<cluster>_<index>, spare_<cluster>_tie)")
    if not logic_names:
        raise ParseError(f"{def_path}: no logic cells")

    cells = numpy.array(logic_places)
    centres = numpy.array([numpy.mean(points, axis=0) for points in clusters.values()])
    rows = [("cluster", len(centres), reach(cells, centres))]
    for spare_kind in sorted(spares):
        rows.append((spare_kind, len(spares[spare_kind]), reach(cells, numpy.array(spares[spare_kind]))))

    lines = [
        f"level        {design}",
        f"def          {def_path}",
        f"logic_cells  {kinds['logic']}",
        "excluded     " + ", ".join(f"{kind} {kinds[kind]}" for kind in
                                    ("fill", "decap", "tap", "tie", "clock_tree", "spare", "block")),
    ]
    if leave_out:
        lines.append(f"left_out     {kinds['left_out']} ({leave_out.pattern})")
    lines += [
        f"clusters     {len(centres)}",
        f"spares       {kinds['spare']}",
        "",
        f"{'target':<10} {'count':>5} {'p50_um':>8} {'p90_um':>8} {'p99_um':>8} {'max_um':>8} "
        f"{'x_um':>8} {'y_um':>8}  farthest_cell",
    ]
    for target, count, nearest in rows:
        ranked = numpy.sort(nearest)
        farthest = int(numpy.argmax(nearest))
        figures = [nearest_rank(ranked, percent) for percent in PERCENTILES] + [ranked[-1]]
        lines.append(f"{target:<10} {count:>5} " + " ".join(f"{value:8.2f}" for value in figures)
                     + f" {cells[farthest][0]:8.2f} {cells[farthest][1]:8.2f}  {logic_names[farthest]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--leave-out", help="instance names, as a regular expression, that count as no logic")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        leave_out = re.compile(args.leave_out) if args.leave_out else None
        lines = measure(args.def_path, read_lef(args.lef), leave_out)
    except (ParseError, ValueError, IndexError, OSError, re.error) as error:
        sys.exit(f"spare-reach: {error}")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
