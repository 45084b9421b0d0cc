#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level."""

import argparse
import re
import sys

import layout

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return [master for master, *_ in layout.read_def(path)["components"].values()]
    return [found.group(1) for found in map(CELL.match, layout.open_text(path)) if found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF of one level")
    parser.add_argument("--limit", type=float, default=32.0, help="percent")
    parser.add_argument("--name", default="slvt_share")
    args = parser.parse_args()

    try:
        masters = masters_of(args.design)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name} - {args.limit} FAIL ({error})")
        return 1
    cells = [master for master in masters
             if re.search(r"_ASAP7_75t_(L|SL|R)$", master) and not PHYSICAL.match(master)]
    if not cells:
        print(f"CHECK {args.name} - {args.limit} FAIL (no standard cell found in {args.design})")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK {args.name} {share:.2f} {args.limit} {verdict} ({slvt} SLVT of {len(cells)} standard cells)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
