#!/usr/bin/env python3
"""Utilization of a placed or routed block: cells, taps and macros over the core."""

import argparse
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core box in um; the die box by default")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--below", type=float, default=2.0, help="percent allowed under the target")
    parser.add_argument("--above", type=float, default=0.5, help="percent allowed over the target")
    parser.add_argument("--name", default="utilization")
    args = parser.parse_args()

    try:
        macros = layout.read_lef(args.lef)
        design = layout.read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name} - {args.target} FAIL ({error})")
        return 1

    core = args.core or design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    unknown = set()
    unplaced = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if kind.startswith("CORE SPACER"):
            continue
        if status == "UNPLACED":
            unplaced += 1
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            group = "taps"
        else:
            group = "cells"
        areas[group] += width * height
        counts[group] += 1

    if unknown or unplaced or core_area <= 0:
        problem = (f"{len(unknown)} masters without LEF, such as {sorted(unknown)[0]}" if unknown
                   else f"{unplaced} components unplaced" if unplaced else "empty core")
        print(f"CHECK {args.name} - {args.target} FAIL ({problem})")
        return 1

    share = 100.0 * sum(areas.values()) / core_area
    low, high = args.target - args.below, args.target + args.above
    verdict = "PASS" if low <= share <= high else "FAIL"
    print(f"CHECK {args.name} {share:.2f} {args.target} {verdict} (allowed {low:.1f} to {high:.1f}; "
          f"{counts['cells']} cells {areas['cells']:.1f} um2, {counts['taps']} taps {areas['taps']:.1f} um2, "
          f"{counts['macros']} macros {areas['macros']:.1f} um2, core {core_area:.1f} um2)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
