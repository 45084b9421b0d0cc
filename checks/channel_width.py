#!/usr/bin/env python3
"""Width of the channels between neighbouring slice instances at the top."""

import argparse
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice's SIZE")
    parser.add_argument("--master", default="scb_slice")
    parser.add_argument("--count", type=int, default=8, help="slice instances expected")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel allowed, um")
    parser.add_argument("--name", default="channel_width")
    args = parser.parse_args()

    try:
        macros = layout.read_lef(args.lef)
        design = layout.read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name} - {args.limit} FAIL ({error})")
        return 1
    if args.master not in macros:
        print(f"CHECK {args.name} - {args.limit} FAIL (no SIZE of {args.master} in the LEF)")
        return 1

    boxes = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master != args.master:
            continue
        if status == "UNPLACED":
            print(f"CHECK {args.name} - {args.limit} FAIL ({name} is not placed)")
            return 1
        width, height = layout.footprint(macros[master], orient)
        boxes.append((x, y, x + width, y + height, name))
    if len(boxes) != args.count:
        print(f"CHECK {args.name} - {args.limit} FAIL ({len(boxes)} instances of {args.master}, "
              f"expected {args.count})")
        return 1

    # neighbours are the next slice to the east that shares some height
    faults = []
    gaps = []
    boxes.sort()
    for index, (x0, y0, x1, y1, name) in enumerate(boxes):
        east = [box for box in boxes[index + 1:] if box[1] < y1 and box[3] > y0]
        if not east:
            continue
        other = min(east, key=lambda box: box[0])
        gap = other[0] - x1
        gaps.append((gap, name, other[4]))
        if gap < 0:
            faults.append(f"{name} and {other[4]} overlap by {-gap:.3f} um")
        elif gap > args.limit:
            faults.append(f"{gap:.3f} um between {name} and {other[4]}")
    if not gaps:
        print(f"CHECK {args.name} - {args.limit} FAIL (no two slices stand side by side)")
        return 1

    widest = max(gaps)
    narrowest = min(gaps)
    verdict = "FAIL" if faults else "PASS"
    detail = "; ".join(faults) if faults else f"between {widest[1]} and {widest[2]}"
    print(f"CHECK {args.name} {widest[0]:.3f} {args.limit} {verdict} ({len(gaps)} channels, "
          f"narrowest {narrowest[0]:.3f} um; {detail})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
