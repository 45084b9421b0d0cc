"""Writes the test layout of checks/drc/metal_spacing.drc and the markers
that each of its cases must give.

Each case lies in a box of its own, 2 um apart, in the top cell "cases". A
case lists the rules that must mark it; an empty list means that it is legal.
Run: python3 tests/cases/metal_spacing_cases.py OUT.gds OUT.json
"""
import json
import sys

import klayout.db as db

LEVELS = {"M1": 19, "M2": 20, "M3": 30}
W = 18  # nm, the least width


def rect(x0, y0, x1, y1):
    return (x0, y0, x1, y1)


def tip_to_side(gap, tip=W):
    """A vertical wire whose end, `tip` nm wide, faces the long side of a horizontal wire."""
    return [rect(0, 0, tip, 200), rect(-150, 200 + gap, 150 + tip, 200 + gap + W)]


def side_to_side(gap, run=200):
    return [rect(0, 0, W, run), rect(W + gap, 0, 2 * W + gap, run)]


def tip_to_tip(gap, one=W, other=W):
    return [rect(0, 0, one, 200), rect(0, 200 + gap, other, 400 + gap)]


def via_pad_below_strap(gap):
    """The shape found at the top's south edge of a slice: a wire's end under a wide pad."""
    return [rect(0, 0, W, 90), rect(3, 90 + gap, 93, 90 + gap + 34)]


# (name, layer, shapes in nm, rules that must mark it)
CASES = [
    ("side_18", "M3", side_to_side(18), []),
    ("side_16", "M3", side_to_side(16), ["S.1"]),
    ("tip_side_14", "M3", tip_to_side(14), ["S.1", "S.2"]),
    ("tip_side_20", "M3", tip_to_side(20), ["S.2"]),
    ("tip_side_25", "M3", tip_to_side(25), []),
    ("pad_14", "M3", via_pad_below_strap(14), ["S.1", "S.2"]),
    ("tip_tip_28", "M3", tip_to_tip(28), ["S.4"]),
    ("tip_tip_31", "M3", tip_to_tip(31), []),
    ("tip_tip_30w_26", "M3", tip_to_tip(26, 30, 30), ["S.3"]),
    ("tip_tip_30w_27", "M3", tip_to_tip(27, 30, 30), []),
    ("tip_tip_mixed_30", "M3", tip_to_tip(30, 30, W), ["S.5"]),
    ("tip_tip_mixed_31", "M3", tip_to_tip(31, 30, W), []),
    ("m2_tip_side_14", "M2", tip_to_side(14), ["S.1", "S.2"]),
    ("m1_side_16", "M1", side_to_side(16), ["S.1"]),
    ("m1_tip_side_20", "M1", tip_to_side(20), ["S.2"]),
]


def main():
    gds, expected = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cases")
    boxes = {}
    for at, (name, layer, shapes, rules) in enumerate(CASES):
        dx, dy = 2000 * (at % 5), 2000 * (at // 5)
        index = layout.layer(LEVELS[layer], 0)
        for x0, y0, x1, y1 in shapes:
            top.shapes(index).insert(db.DBox((x0 + dx) / 1000, (y0 + dy) / 1000, (x1 + dx) / 1000, (y1 + dy) / 1000))
        boxes[name] = {"box": [(dx - 600) / 1000, (dy - 600) / 1000, (dx + 1000) / 1000, (dy + 1000) / 1000],
                       "rules": [f"{layer}.{rule}" for rule in rules]}
    layout.write(gds)
    with open(expected, "w") as file:
        json.dump(boxes, file, indent=1)


if __name__ == "__main__":
    main()
