#!/usr/bin/env python3
"""Deliberate test bug: one pin of a strip layout moves four M5 tracks east."""

import argparse
import os
import re
import sys

SHIFT = 4 * 48


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.def")
    parser.add_argument("--pin", default="tx_valid")
    args = parser.parse_args()
    DEF = args.layout
    PIN = args.pin

    # In the working tree build/ is a link to the shared build, which the
    # fault must never reach, so it runs only where build/ is a folder.
    if os.path.islink("build"):
        print("build/ is a link here: run this in a copy of the project")
        return 1

    # The built files of the copy may be hard links to the originals, so the
    # moved pin goes to a new file that then replaces the old name.
    moved = None
    section = None
    pin = None
    temporary = DEF + ".moving"
    with open(DEF) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:2] == ["END", "PINS"]:
                section = None
            elif section == "PINS" and words[:1] == ["-"]:
                pin = words[1]
            elif section == "PINS" and pin == PIN and moved is None:
                found = re.match(r"(\s*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)", line, re.S)
                if found:
                    x = int(found.group(2))
                    line = f"{found.group(1)}{x + SHIFT}{found.group(3)}"
                    moved = (x, x + SHIFT)
            target.write(line)
    if moved is None:
        os.remove(temporary)
        print(f"no placed pin {PIN} in {DEF}")
        return 1
    os.replace(temporary, DEF)
    print(f"pin {PIN} moved from x = {moved[0]} to x = {moved[1]} in {DEF}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
