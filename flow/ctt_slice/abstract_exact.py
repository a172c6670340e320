#!/usr/bin/env python3
# --------------------------------------------------------------------------
# abstract_exact.py
# Holds the slice's abstract to its layout: writes the shapes that no
# obstruction covers as obstructions of their own, or checks that none is
# left
# --------------------------------------------------------------------------
"""The abstract that views.tcl writes keeps obstructions on M1 to M5 only,
has none on the cut layers, and stops them short of the edges that carry
pins, so that the top's router can reach those pins. Inside those bands,
and wherever a via lies near the open parts, the top's router would not see
the slice's own wires and vias.

Read against the streamed layout:
- metal on M1 to M6 that neither an obstruction nor a pin of its layer
  covers is written as an obstruction, but for metal that touches a pin of
  its layer, which is that pin's own net and stays open to it;
- a via is written as a cut obstruction unless the obstruction of one of
  its two metal layers covers it with the cut spacing all round, so that
  no via of the top can come nearer;
- a via on a pin's metal (a pin's own via, or one of the supply's under
  its M6 pins) cannot be an obstruction, which the router would read as a
  short to the pin: its other metal layer is obstructed instead, out to
  the cut spacing and within the slice, so that no via of the top can
  land beside it.

With --check nothing is written: the script fails if any such shape is
left, and prints each layer's figures either way.
"""

import argparse
import re
import sys

import klayout.db as kdb

# The platform's stream layers (its layer map, datatype 0)
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
CUT_LAYERS = {"V1": (21, "M1", "M2"), "V2": (25, "M2", "M3"), "V3": (35, "M3", "M4"),
              "V4": (45, "M4", "M5"), "V5": (55, "M5", "M6")}
# The largest cut spacing of the technology LEF on V1 to V5, in um
CUT_REACH = 0.034
# The top's M6 runs on the reserved tracks: the slice may have no M6 there
NO_NEW_OBSTRUCTION = {"M6"}


def read_lef(path, dbu):
    """Pin and obstruction rectangles of the abstract, by layer, as regions"""
    pins, obstructions = {}, {}
    section, layer = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("PIN "):
                section = pins
            elif text == "OBS":
                section = obstructions
            elif text.startswith("END ") and section is pins and not text.startswith("END PORT"):
                section = None
            match = re.match(r"LAYER\s+(\S+)", text)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
            if match and section is not None:
                box = kdb.DBox(*(float(value) for value in match.groups()))
                section.setdefault(layer, kdb.Region()).insert(box.to_itype(dbu))
    return pins, obstructions


def layout_region(layout, cell, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index)).merged()


def uncovered(layout, cell, pins, obstructions):
    """Shapes the abstract leaves out, by layer, as {layer: (shapes, region,
    pieces of pin metal left open, pin vias guarded)}"""
    result = {}
    pin_metal = {}
    for name, number in METAL_LAYERS.items():
        metal = layout_region(layout, cell, number)
        pin = pins.get(name, kdb.Region())
        left = metal - obstructions.get(name, kdb.Region()) - pin
        # Metal joined to a pin is the pin's own net
        own = left.interacting(pin) if not pin.is_empty() else kdb.Region()
        pin_metal[name] = (pin + own).merged()
        result[name] = [metal.count(), left - own, own.count(), 0]
    reach = int(round(CUT_REACH / layout.dbu))
    outline = kdb.Region(cell.bbox())
    for name, (number, low, high) in CUT_LAYERS.items():
        cuts = layout_region(layout, cell, number)
        cuts.merged_semantics = False
        shielded = kdb.Region()
        for metal in (low, high):
            shield = obstructions.get(metal, kdb.Region())
            if not shield.is_empty():
                shielded += cuts.inside(shield.sized(-reach))
        left = cuts - obstructions.get(name, kdb.Region())
        left.merged_semantics = False
        if not shielded.is_empty():
            left = left.not_inside(shielded.merged())
        on_low = left.interacting(pin_metal[low])
        on_high = left.interacting(pin_metal[high])
        # No obstruction reaches past the slice's edge: a via on pin metal
        # must lie a cut spacing inside it
        edge = (on_low + on_high).merged()
        edge.merged_semantics = False
        edge = edge.not_inside(outline.sized(-reach))
        for pin_cuts, other in ((on_low - on_high, high), (on_high - on_low, low)):
            if pin_cuts.is_empty():
                continue
            guard = (pin_cuts.sized(reach) & outline) - pin_metal[other] \
                - obstructions.get(other, kdb.Region())
            result[other][1] = (result[other][1] + guard).merged()
        # A via between the pin metal of both its layers is left out and
        # counted as such
        both = on_low & on_high
        result[name] = [cuts.count(), (left - on_low - on_high).merged(), 0,
                        (on_low + on_high).merged().count() - both.count(), (both + edge).merged()]
    return result


