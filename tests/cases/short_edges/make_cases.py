#!/usr/bin/env python3
# --------------------------------------------------------------------------
# make_cases.py
# Test layout of the M1 to M3 spacing rules by edge length
# --------------------------------------------------------------------------
"""Writes a layout with one pair of shapes for each rule of
scripts/short_edges.drc on each of M1, M2 and M3: one gap a nanometre
short of the rule, which must be reported, and one at the rule, which
must not. Two faults of the kind the flow's deck does find follow: M5 ends
30 nm apart (M5.S.2) and two V4 cuts 24 nm apart (V4.S.1-2-3), both within
their metal. Prints the expected marker count of each rule, one line each,
as DECK:RULE COUNT.

Usage: make_cases.py OUT.gds > expected.txt
"""

import sys

import klayout.db as kdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
ROW = 2000  # nm between cases


def cases():
    """(rule, limit, shapes(gap)) where shapes gives two boxes in nm"""
    return [
        # both edges long: side to side, 18 nm
        ("S.1", 18, lambda g: [(0, 0, 1000, 18), (0, 18 + g, 1000, 36 + g)]),
        # an 18 nm tip facing a long side, 25 nm
        ("S.2", 25, lambda g: [(0, 0, 500, 18), (500 + g, -300, 800 + g, 300)]),
        # two 30 nm tips, 27 nm
        ("S.3", 27, lambda g: [(0, 0, 500, 30), (500 + g, 0, 1000 + g, 30)]),
        # two 18 nm tips, 31 nm
        ("S.4", 31, lambda g: [(0, 0, 500, 18), (500 + g, 0, 1000 + g, 18)]),
        # a 30 nm tip facing an 18 nm one, 31 nm
        ("S.5", 31, lambda g: [(0, 0, 500, 30), (500 + g, 6, 1000 + g, 24)]),
        # corner to corner, 20 nm: legs of 14 nm are 19.8 nm apart, legs of
        # 15 nm 21.2 nm, so the limit given here is the leg
        ("S.6", 15, lambda g: [(0, 0, 500, 40), (500 + g, 40 + g, 1000 + g, 80 + g)]),
    ]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SHORT_EDGES")
    expected = {}
    y = 0
    for name, number in LAYERS.items():
        index = layout.layer(number, 0)
        for rule, limit, shapes in cases():
            for x, gap, count in ((0, limit - 1, 1), (3000, limit, 0)):
                for box in shapes(gap):
                    x0, y0, x1, y1 = box
                    top.shapes(index).insert(kdb.Box(x + x0, y + y0, x + x1, y + y1))
                key = f"short_edges:{name}.{rule}"
                expected[key] = expected.get(key, 0) + count
            y += ROW
    # The flow deck's own faults, beside the cases above
    m4, v4, m5 = (layout.layer(number, 0) for number in (40, 45, 50))
    top.shapes(m5).insert(kdb.Box(6000, 0, 6024, 1000))
    top.shapes(m5).insert(kdb.Box(6000, 1030, 6024, 2000))
    expected["flow:M5.S.2"] = 2
    for x in (6000, 6048):
        top.shapes(v4).insert(kdb.Box(x, 4000, x + 24, 4024))
        top.shapes(m5).insert(kdb.Box(x, 3900, x + 24, 4124))
    top.shapes(m4).insert(kdb.Box(5900, 4000, 6200, 4024))
    expected["flow:V4.S.1-2-3"] = 1
    layout.write(sys.argv[1])
    for rule, count in expected.items():
        print(rule, count)


if __name__ == "__main__":
    main()
