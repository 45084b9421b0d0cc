"""Counts the windows of a die that one or more DRC draws of the sign-off covered.

Usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS INNER_UM FOLDER [FOLDER ...]

Each FOLDER is the drc folder of one sign-off run (its window*.gds files).
A window file holds the shapes of one window and of its surroundings; the
window is taken as the cell of the die's grid (COLUMNS x ROWS, each the die's
width or height divided evenly) that holds the centre of the joint extent of
the layers whose shapes span at most 15 um. Prints, per draw and for all
draws together, the windows covered, and among them those of the rows that
lie wholly below INNER_UM (the logic below a slice's SRAMs, or a top's
spine). Where two windows of one draw fall on the same cell, it says so.
Exits with 1 when a folder holds no window file or a window has no shape to
place it by. Needs the klayout Python module.
"""
import glob
import os
import sys

import klayout.db as db

SPAN_UM = 15.0


def window_cell(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    extent = None
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty() or box.width() * dbu > SPAN_UM or box.height() * dbu > SPAN_UM:
            continue
        extent = box if extent is None else extent + box
    if extent is None:
        raise ValueError(f"{path}: no layer to place the window by")
    centre = extent.center()
    return int(centre.x * dbu // pitch_x), int(centre.y * dbu // pitch_y)


def main(argv):
    if len(argv) < 7:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    width, height = float(argv[1]), float(argv[2])
    columns, rows = int(argv[3]), int(argv[4])
    inner_um = float(argv[5])
    pitch_x, pitch_y = width / columns, height / rows
    inner_rows = [row for row in range(rows) if (row + 1) * pitch_y <= inner_um + 1e-9]
    covered = set()
    try:
        for folder in argv[6:]:
            files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not files:
                raise ValueError(f"{folder}: no window files")
            cells = [window_cell(path, pitch_x, pitch_y) for path in files]
            drawn = set(cells)
            covered |= drawn
            shared = len(cells) - len(drawn)
            note = f", {shared} on a cell of another window of this draw" if shared else ""
            print(f"draw {folder}: {len(files)} windows, {len(drawn)} cells{note}; "
                  f"{len(covered)} covered so far")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1
    inner = [cell for cell in covered if cell[1] in inner_rows]
    total = columns * rows
    inner_total = columns * len(inner_rows)
    print(f"SUMMARY {len(covered)} of {total} windows covered ({100.0 * len(covered) / total:.0f}%); "
          f"{len(inner)} of the {inner_total} wholly below {inner_um} um "
          f"({100.0 * len(inner) / max(inner_total, 1):.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
