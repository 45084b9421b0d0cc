"""Checks that a level's abstract obstructs its metal and cuts beyond its outline.

Each shape of CELL in GDS on a routing or cut layer that lies beyond the
outline (the LEF's SIZE) must lie under the LEF's obstructions or pin shapes
of its layer. Prints one CHECK line and exits 1 if a shape is left bare, 2
if an input can't be read.
Run: python3 flow/handoff/check_edges.py --lef L --gds G --cell C --name N
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import abstract_edges  # noqa: E402

import klayout.db as db  # noqa: E402


def lef_rects(text, cell):
    """Obstruction and pin rectangles of the macro, by layer, in um."""
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    found, layer = {}, None
    for line in macro.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            values = [float(value) for value in words[1:5] if value != ";"]
            found.setdefault(layer, []).append(db.DBox(*values))
        elif words[:1] in (["PIN"], ["OBS"], ["END"]):
            layer = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    try:
        text = open(args.lef).read()
    except OSError as error:
        print(f"CHECK {args.name}_beyond_outline - 0 FAIL (cannot read the LEF: {error})")
        return 2
    rects = lef_rects(text, args.cell)
    if rects is None:
        print(f"CHECK {args.name}_beyond_outline - 0 FAIL (no MACRO {args.cell} in {args.lef})")
        return 2
    width, height = abstract_edges.size_of(text)
    try:
        layout, cell = abstract_edges.read_cell(args.gds, args.cell)
    except (RuntimeError, SystemExit) as error:
        print(f"CHECK {args.name}_beyond_outline - 0 FAIL (cannot read the GDS: {error})")
        return 2
    shapes = abstract_edges.beyond(layout, cell, width, height)
    bare, total = [], 0
    for layer, boxes in shapes.items():
        cover, placed = db.Region(), db.Region()
        for box in rects.get(layer, []):
            cover.insert(box.to_itype(layout.dbu))
        for box in boxes:
            placed.insert(box.to_itype(layout.dbu))
        total += len(boxes)
        left = placed.interacting(placed - cover)
        bare += [(layer, polygon.bbox().to_dtype(layout.dbu)) for polygon in left.each()]
    where = "; first " + ", ".join(f"{layer} {box.left:g},{box.bottom:g},{box.right:g},{box.top:g}"
                                    for layer, box in bare[:3]) if bare else ""
    print(f"CHECK {args.name}_beyond_outline {len(bare)} 0 {'FAIL' if bare else 'PASS'} "
          f"({total} shapes beyond the outline of {width:g} x {height:g} um, {len(bare)} not obstructed{where})")
    return 1 if bare else 0


if __name__ == "__main__":
    sys.exit(main())
