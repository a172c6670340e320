#!/usr/bin/env python3
# --------------------------------------------------------------------------
# netlist_rewire.py
# Copy of a netlist with listed pins reconnected
# --------------------------------------------------------------------------
#
# Each line of the edit file is one of
#   instance NAME PIN VALUE    pin PIN of instance NAME (netlist name, no
#                              escape) goes to VALUE
#   driver PORT PIN VALUE      the same on the cell whose output drives PORT
# where VALUE is a net, a constant such as 1'b0, or "open".

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"netlist_rewire: {message}")
    sys.exit(1)


def instance_pattern(name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    return re.compile(r"^ *\w+ +" + re.escape(escaped) + r" *\(", re.M)


def rewire(text, start, pin, value):
    end = text.index(";", start)
    block = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    if not connection.search(block):
        fail(f"no pin {pin} on the instance at offset {start}")
    block = connection.sub("." + pin + "(" + ("" if value == "open" else value) + ")", block, count=1)
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    for line in Path(args.edits).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] not in ("instance", "driver"):
            fail(f"unparsed line: {line}")
        kind, name, pin, value = words
        if kind == "instance":
            match = instance_pattern(name).search(text)
            if not match:
                fail(f"no instance {name}")
        else:
            match = None
            for output in re.finditer(r"\.(Y|Q|QN|H|L|GCLK|SN|CON)\(" + re.escape(name) + r"\)", text):
                match = list(re.finditer(r"^ *\w+ +\S+ *\(", text[:output.start()], re.M))[-1]
                break
            if not match:
                fail(f"no cell drives {name}")
        text = rewire(text, match.start(), pin, value)
        print(f"netlist_rewire: {kind} {name} pin {pin} -> {value}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
