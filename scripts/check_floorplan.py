#!/usr/bin/env python3
# --------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, scan and layer checks of a placed level
# --------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = {
    "slice": {
        "design": "ctt_slice",
        "setup": "flow/ctt_slice/setup.tcl",
        "limits": "signoff/ctt_slice.limits.toml",
        "spec_section": "2.2",
        "utilization": (50.0, 56.0),
        "chains": {"clk_core": 3, "clk_ring": 1},
    },
    "top": {
        "design": "ctt_top",
        "setup": "flow/ctt_top/setup.tcl",
        "limits": "signoff/ctt_top.limits.toml",
        "spec_section": "2.1",
        "utilization": None,
        "chains": {"clk_core": 3, "clk_ring": 1},
        "aspect": 5.0,
    },
}

# Die width over height may stray this far from the level's aspect
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0

# Memories and slices whose outlines meet break the spacing of their own
# obstructions, which no route can mend
BLOCK_GAP_MIN = 0.1

ALL_CHECKS = ["outline", "utilization", "halos", "pins", "macros", "scan", "layers"]
EDGE_NAMES = {"West": "W", "East": "E", "North": "N", "South": "S"}


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef(paths):
    """Masters: size, class and pins (direction, use, shapes by layer)."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        in_obs = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0),
                              "pins": {}, "obs": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None and not in_obs:
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    master["pins"][words[1]] = pin
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
                elif key == "END" and len(words) == 1 and in_obs:
                    in_obs = False
                elif key == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    box = tuple(float(w) for w in words[1:5])
                    if pin is not None:
                        pin["shapes"].append((layer, box))
                    elif in_obs:
                        master["obs"].append((layer, box))
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1)) if units else 1000
    dbu = design["dbu"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / dbu for v in die.groups()) if die else None

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"x": int(x) / dbu, "y": int(y) / dbu, "count": int(count_x) * int(count_y),
                               "step": int(step_x) / dbu})

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        name, master = words[1], words[2]
        component = {"name": name, "master": master, "status": None, "x": None, "y": None,
                     "orient": None, "halo": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / dbu
            component["y"] = int(placed.group(3)) / dbu
            component["orient"] = placed.group(4)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if halo:
            component["halo"] = tuple(int(v) / dbu for v in halo.groups())
        design["components"][name] = component

    design["pins"] = {}
    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        name = words[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pin = {"name": name, "use": use.group(1) if use else "SIGNAL", "ports": []}
        for port in re.split(r"\+\s+PORT", statement):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if layer and placed:
                box = [int(v) / dbu for v in layer.groups()[1:]]
                x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
                pin["ports"].append({"layer": layer.group(1), "x": x, "y": y,
                                     "box": orient_box(box, placed.group(3), x, y)})
        design["pins"][name] = pin

    design["specialnets"] = []
    for statement in def_statements(text, "SPECIALNETS") or []:
        net = statement.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(\w+)?",
                                 statement):
            layer, width, shape, points, via = match.groups()
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            if len(coords) < 2:
                continue
            (x1, y1), (x2, y2) = coords[0], coords[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(v) / dbu for v in (x1, y1, x2, y2))
            half = int(width) / dbu / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            if via and via != "NEW":
                continue
            design["specialnets"].append({"net": net, "layer": layer, "shape": shape, "box": box})

    design["nets"] = {}
    for statement in def_statements(text, "NETS") or []:
        words = statement.split()
        name = words[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    design["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for statement in blockages.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = tuple(int(v) / dbu for v in rect.groups())
                design["blockages"].append({"layer": layer.group(1) if layer else None, "box": box})
    return design


def orient_box(box, orient, x, y):
    x1, y1, x2, y2 = box
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    return (x + x1, y + y1, x + x2, y + y2)


def read_setup(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                values[match.group(1)] = value
    return values


def read_spec_ports(path, section):
    """Edge and direction of every port in the table of one spec section."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            heading = re.match(r"^(\d+\.\d+)\s+\S", line)
            if heading:
                inside = heading.group(1) == section
                continue
            match = re.match(r"^(West|East|North|South)\s+``(\w+)``\s+(in|out)\s+(\d+)", line)
            if inside and match:
                ports[match.group(2)] = (EDGE_NAMES[match.group(1)], match.group(3))
    return ports


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def pin_side(master, orient):
    """Side of a macro that holds its signal pins, once turned."""
    lefts = rights = 0
    width = master["size"][0]
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, box in pin["shapes"]:
            if box[0] <= 0.05:
                lefts += 1
            elif box[2] >= width - 0.05:
                rights += 1
    side = "W" if lefts >= rights else "E"
    if orient in ("FN", "S"):
        side = {"W": "E", "E": "W"}[side]
    return side


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def edge_of(port, die):
    x, y = port["x"], port["y"]
    tolerance = 0.5
    if abs(x - die[0]) < tolerance:
        return "W"
    if abs(x - die[2]) < tolerance:
        return "E"
    if abs(y - die[1]) < tolerance:
        return "S"
    if abs(y - die[3]) < tolerance:
        return "N"
    return "?"


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def is_block(masters, name):
    return name in masters and masters[name]["class"].startswith("BLOCK")


