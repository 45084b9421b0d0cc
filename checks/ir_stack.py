#!/usr/bin/env python3
"""Static IR drop seen by a slice cell: the top's drop at the slice plus the slice's own."""

import argparse
import csv
import json
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def level_drops(report_path):
    """Worst drop per net, in percent, from a sign-off report's ir check."""
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        fail(f"{report_path} holds no passed ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"unparsed ir item in {report_path}: {item.get('text')!r}")
        drops[name[5:]] = float(match.group(1))
    for net in NETS:
        if net not in drops:
            fail(f"{report_path} has no drop for {net}")
    return drops


def drops_at_blocks(voltage_path, net, volts, prefix):
    """The top's drop at each block instance, in percent of the supply."""
    drops = {}
    try:
        with open(voltage_path, newline="") as source:
            for row in csv.DictReader(source):
                name = row["Instance"]
                if not name.startswith(prefix):
                    continue
                voltage = float(row["Voltage"])
                drop = volts - voltage if net == "VDD" else voltage
                drops[name] = max(drops.get(name, 0.0), 100.0 * drop / volts)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {voltage_path}: {error}")
    if not drops:
        fail(f"{voltage_path} has no instance named {prefix}*")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top run's ir folder, with NET.voltage.csv")
    parser.add_argument("--slice-report", required=True, help="the slice run's report.json")
    parser.add_argument("--blocks", type=int, default=8, help="slice instances expected at the top")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail")
    parser.add_argument("--name", default="ir_stack")
    args = parser.parse_args()

    slice_drops = level_drops(args.slice_report)
    status = 0
    for net in NETS:
        at_blocks = drops_at_blocks(f"{args.top_ir}/{net}.voltage.csv", net, args.volts, "u_slice")
        if len(at_blocks) != args.blocks:
            fail(f"{net}: {len(at_blocks)} slice instances in the top's analysis, {args.blocks} expected")
        for name in sorted(at_blocks):
            total = at_blocks[name] + slice_drops[net]
            print(f"{net} {name}: top {at_blocks[name]:.3f} % + slice {slice_drops[net]:.3f} % = {total:.3f} %")
        worst = max(at_blocks, key=at_blocks.get)
        total = at_blocks[worst] + slice_drops[net]
        verdict = "PASS" if total <= args.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"CHECK {args.name}_{net} {total:.3f} {args.limit} {verdict} at {worst}")
    sys.exit(status)


if __name__ == "__main__":
    main()
