#!/usr/bin/env python3
# --------------------------------------------------------------------------
# drop_port.py
# Takes one output port off a netlist's top module
# --------------------------------------------------------------------------
"""Reads a structural netlist on standard input and writes it with the port
taken out of the top module's header and declared as a wire, so that its
drivers stay and nothing outside can see it. eqcheck compares scan netlists
without their scan outputs in this way."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()
    text = sys.stdin.read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_port.py: no module {args.top}")
    ports = [p.strip() for p in found.group(2).split(",")]
    kept = [p for p in ports if p != args.port]
    if len(kept) != len(ports) - 1:
        sys.exit(f"drop_port.py: {args.port} is not a port of {args.top}")
    body_start = found.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    name = re.escape(args.port)
    output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;[^\n]*\n", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
    if not output.search(body):
        sys.exit(f"drop_port.py: no output declaration of {args.port}")
    if wire.search(body):
        body = output.sub("", body, count=1)
    else:
        body = output.sub(lambda m: m.group(1) + "wire" + m.group(2) + args.port + ";\n", body, count=1)
    sys.stdout.write(text[:found.start(2)] + ", ".join(kept) + text[found.end(2):body_start] + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
