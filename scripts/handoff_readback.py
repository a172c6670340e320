#!/usr/bin/env python3
# --------------------------------------------------------------------------
# handoff_readback.py
# Hand-off stream read back against its abstract
# --------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def read_abstract(path, macro):
    """Size, origin and pin rectangles of one macro of a LEF file"""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                if words[0] == "POLYGON" or layer is None:
                    raise ValueError(f"{path}:{number}: pin {pin} has a shape this check does not read")
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        raise ValueError(f"{path} holds no macro {macro} with a SIZE")
    return size, origin, pins


def read_layer_map(path):
    """GDS layer and datatype of each LEF layer and purpose in a technology file"""
    root = ElementTree.parse(path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise ValueError(f"{path} has no LEF/DEF layer map")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([^' ]+) : (\d+)/(\d+)'", text)}


def check_outline(cell, size, origin):
    expected = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    found = cell.dbbox()
    tolerance = cell.layout().dbu
    equal = all(abs(a - b) <= tolerance for a, b in zip(
        (found.left, found.bottom, found.right, found.top),
        (expected.left, expected.bottom, expected.right, expected.top)))
    state = "PASS" if equal else "FAIL"
    print(f"{state} size: {cell.name} spans {found.width():.3f} x {found.height():.3f} um at "
          f"({found.left:.3f}, {found.bottom:.3f}), the abstract {size[0]:.3f} x {size[1]:.3f} um")
    return equal


def check_pins(cell, pins, layer_map):
    layout = cell.layout()
    tolerance = layout.dbu
    missing = []
    by_shape = 0
    by_label = 0
    rects = 0
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            missing.append(f"{pin} (no shape in the abstract)")
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            rects += 1
            area = db.DBox(x0 - tolerance, y0 - tolerance, x1 + tolerance, y1 + tolerance)
            search = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
            found = None
            if f"{layer}.PIN" in layer_map:
                index = layout.find_layer(*layer_map[f"{layer}.PIN"])
                if index is not None:
                    for shape in cell.shapes(index).each_overlapping(search):
                        if shape.property(1) == pin and shape.dbbox().inside(area):
                            found = "shape"
                            break
            if found is None and f"{layer}.LABEL" in layer_map:
                index = layout.find_layer(*layer_map[f"{layer}.LABEL"])
                if index is not None:
                    for shape in cell.shapes(index).each_overlapping(search):
                        if shape.is_text() and shape.text_string == pin and area.contains(shape.text_dpos):
                            found = "label"
                            break
            if found == "shape":
                by_shape += 1
            elif found == "label":
                by_label += 1
            else:
                missing.append(f"{pin} on {layer} at ({x0:.3f}, {y0:.3f}, {x1:.3f}, {y1:.3f})")
    state = "FAIL" if missing else "PASS"
    print(f"{state} pins: {len(pins)} pins, {rects} rectangles, {by_shape} matched by a pin shape, "
          f"{by_label} by a label, {len(missing)} unmatched")
    for entry in missing[:20]:
        print(f"  unmatched {entry}")
    if len(missing) > 20:
        print(f"  and {len(missing) - 20} more")
    return not missing


def cell_contents(cell):
    layout = cell.layout()
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter(instance.cell.name for instance in cell.each_inst())
    return shapes, children, cell.dbbox()


def check_merge(top, name, block_path):
    layout = top.layout()
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    cell = layout.cell(name)
    block = db.Layout()
    block.read(block_path)
    reference = block.cell(name)
    if cell is None or placed == 0 or reference is None:
        print(f"FAIL merge: {name} is not placed in {top.name}, or not the top of {block_path}")
        return False
    shapes, children, box = cell_contents(cell)
    expected_shapes, expected_children, expected_box = cell_contents(reference)
    differ = sorted(key for key in set(shapes) | set(expected_shapes) if shapes[key] != expected_shapes[key])
    equal = not differ and children == expected_children and box == expected_box
    state = "PASS" if equal else "FAIL"
    print(f"{state} merge: {name} placed {placed} times, {sum(shapes.values())} shapes on {len(shapes)} layers "
          f"and {sum(children.values())} instances, against {sum(expected_shapes.values())}, "
          f"{len(expected_shapes)} and {sum(expected_children.values())} in the block's stream")
    for key in differ[:10]:
        print(f"  layer {key[0]}/{key[1]}: {shapes[key]} shapes, the block's stream {expected_shapes[key]}")
    if children != expected_children:
        print("  the instances differ from the block's stream")
    if box != expected_box:
        print(f"  the outline {box} differs from the block's stream {expected_box}")
    return equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--block", help="cell of a hardened block merged into the stream")
    parser.add_argument("--block-gds", help="the block's own stream")
    args = parser.parse_args()

    try:
        size, origin, pins = read_abstract(args.lef, args.cell)
        layer_map = read_layer_map(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL read: {error}")
        sys.exit(2)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        print(f"FAIL read: the stream's top cells are {tops}, not {args.cell} alone")
        sys.exit(2)
    top = layout.top_cell()
    print(f"readback: {args.gds}, {layout.cells()} cells, abstract {args.lef}")

    passed = check_outline(top, size, origin)
    passed &= check_pins(top, pins, layer_map)
    if args.block:
        passed &= check_merge(top, args.block, args.block_gds)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