def is_tap(masters, name):
    return name in masters and "WELLTAP" in masters[name]["class"]


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.items = []

    def add(self, check, ok, message):
        self.items.append((check, ok, message))

    def failed(self):
        return any(not ok for _, ok, _ in self.items)


def check_utilization(level, design, masters, setup, result):
    if design["die"] is None or not design["rows"]:
        result.add("utilization", False, "no die or rows in %s" % design["path"])
        return
    core = (min(r["x"] for r in design["rows"]), min(r["y"] for r in design["rows"]),
            max(r["x"] + r["count"] * r["step"] for r in design["rows"]),
            max(r["y"] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if is_block(masters, component["master"]):
            macro_area += area
        elif not is_tap(masters, component["master"]):
            cell_area += area
    if missing:
        result.add("utilization", False, "masters without LEF: %s" % " ".join(sorted(missing)[:5]))
        return
    utilization = 100.0 * cell_area / (core_area - macro_area)
    bounds = LEVELS[level]["utilization"]
    message = "cells %.1f um2 over core %.1f um2 less macros %.1f um2: %.1f %%" % (
        cell_area, core_area, macro_area, utilization)
    if bounds is None:
        message += strip_figures(design, masters, setup, core)
        result.add("utilization", True, message + " (no target at this level)")
    else:
        aim = float(setup.get("utilization", "0")) * 100
        ok = bounds[0] <= utilization <= bounds[1] and bounds[0] <= aim <= bounds[1]
        result.add("utilization", ok, message + ", target %.0f to %.0f %%, flow aims at %.0f %%" % (
            bounds[0], bounds[1], aim))


def strip_figures(design, masters, setup, core):
    """Utilization of the top's west and east strips, by the units' names."""
    slices = [c for c in design["components"].values() if c["master"] == setup.get("slice_master")]
    if not slices or any(c["x"] is None for c in slices):
        return ""
    boxes = [macro_box(c, masters) for c in slices]
    strips = {"west": (core[0], min(b[0] for b in boxes)), "east": (max(b[2] for b in boxes), core[2])}
    text = ""
    for strip, (low, high) in strips.items():
        units = setup.get("%s_units" % strip, "").split()
        cells = 0.0
        macros = 0.0
        for component in design["components"].values():
            master = masters.get(component["master"])
            if master is None or is_tap(masters, component["master"]):
                continue
            area = master["size"][0] * master["size"][1]
            if is_block(masters, component["master"]):
                if component["x"] is not None and low <= component["x"] < high:
                    macros += area
            elif component["name"].split(".")[0] in units:
                cells += area
        room = (high - low) * (core[3] - core[1]) - macros
        text += ", %s strip %.1f um wide at %.1f %%" % (strip, high - low, 100.0 * cells / room)
    return text


def check_outline(level, design, result):
    aspect = LEVELS[level].get("aspect")
    if design["die"] is None:
        result.add("outline", False, "no die in %s" % design["path"])
        return
    x1, y1, x2, y2 = design["die"]
    width = x2 - x1
    height = y2 - y1
    if height <= 0:
        result.add("outline", False, "die of no height in %s" % design["path"])
        return
    message = "die %.3f x %.3f um, %.1f um2, %.3f to 1" % (width, height, width * height, width / height)
    if aspect is None:
        result.add("outline", True, message + " (no aspect at this level)")
        return
    ok = abs(width / height / aspect - 1.0) <= ASPECT_TOLERANCE
    result.add("outline", ok, message + ", required %.1f to 1 within %.0f %%" % (aspect, 100 * ASPECT_TOLERANCE))


def check_halos(level, design, masters, setup, result):
    halo_x, halo_y = (float(v) for v in setup["macro_halo"].split())
    problems = []
    blocks = [c for c in design["components"].values() if is_block(masters, c["master"])]
    if not blocks:
        result.add("halos", False, "no macros in %s" % design["path"])
        return
    for component in blocks:
        if component["x"] is None:
            problems.append("%s is not placed" % component["name"])
            continue
        kept = grow(macro_box(component, masters), halo_x - 1e-3, halo_y - 1e-3)
        if component["master"] != "ctt_slice":
            halo = component["halo"]
            if halo is None or halo[0] < halo_x - 1e-6 or halo[1] < halo_y - 1e-6:
                problems.append("%s has halo %s, less than %.2f x %.2f" % (component["name"], halo, halo_x, halo_y))
        for row in design["rows"]:
            box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 0.27)
            if overlaps(box, kept):
                problems.append("a row at (%.2f, %.2f) enters the keep-out of %s" % (row["x"], row["y"], component["name"]))
                break
    placed = [c for c in design["components"].values()
              if c["x"] is not None and not is_block(masters, c["master"]) and c["master"] in masters]
    for component in blocks:
        if component["x"] is None:
            continue
        kept = grow(macro_box(component, masters), halo_x - 1e-3, halo_y - 1e-3)
        for cell in placed:
            width, height = masters[cell["master"]]["size"]
            if overlaps((cell["x"], cell["y"], cell["x"] + width, cell["y"] + height), kept):
                problems.append("cell %s stands in the keep-out of %s" % (cell["name"], component["name"]))
                break
    result.add("halos", not problems, "; ".join(problems[:6]) if problems else
               "%d macros keep %.2f x %.2f um free of rows and cells" % (len(blocks), halo_x, halo_y))


def check_pins(level, design, masters, setup, result, spec):
    die = design["die"]
    problems = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = base_port(name)
        if port not in spec:
            problems.append("%s is not in the port table" % name)
            continue
        if not pin["ports"]:
            problems.append("%s is not placed" % name)
            continue
        edge = edge_of(pin["ports"][0], die)
        checked += 1
        if edge != spec[port][0]:
            problems.append("%s on edge %s, not %s" % (name, edge, spec[port][0]))
    missing = sorted(set(spec) - {base_port(n) for n in design["pins"]})
    if missing:
        problems.append("ports missing: %s" % " ".join(missing))
    if level == "slice" and "clk_core" in design["pins"] and design["pins"]["clk_core"]["ports"]:
        middle = (die[0] + die[2]) / 2
        x = design["pins"]["clk_core"]["ports"][0]["x"]
        if abs(x - middle) > 2.0:
            problems.append("clk_core at x %.2f, not in the middle of the south edge (%.2f)" % (x, middle))
    result.add("pins", not problems and checked > 0, "; ".join(problems[:8]) if problems else
               "%d pins on the edges of the port table" % checked)


def check_macros_slice(design, masters, setup, result):
    groups = setup["bank_groups"].split()
    channel = float(setup["bank_channel"])
    problems = []
    pairs = {}
    for component in design["components"].values():
        if component["master"] != setup["bank_master"]:
            continue
        for group in groups:
            match = re.search(r"%s_bank\W*(\d+)" % group, component["name"])
            if match:
                pairs.setdefault(group, {})[int(match.group(1))] = component
    centers = []
    for group in groups:
        banks = pairs.get(group, {})
        if sorted(banks) != [0, 1, 2, 3]:
            problems.append("%s banks %s, not 0 to 3" % (group, sorted(banks)))
            continue
        for low, high in ((0, 1), (2, 3)):
            west, east = sorted((banks[low], banks[high]), key=lambda c: c["x"])
            if west["x"] is None or east["x"] is None:
                problems.append("%s banks %d and %d are not placed" % (group, low, high))
                continue
            west_box = macro_box(west, masters)
            east_box = macro_box(east, masters)
            side_west = pin_side(masters[west["master"]], west["orient"])
            side_east = pin_side(masters[east["master"]], east["orient"])
            if side_west != "E" or side_east != "W":
                problems.append("%s and %s are not mirrored to face their channel (%s %s, pins %s %s)" % (
                    west["name"], east["name"], west["orient"], east["orient"], side_west, side_east))
            gap = east_box[0] - west_box[2]
            if gap < channel - 0.1:
                problems.append("channel of %s banks %d and %d is %.2f um, less than %.2f" % (group, low, high, gap, channel))
            if abs(west_box[1] - east_box[1]) > 0.1:
                problems.append("%s banks %d and %d stand at different heights" % (group, low, high))
        if all(banks[n]["x"] is not None for n in range(4)):
            south = max(macro_box(banks[n], masters)[3] for n in (0, 1))
            north = min(macro_box(banks[n], masters)[1] for n in (2, 3))
            if south > north:
                problems.append("%s banks 0 and 1 do not stand south of 2 and 3" % group)
            centers.append((group, min(banks[n]["x"] for n in range(4))))
    order = [group for group, _ in sorted(centers, key=lambda item: item[1])]
    if len(order) == len(groups) and order != groups:
        problems.append("bank pairs run %s from west to east, not %s" % (" ".join(order), " ".join(groups)))
    result.add("macros", not problems, "; ".join(problems[:6]) if problems else
               "%d bank pairs mirrored round their channels, %s from west to east" % (
                   2 * len(groups), " ".join(groups)))


def check_macros_top(design, masters, setup, result):
    problems = []
    slices = sorted((c for c in design["components"].values() if c["master"] == setup["slice_master"]),
                    key=lambda c: c["name"])
    count = int(setup["slice_count"])
    if len(slices) != count:
        problems.append("%d slices, not %d" % (len(slices), count))
    previous = None
    for index, component in enumerate(slices):
        if component["name"] != "u_slice%d" % index:
            problems.append("slice %d is named %s" % (index, component["name"]))
        if component["x"] is None:
            problems.append("%s is not placed" % component["name"])
            continue
        if component["orient"] != "N":
            problems.append("%s is %s, not R0" % (component["name"], component["orient"]))
        box = macro_box(component, masters)
        if previous is not None:
            gap = box[0] - previous[2]
            if gap < 0 or gap > CHANNEL_MAX + 1e-6:
                problems.append("channel west of %s is %.2f um, not 0 to %g" % (component["name"], gap, CHANNEL_MAX))
            if abs(box[1] - previous[1]) > 1e-6:
                problems.append("%s stands off the row of slices" % component["name"])
        previous = box
    if previous is not None:
        for component in design["components"].values():
            if is_block(masters, component["master"]) and component["master"] != setup["slice_master"]:
                if component["x"] is None or macro_box(component, masters)[0] < previous[2]:
                    problems.append("%s is not in the east strip" % component["name"])
    blocks = sorted((c for c in design["components"].values()
                     if is_block(masters, c["master"]) and c["x"] is not None), key=lambda c: c["name"])
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            if overlaps(grow(macro_box(first, masters), BLOCK_GAP_MIN, BLOCK_GAP_MIN), macro_box(second, masters)):
                problems.append("%s and %s stand less than %g um apart" % (first["name"], second["name"], BLOCK_GAP_MIN))
    result.add("macros", not problems, "; ".join(problems[:6]) if problems else
               "%d slices R0 in one row west to east, channels at most 12 um, memories in the east strip, "
               "blocks at least %g um apart" % (count, BLOCK_GAP_MIN))


def trace_clock(design, masters, drivers, net, depth=0):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    if depth > 64 or net not in drivers:
        return None
    instance, pin = drivers[net]
    if instance == "PIN":
        return pin
    master = design["components"][instance]["master"]
    inputs = {"ICG": "CLK"}.get(master[:3])
    if inputs is None and re.match(r"^(BUF|INV|CKINV|HB)", master):
        inputs = "A"
    if inputs is None:
        return None
    upstream = design["pin_nets"].get((instance, inputs))
    return trace_clock(design, masters, drivers, upstream, depth + 1) if upstream else None


def next_element(design, loads, pin_nets, net, port_out, scan_flops):
    """The chain element fed by a net, or the scan output, through the
    buffers and inverters that repair may have put on the way."""
    seen = set()
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            if ("PIN", port_out) in design["nets"].get(current, []):
                return None, True
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                if pin == "SI" and instance in scan_flops:
                    return (instance, "QN"), False
                if pin == "B2" and instance.endswith("_scan_mux"):
                    return (instance[: -len("_scan_mux")], "QN"), False
                if pin == "D" and master.startswith("DLL") and instance.endswith("_lockup"):
                    return (instance, "Q"), False
                if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    following.append(pin_nets.get((instance, "Y")))
        frontier = [n for n in following if n]
        if not frontier:
            break
    return None, False


def check_scan(level, design, masters, setup, result):
    if not design["nets"]:
        result.add("scan", False, "no nets in %s" % design["path"])
        return
    pin_nets = {}
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                if pin in design.get("inputs", ()):
                    drivers[net] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            if master is None or pin not in master["pins"]:
                continue
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    design["pin_nets"] = pin_nets

    sync_first = re.compile("^" + setup.get("sync_first_pattern", "").replace(".", r"\.").replace("*", ".*") + "$")
    # The spare scan flops wait off the chains, their inputs tied low
    spare = re.compile(r"^spare_\d+_\d+$")
    spare_flops = {n for n, c in design["components"].items()
                   if re.match(r"^SDF[HL]x", c["master"]) and spare.match(n)}
    scan_flops = {n for n, c in design["components"].items()
                  if re.match(r"^SDF[HL]x", c["master"]) and n not in spare_flops}
    muxed = {n for n in design["components"] if n + "_scan_mux" in design["components"]}
    plain = {n for n, c in design["components"].items() if re.match(r"^DFF", c["master"]) and n not in muxed}
    problems = []
    stray = sorted(n for n in plain if not sync_first.match(n.replace("\\", "")))
    if stray:
        problems.append("%d flops are neither on a chain nor a synchronizer's first stage, such as %s" % (
            len(stray), stray[0]))
    scanned_first = sorted(n for n in scan_flops | muxed if sync_first.match(n.replace("\\", "")))
    if scanned_first:
        problems.append("synchronizer first stages are scan flops, such as %s" % scanned_first[0])

    on_chain = {}
    chains = []
    index = 0
    while ("scan_in[%d]" % index) in design["pins"] and index < 64:
        port_in, port_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        net = pin_nets.get(("PIN", port_in))
        members = []
        clocks = set()
        lockups = 0
        reached = False
        for _ in range(100000):
            if net is None:
                break
            step, reached = next_element(design, loads, pin_nets, net, port_out, scan_flops)
            if reached or step is None:
                break
            instance, out = step
            if instance.endswith("_lockup"):
                lockups += 1
            else:
                if instance in on_chain:
                    problems.append("%s is on chains %d and %d" % (instance, on_chain[instance], index))
                    break
                on_chain[instance] = index
                members.append(instance)
                clocks.add(trace_clock(design, masters, drivers, pin_nets.get((instance, "CLK"))))
            net = pin_nets.get((instance, out))
        if not reached:
            problems.append("chain %d from %s does not reach %s" % (index, port_in, port_out))
        if len(clocks) > 1 and lockups == 0:
            problems.append("chain %d mixes clocks %s without a lockup latch" % (index, sorted(map(str, clocks))))
        chains.append({"index": index, "length": len(members), "clocks": clocks, "lockups": lockups})
        index += 1
        if level == "top" and index >= 4:
            break

    missing = sorted((scan_flops | muxed) - set(on_chain))
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    wanted = LEVELS[level]["chains"]
    found = {}
    for chain in chains:
        if len(chain["clocks"]) == 1:
            clock = next(iter(chain["clocks"]))
            found[clock] = found.get(clock, 0) + 1
    if found != wanted:
        problems.append("chains by clock %s, not %s" % (found, wanted))
    enables = {}
    for instance in scan_flops:
        source = pin_nets.get((instance, "SE"))
        root = trace_clock(design, masters, drivers, source)
        enables[root] = enables.get(root, 0) + 1
    if set(enables) != {setup.get("scan_enable_port", "scan_en")}:
        problems.append("scan enables come from %s" % enables)
    for instance in spare_flops:
        if pin_nets.get((instance, "SE")) != pin_nets.get((instance, "SI")) or not pin_nets.get((instance, "SE")):
            problems.append("spare scan flop %s has its scan pins off its tie net" % instance)
            break
    summary = ", ".join("%d: %d flops on %s" % (c["index"], c["length"], "/".join(map(str, sorted(map(str, c["clocks"])))))
                        for c in chains)
    result.add("scan", not problems and bool(chains), "; ".join(problems[:6]) if problems else
               "%d chains stitched (%s), every scan flop on one but %d spares" % (
                   len(chains), summary, len(spare_flops)))


def reserved_tracks(setup, height):
    offset = float(setup["track_offset_m6"])
    pitch = float(setup["track_pitch_m6"]) * int(setup["reserved_every"])
    tracks = []
    y = offset
    while y < height:
        tracks.append(y)
        y += pitch
    return tracks


def check_layers(level, design, masters, setup, result, limits, abstract):
    problems = []
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    signal = re.match(r"^M(\d+)-M(\d+)$", setup.get("signal_layers", ""))
    if not signal or int(signal.group(2)) != top_layer:
        problems.append("flow routes signals on %s, the limit is M%d" % (setup.get("signal_layers"), top_layer))
    for name, pin in design["pins"].items():
        for port in pin["ports"]:
            number = layer_number(port["layer"])
            limit = supply_layer if pin["use"] in ("POWER", "GROUND") else top_layer
            if number is None or number > limit:
                problems.append("pin %s on %s" % (name, port["layer"]))
                break
    layers = {}
    for wire in design["specialnets"]:
        layers[wire["layer"]] = layers.get(wire["layer"], 0) + 1
        number = layer_number(wire["layer"])
        if number is not None and number > supply_layer:
            problems.append("supply strap on %s above M%d" % (wire["layer"], supply_layer))
            break
    if not layers:
        problems.append("no supply straps")
    if level == "top":
        for layer in ("M8", "M9"):
            if layers.get(layer, 0) == 0:
                problems.append("no supply straps on %s" % layer)
    if level == "slice":
        height = design["die"][3]
        tracks = reserved_tracks(setup, height)
        half = float(setup["track_pitch_m6"]) / 4
        layer = setup["reserved_layer"]
        straps = [w for w in design["specialnets"] if w["layer"] == layer]
        for wire in straps:
            for y in tracks:
                if wire["box"][1] < y + half - 1e-6 and wire["box"][3] > y - half + 1e-6:
                    problems.append("%s strap at y %.3f on the reserved track %.3f" % (wire["net"], wire["box"][1], y))
                    break
        closed = [b for b in design["blockages"] if b["layer"] == layer]
        closed_tracks = sum(1 for y in tracks if any(b["box"][1] <= y - half + 1e-6 and b["box"][3] >= y + half - 1e-6
                                                   for b in closed))
        if closed_tracks != len(tracks):
            problems.append("%d of %d reserved tracks are closed to the slice's routing" % (closed_tracks, len(tracks)))
        if abstract is not None:
            macro = abstract.get(LEVELS[level]["design"])
            if macro is None:
                problems.append("abstract has no macro %s" % LEVELS[level]["design"])
            else:
                spacing = float(setup["track_pitch_m6"]) / 2
                blocked = 0
                for obs_layer, box in macro["obs"]:
                    number = layer_number(obs_layer)
                    if number is not None and number > top_layer:
                        problems.append("abstract obstructs %s" % obs_layer)
                    if obs_layer != layer:
                        continue
                    for y in tracks:
                        if box[1] < y + half + spacing - 1e-6 and box[3] > y - half - spacing + 1e-6:
                            blocked += 1
                if blocked:
                    problems.append("abstract obstructs %d reserved M6 tracks" % blocked)
        message = "signals to M%d, straps on %s, %d reserved %s tracks free of straps and closed to the slice" % (
            top_layer, " ".join(sorted(layers)), len(tracks), layer)
    else:
        message = "signals to M%d, straps on %s" % (top_layer, " ".join(sorted(layers)))
    result.add("layers", not problems, "; ".join(problems[:6]) if problems else message)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--abstract", help="abstract LEF of the slice")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--checks", default=",".join(ALL_CHECKS))
    args = parser.parse_args()

    level = LEVELS[args.level]
    checks = [c for c in args.checks.split(",") if c]
    unknown = set(checks) - set(ALL_CHECKS)
    if unknown:
        parser.error("unknown checks: %s" % " ".join(sorted(unknown)))

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, "fakeregfile_128x64.lef"), os.path.join(lef_dir, "fakeram7_64x256.lef")]
    lefs += args.lef
    result = Result()
    for path in lefs + [args.floorplan] + ([args.placed] if args.placed else []):
        if not os.path.exists(path):
            result.add("inputs", False, "missing %s" % path)
    if args.abstract and not os.path.exists(args.abstract):
        result.add("inputs", False, "missing %s" % args.abstract)
    if result.failed():
        report(result)
        return 1

    masters = read_lef(lefs)
    abstract = read_lef([args.abstract]) if args.abstract else None
    setup = read_setup(os.path.join(ROOT, level["setup"]))
    with open(os.path.join(ROOT, level["limits"]), "rb") as stream:
        limits = tomllib.load(stream)
    spec = read_spec_ports(os.path.join(ROOT, "doc", "spec.rst"), level["spec_section"])
    if not spec:
        result.add("inputs", False, "no port table in section %s of doc/spec.rst" % level["spec_section"])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed) if args.placed else None
    if placed is not None:
        placed["inputs"] = {n for n in placed["pins"] if spec.get(base_port(n), ("", ""))[1] == "in"}

    for check in checks:
        if check == "outline":
            check_outline(args.level, placed or floorplan, result)
        elif check == "utilization":
            check_utilization(args.level, floorplan, masters, setup, result)
        elif check == "halos":
            check_halos(args.level, placed or floorplan, masters, setup, result)
        elif check == "pins":
            check_pins(args.level, placed or floorplan, masters, setup, result, spec)
        elif check == "macros":
            if args.level == "slice":
                check_macros_slice(placed or floorplan, masters, setup, result)
            else:
                check_macros_top(placed or floorplan, masters, setup, result)
        elif check == "scan":
            if placed is None:
                result.add("scan", False, "no placed DEF given")
            else:
                check_scan(args.level, placed, masters, setup, result)
        elif check == "layers":
            check_layers(args.level, placed or floorplan, masters, setup, result, limits, abstract)
    report(result)
    return 1 if result.failed() else 0


def report(result):
    for check, ok, message in result.items:
        print("%-4s %-12s %s" % ("PASS" if ok else "FAIL", check, message))
    print("check_floorplan: %s" % ("FAIL" if result.failed() else "PASS"))


if __name__ == "__main__":
    sys.exit(main())