def rectangles(region, dbu):
    """Rectangles that make up a Manhattan region, in um"""
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit(f"abstract: a shape is not Manhattan: {piece}")
            boxes.append(piece.bbox().to_dtype(dbu))
    return boxes


def write_lef(source, target, additions):
    """Copies the abstract and adds the rectangles to its obstructions"""
    with open(source) as handle:
        lines = handle.readlines()
    out, in_obs, done = [], False, False
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            for layer, boxes in additions.items():
                if not boxes:
                    continue
                out.append(f"    LAYER {layer} ;\n")
                out.extend(f"     RECT  {b.left:.4f} {b.bottom:.4f} {b.right:.4f} {b.top:.4f} ;\n"
                           for b in boxes)
            in_obs, done = False, True
        out.append(line)
    if not done:
        sys.exit(f"abstract: {source} has no obstruction section")
    with open(target, "w") as handle:
        handle.writelines(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True, help="abstract to read")
    parser.add_argument("--gds", required=True, help="the slice's streamed layout")
    parser.add_argument("--out", help="abstract to write")
    parser.add_argument("--check", action="store_true", help="write nothing; fail on any shape left out")
    args = parser.parse_args()
    if not args.check and not args.out:
        parser.error("--out or --check")

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.top_cell()
    dbu = layout.dbu
    pins, obstructions = read_lef(args.lef, dbu)
    if not obstructions:
        sys.exit(f"abstract: no obstruction read from {args.lef}")
    if not pins:
        sys.exit(f"abstract: no pin read from {args.lef}")
    left = uncovered(layout, cell, pins, obstructions)

    failed = False
    additions = {}
    for name, entry in left.items():
        count, region, own, guarded = entry[:4]
        boxes = rectangles(region, dbu)
        area = region.area() * dbu * dbu
        notes = ""
        if own:
            notes += f", {own} pieces of pin metal left open"
        if guarded:
            notes += f", {guarded} vias on pin metal guarded on their other layer"
        print(f"abstract: {name}: {count} shapes, {len(boxes)} rectangles left out ({area:.4f} um2){notes}")
        for box in boxes[:3]:
            print(f"abstract:   {name} at {box}")
        if len(entry) > 4 and not entry[4].is_empty():
            print(f"abstract: {name}: {entry[4].count()} vias on pin metal that no obstruction can guard "
                  f"(pin metal on both layers, or within the cut spacing of the slice's edge)")
            failed = True
        if boxes and (args.check or name in NO_NEW_OBSTRUCTION):
            failed = True
        additions[name] = boxes
    if failed:
        print("FAIL abstract: it leaves out shapes of the layout")
        return 1
    if args.check:
        print("PASS abstract: every shape of the layout is covered")
        return 0
    write_lef(args.lef, args.out, additions)
    added = sum(len(boxes) for boxes in additions.values())
    print(f"abstract: {added} obstruction rectangles added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
