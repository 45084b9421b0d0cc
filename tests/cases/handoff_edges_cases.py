"""Writes a small block for flow/handoff/check_edges.py: its GDS, whose M2
rail and M3 via pad stand beyond the south edge as a slice's do, and two
abstracts, one whose obstructions cover them and one clipped to the outline.
Run: python3 tests/cases/handoff_edges_cases.py FOLDER
"""
import os
import sys

import klayout.db as db

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO edge_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2 BY 1 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.0 0 1.024 0.084 ;
    END
  END a
  OBS
    LAYER M2 ;
     RECT  0 {bottom2} 2 1 ;
    LAYER M3 ;
     RECT  0 {bottom3} 2 1 ;
    LAYER V2 ;
     RECT  0 {bottom2} 2 1 ;
  END
END edge_block
END LIBRARY
"""


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("edge_block")
    cell.shapes(layout.layer(20, 0)).insert(db.DBox(0, -0.009, 2, 0.009))  # M2 edge rail
    cell.shapes(layout.layer(30, 0)).insert(db.DBox(0.3, -0.017, 0.39, 0.017))  # M3 via pad
    cell.shapes(layout.layer(25, 0)).insert(db.DBox(0.336, -0.009, 0.354, 0.009))  # V2 cut
    layout.write(os.path.join(folder, "edge_block.gds"))
    with open(os.path.join(folder, "edge_block_good.lef"), "w") as file:
        file.write(LEF.format(bottom2="-0.009", bottom3="-0.017"))
    with open(os.path.join(folder, "edge_block_clipped.lef"), "w") as file:
        file.write(LEF.format(bottom2="0", bottom3="0"))


if __name__ == "__main__":
    main()
