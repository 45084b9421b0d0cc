"""The top's copy of the slice abstract.

The slice's abstract bloats its obstructions 0.023 um past the south and
north edges, over the approach to every pin, and the router then finds no
access point. The copy clips them to the outline, and then adds, as
obstructions of their own layers, the slice's real metal and cuts that lie
beyond the outline: the half of each edge rail and the supply vias on it.
Without them the top's router does not see those shapes, and can draw its
wires closer to them than the kit's spacing.

Run: python3 flow/scb_top/slice_lef.py SLICE.lef SLICE.gds CELL OUT.lef
"""
import re
import sys

import klayout.db as db

# GDS layer of each routing and cut layer of the technology LEF
LEF_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
              21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
DRAWN = 0


def size_of(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("slice_lef: no SIZE in the abstract")
    return float(size.group(1)), float(size.group(2))


def clip(text, width, height):
    start = text.find("\n  OBS")
    if start < 0:
        sys.exit("slice_lef: no OBS in the abstract")
    end = text.find("\n  END", start)

    def bound(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    number = r"(-?[\d.]+)"
    block = re.sub(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;", bound, text[start:end])
    return text[:start] + block, text[end:]


def beyond(gds, cell_name, width, height):
    """The cell's shapes outside (0, 0, width, height), as rectangles by LEF layer."""
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(cell_name):
        sys.exit(f"slice_lef: {gds} has no cell {cell_name}")
    cell = layout.cell(cell_name)
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN or info.layer not in LEF_LAYERS:
            continue
        outside = (db.Region(cell.begin_shapes_rec(index)) - outline).merged()
        boxes = []
        for polygon in outside.each():
            for part in polygon.decompose_trapezoids() if not polygon.is_box() else [polygon]:
                boxes.append(part.bbox().to_dtype(layout.dbu))
        if boxes:
            found[LEF_LAYERS[info.layer]] = sorted(boxes, key=lambda box: (box.bottom, box.left))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, gds, cell_name, target = sys.argv[1:5]
    with open(source) as file:
        text = file.read()
    width, height = size_of(text)
    head, tail = clip(text, width, height)
    added = beyond(gds, cell_name, width, height)
    if not added:
        sys.exit(f"slice_lef: {gds} has no shape beyond the outline of {cell_name}; is it the slice's layout?")
    lines = []
    for layer, boxes in added.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;" for box in boxes]
    with open(target, "w") as file:
        file.write(head + "\n" + "\n".join(lines) + tail)
    print(f"slice_lef: {sum(map(len, added.values()))} shapes beyond the outline added on {', '.join(added)}")


if __name__ == "__main__":
    main()
