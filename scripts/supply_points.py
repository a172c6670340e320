#!/usr/bin/env python3
# --------------------------------------------------------------------------
# supply_points.py
# Copies the floorplan's feed points into the top configuration
# --------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# Begin of the feed points written by make supply-points"
END = "# End of the feed points"

OPEN = re.compile(r"^sources\.(\w+) = \[$")
POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]')
POINTS = re.compile(r'^\s*(\[\s*"\w+"\s*,\s*-?[0-9.]+\s*,\s*-?[0-9.]+\s*\]\s*,?\s*)+$')


class Unparsed(Exception):
    pass


def parse(lines, source, first_line=1):
    """{net: [(layer, x, y), ...]} of sources lines, or Unparsed at the first line it can't read."""
    points = {}
    net = None
    for number, line in enumerate(lines, first_line):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        opened = OPEN.match(text)
        if opened and net is None:
            net = opened.group(1)
            if net in points:
                raise Unparsed(f"{source}:{number}: sources.{net} is given twice")
            points[net] = []
        elif text == "]" and net is not None:
            net = None
        elif net is not None and POINTS.match(text):
            points[net] += [(layer, float(x), float(y)) for layer, x, y in POINT.findall(text)]
        else:
            raise Unparsed(f"{source}:{number}: unparsed line: {text[:80]}")
    if net is not None:
        raise Unparsed(f"{source}: sources.{net} is not closed")
    for net in ("VDD", "VSS"):
        if not points.get(net):
            raise Unparsed(f"{source} holds no {net} sources")
    return points


def read_fragment(path):
    with open(path) as stream:
        text = stream.read()
    return text.strip(), parse(text.splitlines(), path)


def config_section(path):
    """The text of CONFIG, and the start and end offsets of its feed point lines."""
    with open(path) as stream:
        text = stream.read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        raise Unparsed(f"{path} has no feed point markers")
    return text, start, stop


def differences(floorplan, committed):
    found = []
    for net in sorted(set(floorplan) | set(committed)):
        wanted = sorted(floorplan.get(net, []))
        held = sorted(committed.get(net, []))
        missing = sorted(set(wanted) - set(held))
        extra = sorted(set(held) - set(wanted))
        if len(wanted) != len(held):
            found.append(f"{net}: {len(held)} points committed, {len(wanted)} in the floorplan")
        found += [f"{net}: {layer} at ({x:.3f}, {y:.3f}) missing" for layer, x, y in missing[:5]]
        found += [f"{net}: {layer} at ({x:.3f}, {y:.3f}) not in the floorplan" for layer, x, y in extra[:5]]
    return found


def check(args):
    try:
        _, floorplan = read_fragment(args.fragment)
        text, start, stop = config_section(args.config)
        section = text[start:stop].splitlines()[1:]
        committed = parse(section, args.config, text.count("\n", 0, start) + 2)
    except (OSError, Unparsed) as error:
        print(f"FAIL supply-points: cannot check: {error}")
        return 1
    found = differences(floorplan, committed)
    count = sum(len(points) for points in committed.values())
    for line in found:
        print(f"  {line}")
    if found:
        print(f"FAIL supply-points: {args.config} differs from {args.fragment}")
        return 1
    print(f"PASS supply-points: the {count} feed points of {args.config} equal {args.fragment}")
    return 0


def copy(args):
    try:
        fragment, points = read_fragment(args.fragment)
        text, start, stop = config_section(args.config)
    except (OSError, Unparsed) as error:
        sys.exit(f"supply_points: {error}")

    text = text[:start] + BEGIN + "\n" + fragment + "\n" + text[stop:]
    with open(args.config, "w") as stream:
        stream.write(text)
    count = sum(len(net_points) for net_points in points.values())
    print(f"supply_points: {count} feed points written to {args.config}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fragment")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="compare, and leave the configuration as it is")
    args = parser.parse_args()
    sys.exit(check(args) if args.check else copy(args))


if __name__ == "__main__":
    main()
