#!/usr/bin/env python3
"""Derive the slice outline from RANGES and the synthesized cell area."""

import argparse
import math
import re
import sys

SRAM = "fakeram_256x128"
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
ROW_HEIGHT = 0.27
# a whole number of placement sites and of M5 tracks
WIDTH_STEP = 0.432
M4_PITCH = 0.048
TAP_SPACING = 50.0


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_ranges(package):
    found = re.search(r"parameter\s+int\s+RANGES\s*=\s*(\d+)", open(package).read())
    if not found:
        sys.exit(f"outline: no RANGES in {package}")
    return int(found.group(1))


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def read_netlist(path):
    """Instances of each module of a structural netlist, as (master, name)."""
    modules = {}
    current = None
    statement = ""
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "module":
            current = words[1].split("(")[0]
            modules[current] = []
            statement = ""
            continue
        if words[0] == "endmodule":
            current = None
            continue
        if current is None:
            continue
        statement += " " + line
        if not statement.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*(\\?\S+)\s+(?:#\(.*?\)\s*)?(\\?\S+)\s*\(", statement)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            modules[current].append((found.group(1), found.group(2)))
        statement = ""
    return modules


def count(modules, sizes, top):
    """Cell area, cells, SRAMs and the area that the scan swap adds."""
    area = 0.0
    cells = 0
    srams = 0
    scan = 0.0
    for master, _ in modules[top]:
        if master in modules:
            sub_area, sub_cells, sub_srams, sub_scan = count(modules, sizes, master)
            area += sub_area
            cells += sub_cells
            srams += sub_srams
            scan += sub_scan
        elif master == SRAM:
            srams += 1
        elif master in sizes:
            area += sizes[master]
            cells += 1
            twin = re.sub(r"^DFFHQNx", "SDFHx", master)
            if twin != master:
                scan += sizes[twin] - sizes[master]
        else:
            sys.exit(f"outline: no LEF size for {master}")
    return area, cells, srams, scan


def tap_count(width, height, channels):
    """Taps and end cells: two ends and one tap per 50 um in each row, and two
    ends and a tap in each channel row beside the SRAMs."""
    rows = round(height / ROW_HEIGHT)
    band = round(SRAM_HEIGHT / ROW_HEIGHT)
    below = rows - band
    return below * (2 + math.ceil(width / TAP_SPACING)) + band * channels * 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="scb_slice")
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True, help="later files override earlier ones")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    target = float(settings["SLICE_UTILIZATION"])
    growth = float(settings["SLICE_GROWTH"])
    channel = float(settings["SLICE_SRAM_CHANNEL"])

    ranges = read_ranges(args.package)
    sizes = read_sizes(args.lef)
    cell_area, cells, srams, scan_area = count(read_netlist(args.netlist), sizes, args.top)
    if srams != 2 + ranges // 2:
        sys.exit(f"outline: the netlist holds {srams} SRAMs, RANGES = {ranges} needs {2 + ranges // 2}")

    pairs, single = divmod(srams, 2)
    channels = pairs + single
    row = srams * SRAM_WIDTH + channels * channel
    width = math.ceil(row / WIDTH_STEP - 1e-9) * WIDTH_STEP
    sram_area = srams * SRAM_WIDTH * SRAM_HEIGHT
    logic = cell_area + scan_area + growth * cell_area

    # the tallest outline that still reaches the target, taps included
    height = (logic + sram_area) / target / width
    for _ in range(3):
        taps = tap_count(width, height, channels) * sizes["TAPCELL_ASAP7_75t_L"]
        used = logic + taps + sram_area
        height = math.floor(used / target / width / ROW_HEIGHT + 1e-9) * ROW_HEIGHT

    # The outline set at the RTL freeze stays when the netlist changes later,
    # because the top's floorplan and the die area limits rest on it.
    if "SLICE_ROWS" in settings:
        height = int(settings["SLICE_ROWS"]) * ROW_HEIGHT
        taps = tap_count(width, height, channels) * sizes["TAPCELL_ASAP7_75t_L"]
        used = logic + taps + sram_area
        print(f"outline held at {settings['SLICE_ROWS']} rows")
    utilization = used / (width * height)
    sram_y = math.floor((height - SRAM_HEIGHT) / M4_PITCH + 1e-9) * M4_PITCH

    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")

    print(f"RANGES {ranges}: {srams} SRAMs in {pairs} pairs and {single} single, {channels} channels")
    print(f"standard cells {cells}, {cell_area:.1f} um2 as synthesized")
    print(f"scan flops add {scan_area:.1f} um2 ({scan_area / cell_area:.1%})")
    print(f"repair, clock tree and hold buffers add {growth:.0%}, {growth * cell_area:.1f} um2")
    print(f"taps and end cells {taps:.1f} um2")
    print(f"SRAMs {sram_area:.1f} um2")
    print(f"SRAM row {row:.3f} um, width {width:.3f} um")
    print(f"height {height:.3f} um ({round(height / ROW_HEIGHT)} rows), core {width * height:.1f} um2")
    print(f"utilization {utilization:.1%} against a target of {target:.0%}")
    print(f"SRAM origin y {sram_y:.3f} um, band under the SRAMs {sram_y:.3f} um")


if __name__ == "__main__":
    main()
