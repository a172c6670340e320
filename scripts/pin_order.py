#!/usr/bin/env python3
# --------------------------------------------------------------------------
# pin_order.py
# Pin order of both levels from their routed layouts
# --------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "east", "north", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Orientation of a pin shape about its placement point, as in DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

RECT = re.compile(r"\+ LAYER (\S+)((?: \+ [A-Z]+ \S+)*) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
SPEC_ROW = re.compile(r"^(West|East|North|South)\s+``(\w+)``\s+(in|out)\s+(\d+)\b")


def fail(message):
    print(f"FAIL pin-order: {message}")
    sys.exit(1)


# ==========================================================================
# Layout
# ==========================================================================

def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    stop = re.search(rf"^END {name}\b", text, re.M)
    if not start or not stop or stop.start() < start.end():
        fail(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():stop.start()]


def port_shapes(chunk, name, path):
    if "POLYGON" in chunk or "+ VIA" in chunk:
        fail(f"{path}: pin {name} has a polygon or via shape, which is not read")
    rects = RECT.findall(chunk)
    placement = PLACEMENT.search(chunk)
    if not rects:
        return []
    if not placement:
        fail(f"{path}: pin {name} is not placed")
    origin_x, origin_y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
    if orientation not in ORIENTATIONS:
        fail(f"{path}: pin {name} has orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, _, x_low, y_low, x_high, y_high in rects:
        corners = [turn(int(x), int(y)) for x, y in ((x_low, y_low), (x_high, y_high))]
        xs = [origin_x + x for x, _ in corners]
        ys = [origin_y + y for _, y in corners]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def read_layout(path):
    if not Path(path).is_file():
        fail(f"missing layout {path}")
    text = Path(path).read_text()

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        fail(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    layout = {
        "path": path,
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": [],
        "supply": [],
    }

    declared, body = section(text, "PINS", path)
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    if len(statements) != declared:
        fail(f"{path}: {len(statements)} pins read, {declared} declared")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            fail(f"{path}: unread pin statement '{' '.join(words[:4])}'")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        chunks = statement.split("+ PORT")
        shapes = []
        for chunk in chunks[1:] if len(chunks) > 1 else chunks:
            shapes += port_shapes(chunk, name, path)
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pin = {
            "name": name,
            "direction": DIRECTIONS.get(direction.group(1) if direction else "", "?"),
            "shapes": shapes,
        }
        if use and use.group(1) in ("POWER", "GROUND"):
            layout["supply"].append(pin)
        else:
            if len(shapes) != 1:
                fail(f"{path}: signal pin {name} has {len(shapes)} shapes")
            layout["pins"].append(pin)
    return layout


def block_places(path, master):
    """Placements of the instances of a block in a layout, by name"""
    text = Path(path).read_text()
    _, body = section(text, "COMPONENTS", path)
    places = {}
    for match in re.finditer(rf"^\s*- (\S+) {re.escape(master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             body, re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return places


def edge_of(pin, die, path):
    _, x_low, y_low, x_high, y_high = pin["shapes"][0]
    touched = [edge for edge, on in zip(EDGES, (x_low == die[0], x_high == die[2], y_high == die[3], y_low == die[1]))
               if on]
    if len(touched) != 1:
        fail(f"{path}: pin {pin['name']} touches {len(touched)} die edges")
    return touched[0]


# ==========================================================================
# Datasheet
# ==========================================================================

def read_ports(path, number):
    """Edge, direction and width of each port in one section of the datasheet"""
    if not Path(path).is_file():
        fail(f"missing datasheet {path}")
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(f"{number} ")]
    if not starts:
        fail(f"{path} has no section {number}")
    ports = {}
    for line in lines[starts[0] + 1:]:
        if re.match(r"^\d+(\.\d+)* \S", line):
            break
        row = SPEC_ROW.match(line)
        if row:
            ports[row.group(2)] = (row.group(1).lower(), row.group(3), int(row.group(4)))
    if not ports:
        fail(f"{path}: no ports read from section {number}")
    return ports


def compare_ports(layout, ports, edges):
    bits = defaultdict(list)
    for pin in layout["pins"]:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        bits[base].append((index, pin))

    problems = []
    for base in sorted(set(bits) - set(ports)):
        problems.append(f"{layout['design']} pin {base} is not in the datasheet")
    for base, (edge, direction, width) in sorted(ports.items()):
        if base not in bits:
            problems.append(f"{layout['design']} port {base} has no pin")
            continue
        indices = sorted(index for index, _ in bits[base] if index is not None)
        expected = list(range(width)) if width > 1 else []
        if indices != expected or len(bits[base]) != max(width, 1):
            problems.append(f"{layout['design']} port {base} has {len(bits[base])} pins, the datasheet {width}")
        for _, pin in bits[base]:
            if edges[pin["name"]] != edge:
                problems.append(f"{layout['design']} pin {pin['name']} is on the {edges[pin['name']]} edge, "
                                f"the datasheet puts it on the {edge} edge")
            if pin["direction"] != direction:
                problems.append(f"{layout['design']} pin {pin['name']} is {pin['direction']}, the datasheet {direction}")
    return problems


# ==========================================================================
# Document
# ==========================================================================

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def um(value, units):
    return f"{value / units:.3f}"


def edge_rows(layout, edges, edge):
    units = layout["units"]
    rows = []
    for pin in layout["pins"]:
        if edges[pin["name"]] != edge:
            continue
        layer, x_low, y_low, x_high, y_high = pin["shapes"][0]
        x2, y2 = x_low + x_high, y_low + y_high
        along = y2 if edge in ("west", "east") else x2
        rows.append((along, pin["name"], [pin["name"], pin["direction"], layer, um(x2 / 2, units), um(y2 / 2, units),
                                          um(x_high - x_low, units), um(y_high - y_low, units)]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def span(values):
    low, high = min(values), max(values)
    return low if low == high else f"{low} to {high}"


def supply_rows(layout):
    units = layout["units"]
    rows = []
    for pin in sorted(layout["supply"], key=lambda pin: pin["name"]):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        vertical = [shape[4] - shape[2] > shape[3] - shape[1] for shape in pin["shapes"]]
        if len(layers) != 1 or len(set(vertical)) != 1:
            fail(f"{layout['path']}: supply pin {pin['name']} mixes layers or directions")
        if vertical[0]:
            centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
            widths = {um(shape[3] - shape[1], units) for shape in pin["shapes"]}
            lengths = {um(shape[4] - shape[2], units) for shape in pin["shapes"]}
        else:
            centres = sorted((shape[2] + shape[4]) / 2 for shape in pin["shapes"])
            widths = {um(shape[4] - shape[2], units) for shape in pin["shapes"]}
            lengths = {um(shape[3] - shape[1], units) for shape in pin["shapes"]}
        pitches = {um(high - low, units) for low, high in zip(centres, centres[1:])}
        rows.append([layout["design"], pin["name"], layers[0], len(pin["shapes"]),
                     "vertical" if vertical[0] else "horizontal", span(widths), span(lengths),
                     span(pitches) if pitches else "", um(centres[0], units), um(centres[-1], units)])
    return rows


def layer_phrase(levels):
    layers = defaultdict(set)
    for layout, edges in levels:
        for pin in layout["pins"]:
            layers[edges[pin["name"]]].add(pin["shapes"][0][0])
    by_layer = defaultdict(list)
    for edge in EDGES:
        if edge in layers:
            by_layer[", ".join(sorted(layers[edge]))].append(edge)
    parts = []
    for layer, sides in by_layer.items():
        names = sides[0] if len(sides) == 1 else ", ".join(sides[:-1]) + " and " + sides[-1]
        parts.append(f"on {layer} along the {names} edge{'s' if len(sides) > 1 else ''}")
    return " and ".join(parts)


def place_phrase(places, units):
    xs = [um(places[name][0], units) for name in sorted(places)]
    ys = sorted({um(place[1], units) for place in places.values()})
    turns = sorted({place[2] for place in places.values()})
    turn = "unrotated (R0)" if turns == ["N"] else "with orientations " + ", ".join(turns)
    names = [f"``{name}``" for name in sorted(places)]
    names = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    return (f"Its instances {names} stand in the tracker with their origins at x = "
            f"{', '.join(xs[:-1])} and {xs[-1]} um, y = {' and '.join(ys)} um, {turn}.")


def paragraph(text):
    return textwrap.wrap(text, width=76) + [""]


def document(top_level, slice_level, places):
    lines = [
        "..",
        "   " + "-" * 74,
        "   pins.rst",
        "   Pin order of the tracker and its slice",
        "   " + "-" * 74,
        "",
        ".. Generated by scripts/pin_order.py from the routed layouts of both",
        "   levels (final/ctt_top.def and final/ctt_slice.def). Run make pins-doc",
        "   after a new layout instead of editing this file.",
        "",
    ]
    title = "Genova-CTT command-tag tracker: pin order"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    levels = [top_level, slice_level]
    top = top_level[0]
    size = {layout["design"]: " x ".join(um(high - low, layout["units"]) for low, high in
                                         ((layout["die"][0], layout["die"][2]), (layout["die"][1], layout["die"][3])))
            for layout, _ in levels}
    lines += heading("1. Design", "=")
    lines += paragraph(
        f"The tracker ``ctt_top`` is {size['ctt_top']} um and its slice ``ctt_slice`` {size['ctt_slice']} um. "
        "Each level has its origin at the lower left corner of its die, and every position below is a pin "
        "centre in um from that origin, read from the routed layout. Every signal pin is one rectangle at the "
        f"die edge, {layer_phrase(levels)}. The pins of the west and east edges are listed from south to "
        "north, and those of the north and south edges from west to east.")
    lines += paragraph(
        "Every pin stands on the edge that the datasheet (section 2) gives for its port, with the direction "
        "and width given there. The document is not written while any pin differs.")
    lines += paragraph(
        "The signal pins of each level are counted by edge in the following table. The supply pins are "
        "counted apart and described in section 4.")
    counts = []
    for layout, edges in levels:
        per_edge = [sum(1 for pin in layout["pins"] if edges[pin["name"]] == edge) for edge in EDGES]
        counts.append([layout["design"]] + per_edge + [sum(per_edge), len(layout["supply"])])
    lines += table(["Level", "West", "East", "North", "South", "Total", "Supply"], counts) + [""]

    for number, (layout, edges) in enumerate(levels, start=2):
        noun = "tracker" if layout["design"] == "ctt_top" else "slice"
        lines += heading(f"{number}. {noun.capitalize()} pins", "=")
        empty = [edge for edge in EDGES if not any(edges[pin["name"]] == edge for pin in layout["pins"])]
        intro = []
        if layout["design"] == "ctt_slice":
            intro.append("The slice's pins are given in its own frame. " + place_phrase(places, top["units"]))
        if empty:
            intro.append(f"The {noun} has no signal pins on its {' or '.join(empty)} edge.")
        if intro:
            lines += paragraph(" ".join(intro))
        sub = 0
        for edge in EDGES:
            rows = edge_rows(layout, edges, edge)
            if not rows:
                continue
            sub += 1
            order = "south to north" if edge in ("west", "east") else "west to east"
            lines += heading(f"{number}.{sub} {edge.capitalize()} edge", "-")
            lines += paragraph(f"The {len(rows)} pins on the {edge} edge of ``{layout['design']}`` are given "
                               f"from {order} in the following table.")
            lines += table(["Pin", "Dir", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"], rows) + [""]

    lines += heading("4. Supply pins", "=")
    lines += paragraph(
        "The supply pins of both levels are straps on one layer each, given in the following table. Width is "
        "across the strap and length along it. The first and last centres are x positions for vertical straps "
        "and y positions for horizontal ones.")
    rows = supply_rows(top) + supply_rows(slice_level[0])
    lines += table(["Level", "Net", "Layer", "Straps", "Direction", "Width (um)", "Length (um)", "Pitch (um)",
                    "First (um)", "Last (um)"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed layout of ctt_top")
    parser.add_argument("--slice", required=True, help="routed layout of ctt_slice")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_layout(args.top)
    slice_ = read_layout(args.slice)
    for layout, design in ((top, "ctt_top"), (slice_, "ctt_slice")):
        if layout["design"] != design:
            fail(f"{layout['path']} holds {layout['design']}, not {design}")

    # Edge of every pin, then the datasheet's ports of each level
    problems = []
    levels = []
    for layout, number in ((top, "2.1"), (slice_, "2.2")):
        edges = {pin["name"]: edge_of(pin, layout["die"], layout["path"]) for pin in layout["pins"]}
        problems += compare_ports(layout, read_ports(args.spec, number), edges)
        levels.append((layout, edges))
    if problems:
        for problem in problems:
            print(problem)
        fail(f"the layout differs from the datasheet in {len(problems)} place{'s' if len(problems) != 1 else ''}")

    places = block_places(args.top, "ctt_slice")
    if not places:
        fail(f"{args.top} places no ctt_slice")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(document(*levels, places))
    counts = ", ".join(f"{layout['design']} {len(layout['pins'])}" for layout, _ in levels)
    print(f"pin-order: {counts} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
