"""A block's metal and cuts that lie beyond its outline, for its abstract.

A block's edge rails are drawn on the outline, so half of each lies beyond
it, and so do the supply via pads on them. An abstract must obstruct them,
or a router above it can draw wires closer to them than the kit's spacing.

As a script: adds each shape of CELL in GDS that lies beyond the outline
(the LEF's SIZE, from the origin) to the OBS of LEF, as a rectangle of its
own layer, and writes OUT. With --clip it first clips the LEF's
obstructions to the outline.
Run: python3 flow/common/abstract_edges.py [--clip] LEF GDS CELL OUT
"""
import argparse
import re
import sys

import klayout.db as db

# GDS layer of each routing and cut layer of the technology LEF (drawing datatype 0)
LEF_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
              21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
DRAWN = 0


def um(value):
    """A coordinate in um as LEF text, to 0.1 nm, without trailing zeros."""
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def size_of(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("abstract_edges: no SIZE in the abstract")
    return float(size.group(1)), float(size.group(2))


def obs_span(text):
    start = text.find("\n  OBS")
    if start < 0:
        sys.exit("abstract_edges: no OBS in the abstract")
    return start, text.find("\n  END", start)


def clip(text, width, height):
    start, end = obs_span(text)

    def bound(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        return f"RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;"

    number = r"(-?[\d.]+)"
    block = re.sub(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;", bound, text[start:end])
    return text[:start] + block + text[end:]


def read_cell(gds, cell_name):
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(cell_name):
        sys.exit(f"abstract_edges: {gds} has no cell {cell_name}")
    return layout, layout.cell(cell_name)


def beyond(layout, cell, width, height):
    """The cell's shapes outside (0, 0, width, height), as rectangles (DBox) by LEF layer."""
    outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    whole = cell.dbbox().enlarged(1.0, 1.0)
    bands = [db.DBox(whole.left, whole.bottom, whole.right, 0), db.DBox(whole.left, height, whole.right, whole.top),
             db.DBox(whole.left, whole.bottom, 0, whole.top), db.DBox(width, whole.bottom, whole.right, whole.top)]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN or info.layer not in LEF_LAYERS:
            continue
        # Only shapes that overlap the area beyond an edge are read.
        near = db.Region()
        for band in bands:
            near.insert(cell.begin_shapes_rec_overlapping(index, band))
        outside = (near - outline).merged()
        boxes = []
        for polygon in outside.each():
            for part in [polygon] if polygon.is_box() else polygon.decompose_trapezoids():
                boxes.append(part.bbox().to_dtype(layout.dbu))
        if boxes:
            found[LEF_LAYERS[info.layer]] = sorted(boxes, key=lambda box: (box.bottom, box.left))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clip", action="store_true", help="clip the obstructions to the outline first")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.lef) as file:
        text = file.read()
    width, height = size_of(text)
    if args.clip:
        text = clip(text, width, height)
    layout, cell = read_cell(args.gds, args.cell)
    added = beyond(layout, cell, width, height)
    start, end = obs_span(text)
    lines = []
    for layer, boxes in added.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"
                  for box in boxes]
    if lines:
        text = text[:end] + "\n" + "\n".join(lines) + text[end:]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"abstract_edges: {sum(map(len, added.values()))} shapes beyond the outline of {args.cell} "
          f"added{' on ' + ', '.join(added) if added else ''}")


if __name__ == "__main__":
    main()
