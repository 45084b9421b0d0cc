#!/usr/bin/env python3
"""Hold the placed scb_top to its floorplan rules."""

import argparse
import re
import sys

WEST = ("ack_", "tx_")
EAST = ("rtx_", "pipe_")
CHANNEL_MAX_UM = 12.0
TOP_LAYER = "M7"
SUPPLY_ONLY = ("M8", "M9")
SLICES = 8


def read_config(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def read_slice_size(path):
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master == "scb_slice" and len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    sys.exit(f"check_floorplan: no SIZE of scb_slice in {path}")


def statements(path, section):
    """The statements of one DEF section, each as one string."""
    text = open(path).read()
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [part.strip() for part in found.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) for value in box.groups()]

    layout["rows"] = [
        (int(found.group(1)), int(found.group(2)))
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    ]

    layout["tracks"] = {}
    for found in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        layout["tracks"][(found.group(5), found.group(1))] = int(found.group(4))

    layout["components"] = {}
    for statement in statements(path, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)

    layout["pins"] = {}
    for statement in statements(path, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if layer and place:
            layout["pins"][name] = (layer.group(1), int(place.group(2)), int(place.group(3)))
        else:
            layout["pins"][name] = None

    layout["special_layers"] = set(re.findall(r"ROUTED (M\d)|NEW (M\d)", text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]))
    layout["special_layers"] = {a or b for a, b in layout["special_layers"]}
    nets = text[text.find("\nNETS"):text.find("END NETS")]
    layout["signal_layers"] = {a or b for a, b in re.findall(r"ROUTED (M\d)|NEW (M\d)", nets)}
    return layout


def side(x, y, die, reach):
    xmin, ymin, xmax, ymax = die
    distance = {"west": x - xmin, "east": xmax - x, "south": y - ymin, "north": ymax - y}
    nearest = min(distance, key=distance.get)
    return nearest if distance[nearest] <= reach else "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    layout = read_def(args.def_path)
    width, height = read_slice_size(args.slice_lef)
    dbu = layout["dbu"]
    die = layout["die"]
    failures = []
    passed = 0

    def check(ok, message):
        nonlocal passed
        if ok:
            passed += 1
        else:
            failures.append(message)

    # routing layers
    check(config.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    check(not layout["signal_layers"] & set(SUPPLY_ONLY),
          f"signal wires on {sorted(layout['signal_layers'] & set(SUPPLY_ONLY))}")
    check(set(SUPPLY_ONLY) <= layout["special_layers"],
          f"the power mesh lacks {sorted(set(SUPPLY_ONLY) - layout['special_layers'])}")

    # slices
    slices = []
    for index in range(SLICES):
        name = f"u_slice{index}"
        component = layout["components"].get(name)
        check(component is not None, f"{name} is missing")
        if component is None:
            continue
        master, status, x, y, orient = component
        check(master == "scb_slice", f"{name} is a {master}")
        check(status == "FIXED", f"{name} is {status}, not FIXED")
        check(orient == "N", f"{name} is in {orient}, not R0")
        slices.append((name, x, y))
    others = [name for name, value in layout["components"].items()
              if value[0] == "scb_slice" and not re.fullmatch(r"u_slice\d", name)]
    check(not others, f"other slice instances: {others}")

    if len(slices) == SLICES:
        row_y = {y for _, _, y in slices}
        check(len(row_y) == 1, f"the slices stand at several heights: {sorted(row_y)}")
        order = [name for name, _, _ in sorted(slices, key=lambda item: item[1])]
        check(order == [f"u_slice{index}" for index in range(SLICES)], f"slices out of order west to east: {order}")
        for name, x, y in slices:
            check(x >= die[0] and x + width * dbu <= die[2], f"{name} crosses the east or west edge")
            check(abs(y + height * dbu - die[3]) <= 1, f"{name} does not reach the north edge")
        ordered = sorted(slices, key=lambda item: item[1])
        for (west_name, west_x, _), (east_name, east_x, _) in zip(ordered, ordered[1:]):
            channel = (east_x - west_x) / dbu - width
            check(0 < channel <= CHANNEL_MAX_UM,
                  f"channel between {west_name} and {east_name} is {channel:.3f} um")

        # spine height against the wire count at the busiest point
        spine = min(y for _, _, y in slices) / dbu
        m4 = layout["tracks"].get(("M4", "Y"))
        m6 = layout["tracks"].get(("M6", "Y"))
        check(m4 is not None and m6 is not None, "no M4 or M6 tracks in the DEF")
        if m4 and m6:
            tracks_per_um = 0.5 * (dbu / m4 + dbu / m6)
            needed = float(config["SPINE_WIRES"]) / tracks_per_um
            check(spine >= needed, f"spine is {spine:.2f} um, {config['SPINE_WIRES']} wires need {needed:.2f} um")

        # rows stay in the spine, clear of the slices by the keep-out
        halo = float(config.get("MACRO_ROWS_HALO_Y", 2))
        high = [y for _, y in layout["rows"] if y / dbu > spine - halo]
        check(not high, f"{len(high)} rows reach into the keep-out under the slices")
    else:
        spine = None

    # pins
    for name, pin in sorted(layout["pins"].items()):
        if pin is None:
            failures.append(f"pin {name} is not placed")
            continue
        layer, x, y = pin
        where = side(x, y, die, dbu)
        number = int(layer[1:]) if re.fullmatch(r"M\d", layer) else 99
        check(number <= int(TOP_LAYER[1:]), f"pin {name} is on {layer}")
        if name.startswith(WEST):
            wanted = "west"
        elif name.startswith(EAST):
            wanted = "east"
        else:
            wanted = "south"
        check(where == wanted, f"pin {name} is on the {where} edge, not the {wanted}")
        if where in ("west", "east") and spine is not None:
            check(y / dbu <= spine, f"pin {name} lies above the spine at {y / dbu:.3f} um")

    for message in failures[:40]:
        print(f"FAIL {message}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_floorplan: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
