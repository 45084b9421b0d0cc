"""Writes a trial copy of the top's power grid script for a global-route trial.

Variants:
  control         the committed grid, unchanged
  no_rail_stacks  no connection from the M2 rails up to the M5 straps, so no
                  via stacks with M4 landings (the rails float: for a routing
                  trial only, never for a layout)
  half_m5         M5 straps at twice the pitch, half the via stacks
  m3_straps       the rails' straps on M3 in place of M5, joined to the M6
                  straps, so that only the M3-to-M6 stacks land on M4
  m3_straps_wide  as m3_straps, with the straps at twice the pitch

Exits with 1 when the line that a variant edits is not found exactly once.
"""
import sys

EDITS = {
    "control": [],
    "no_rail_stacks": [("add_pdn_connect -grid top -layers {M2 M5}\n", "")],
    "half_m5": [
        ("add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.300\n",
         "add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 0.300\n"),
    ],
    "m3_straps": [
        ("add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.300\n",
         "add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 0.300\n"),
        ("add_pdn_connect -grid top -layers {M2 M5}\n", "add_pdn_connect -grid top -layers {M2 M3}\n"),
        ("add_pdn_connect -grid top -layers {M5 M6}\n", "add_pdn_connect -grid top -layers {M3 M6}\n"),
    ],
    "m3_straps_wide": [
        ("add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.300\n",
         "add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 5.31 -pitch 10.8 -offset 0.300\n"),
        ("add_pdn_connect -grid top -layers {M2 M5}\n", "add_pdn_connect -grid top -layers {M2 M3}\n"),
        ("add_pdn_connect -grid top -layers {M5 M6}\n", "add_pdn_connect -grid top -layers {M3 M6}\n"),
    ],
}


def main(argv):
    if len(argv) != 4 or argv[1] not in EDITS:
        print(f"usage: pdn_trial.py {{{'|'.join(EDITS)}}} PDN_TCL OUTPUT", file=sys.stderr)
        return 2
    variant, source, output = argv[1:]
    with open(source) as file:
        text = file.read()
    for old, new in EDITS[variant]:
        count = text.count(old)
        if count != 1:
            print(f"FAIL {variant}: the line to edit occurs {count} times: {old.strip()}")
            return 1
        text = text.replace(old, new)
    with open(output, "w") as file:
        file.write(f"# trial '{variant}' of {source}, written by flow/scb_top/pdn_trial.py\n")
        file.write(text)
    print(f"trial grid '{variant}' written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
