"""Reads the report of checks/drc/metal_spacing.drc.

--cases JSON: each case's box must hold markers of exactly the rules that it
lists, and no marker may lie outside every case (exit 1 otherwise).
Without --cases: prints the markers of each rule, a CHECK line for each rule
that is judged and a STOCK line for each that the deck's STOCK names, and
exits 1 if a judged rule has a marker.
A report that can't be read, or holds no rule, exits 2. A marker's place is
in the cell that the report names (the deck runs hierarchically, so a marker
inside the slice is counted once, in the slice cell, for all its copies).
"""
import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"metal_spacing: can't read {path}: {error}")
    rules = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
    if not rules or root.find("items") is None:
        print(f"metal_spacing: {path} holds no rule", file=sys.stderr)
        sys.exit(2)
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, pair)) for pair in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            print(f"metal_spacing: a marker of {rule} has no place: {text!r}", file=sys.stderr)
            sys.exit(2)
        xs, ys = zip(*points)
        found.append((rule, min(xs), min(ys), max(xs), max(ys), item.findtext("cell") or "?"))
    return rules, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--cases")
    parser.add_argument("--name", default="metal_spacing")
    parser.add_argument("--deck", default="checks/drc/metal_spacing.drc", help="for its STOCK line")
    parser.add_argument("--list", type=int, default=10, help="places printed for each rule")
    args = parser.parse_args()
    rules, found = markers(args.report)
    if args.cases:
        with open(args.cases) as file:
            cases = json.load(file)
        bad = 0
        placed = set()
        for name, case in cases.items():
            x0, y0, x1, y1 = case["box"]
            inside = [each for each in found if x0 <= each[1] and each[3] <= x1 and y0 <= each[2] and each[4] <= y1]
            placed.update(inside)
            got = sorted({each[0] for each in inside})
            ok = got == sorted(case["rules"])
            bad += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: wanted {sorted(case['rules']) or 'none'}, marked {got or 'none'}")
        for each in set(found) - placed:
            bad += 1
            print(f"FAIL marker outside every case: {each}")
        print(f"metal_spacing cases: {len(cases) - bad if bad <= len(cases) else 0} of {len(cases)} as wanted")
        sys.exit(1 if bad else 0)
    stock = stock_rules(args.deck)
    by_rule = collections.defaultdict(list)
    for each in found:
        by_rule[each[0]].append(each[1:])
    judged = [rule for rule in rules if rule not in stock]
    if not judged:
        print(f"CHECK {args.name} - 0 FAIL (the report judges no rule)")
        sys.exit(1)
    for rule in sorted(rules):
        places = by_rule.get(rule, [])
        if rule in stock:
            print(f"STOCK {args.name}_{rule} {len(places)} not judged: the stock block breaks this rule too")
        else:
            print(f"CHECK {args.name}_{rule} {len(places)} 0 {'FAIL' if places else 'PASS'}")
        for box in places[:args.list]:
            print("    at " + " ".join(f"{value:.3f}" for value in box[:4]) + f" in cell {box[4]}")
    sys.exit(1 if any(by_rule.get(rule) for rule in judged) else 0)


def stock_rules(deck):
    """The rules that the deck names in STOCK."""
    try:
        with open(deck) as file:
            match = re.search(r"^STOCK = %w\(([^)]*)\)", file.read(), re.M)
    except OSError as error:
        sys.exit(f"metal_spacing: can't read the deck: {error}")
    if not match:
        sys.exit(f"metal_spacing: {deck} has no STOCK line")
    return set(match.group(1).split())

if __name__ == "__main__":
    main()
