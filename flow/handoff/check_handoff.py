#!/usr/bin/env python3
"""Reads the hand-off views of one level as an integrator would and checks that they agree."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Report:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def check(self, item, value, limit, passed, note=""):
        verdict = "PASS" if passed else "FAIL"
        self.failed += not passed
        suffix = f" ({note})" if note else ""
        print(f"CHECK {self.name}_{item} {value} {limit} {verdict}{suffix}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(report, folder):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        report.check("manifest", "-", "-", False, f"cannot read {path}")
        return
    listed = [line.split() for line in open(path).read().splitlines()[2:] if line.strip()]
    wrong = []
    for fields in listed:
        if len(fields) != 3:
            wrong.append(f"unparsed line '{' '.join(fields)}'")
            continue
        name, size, digest = fields
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            wrong.append(f"{name} is missing")
        elif os.path.getsize(file) != int(size) or sha256(file) != digest:
            wrong.append(f"{name} differs from its size or sha256")
    present = sorted(set(os.listdir(folder)) - {"MANIFEST.txt"} - {fields[0] for fields in listed})
    wrong += [f"{name} is not listed" for name in present]
    report.check("manifest", len(listed), "-", bool(listed) and not wrong,
                 "; ".join(wrong) if wrong else "every listed file has its size and sha256")


def lef_macro(report, path, level):
    """SIZE of the macro from the LEF text, or None."""
    text = open(path).read()
    size = re.search(rf"^MACRO {re.escape(level)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    closed = re.search(rf"^END {re.escape(level)}\s*$", text, re.M) is not None
    ended = re.search(r"^END LIBRARY\s*$", text, re.M) is not None
    faults = [fault for fault, bad in (("no MACRO or SIZE", size is None), (f"no END {level}", not closed),
                                       ("no END LIBRARY", not ended)) if bad]
    report.check("lef_text", os.path.getsize(path), "-", not faults,
                 ", ".join(faults) + " (truncated?)" if faults else "macro closed and library ended")
    return (float(size.group(1)), float(size.group(2))) if size else None


def liberty_groups(path):
    """Pin groups of the Liberty with the related pin and type of each timing group."""
    pins = {}
    stack = []
    for line in open(path):
        line = line.strip()
        header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if header:
            stack.append([header.group(1), header.group(2), {}])
            if header.group(1) in ("pin", "bus"):
                pins[header.group(2)] = {"attributes": stack[-1][2], "timing": []}
            continue
        if line == "}" and stack:
            kind, _, attributes = stack.pop()
            owner = [group for group in stack if group[0] in ("pin", "bus")]
            if kind == "timing" and owner:
                pins[owner[-1][1]]["timing"].append(attributes)
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    return pins


def check_clock_pins(report, corner, path, clocks):
    pins = liberty_groups(path)
    for clock in clocks:
        pin = pins.get(clock)
        if pin is None:
            report.check(f"{corner}_{clock}_pin", "missing", "clock", False,
                         f"the {corner} Liberty has no pin {clock}")
            continue
        attributes = pin["attributes"]
        is_clock = attributes.get("clock") == "true" and attributes.get("direction") == "input"
        report.check(f"{corner}_{clock}_pin", "clock" if is_clock else "plain", "clock", is_clock,
                     "" if is_clock else f"{clock} is not an input with clock : true")
        arcs = []
        for name, group in pins.items():
            for timing in group["timing"]:
                kind = timing.get("timing_type", "combinational")
                if name == clock and kind not in CLOCK_ARCS:
                    arcs.append(f"{kind} on {clock}")
                elif timing.get("related_pin") == clock and kind.startswith("combinational"):
                    arcs.append(f"{kind} from {clock} to {name}")
        report.check(f"{corner}_{clock}_arcs", len(arcs), 0, not arcs,
                     "; ".join(arcs[:4]) if arcs else "only clock tree, pulse width and period on the pin")


def read_views(args, corner, lib, report):
    """Runs the view reader in OpenROAD for one corner and returns its VIEW lines."""
    log_path = os.path.join(args.work, f"{corner}.log")
    environment = dict(os.environ, CHECK_TECH_LEF=os.path.abspath(args.tech_lef),
                       CHECK_LEF=os.path.abspath(args.lef), CHECK_LIB=os.path.abspath(lib),
                       CHECK_LEVEL=args.level, CHECK_CLOCKS=" ".join(args.clock), CHECK_CORNER=corner,
                       CHECK_WORK=os.path.abspath(args.work))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.run) + [script], cwd=args.work, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"{error}\n")
            status = 127
    log = open(log_path).read().splitlines()
    lines = [line.split()[1:] for line in log if line.startswith("VIEW ")]
    errors = [" ".join(line[1:]) for line in lines if line[0] == "error"] + \
             [line.strip() for line in log if line.startswith(("[ERROR", "Error"))]
    linked = any(line[0] == "linked" for line in lines)
    passed = status == 0 and linked and not errors
    warnings = [line.strip() for line in log if line.startswith("[WARNING")]
    stopped = f"stopped by signal {-status}" if status < 0 else f"ended with {status}"
    if warnings and not errors:
        stopped += f" after {warnings[-1]}"
    note = f"{errors[0]}, see {log_path}" if errors else f"{stopped}, see {log_path}" if status else \
        "the wrapper did not link" if not linked else "LEF, Liberty and a one-instance wrapper read and linked"
    report.check(f"{corner}_read", status, 0, passed, note)
    return lines


def compare_pins(report, corner, lines):
    lef = {line[1]: line[2] for line in lines if line[0] == "lef_pin"}
    lib = {line[1]: line[2] for line in lines if line[0] == "lib_pin"}
    alias = {"inout": "bidirect"}
    unmatched = sorted(set(lef) - set(lib))
    extra = sorted(set(lib) - set(lef))
    turned = sorted(name for name in set(lef) & set(lib) if alias.get(lef[name], lef[name]) != lib[name])
    faults = [f"LEF pin {name} has no Liberty pin" for name in unmatched[:5]] + \
             [f"Liberty pin {name} has no LEF pin" for name in extra[:5]] + \
             [f"{name} is {lef[name]} in the LEF, {lib[name]} in the Liberty" for name in turned[:5]]
    if not lef or not lib:
        faults.append("no pins were read")
    report.check(f"{corner}_pins", f"{len(lef)}/{len(lib)}", "equal", not faults,
                 "; ".join(faults) if faults else "every LEF pin has its Liberty pin, the same way")


def figures(lines, kind):
    return {line[1]: (line[2], float(line[3])) for line in lines if line[0] == kind}


def print_figures(title, corners, clock, count):
    """Prints the figures of the COUNT pins on CLOCK that are worst at the slow corner."""
    columns = [corner for corner in CORNERS if corner in corners]
    slow = {pin: value for pin, (owner, value) in corners.get("slow", {}).items() if owner == clock}
    print(f"{title}, the {count} worst of {len(slow)} pins on {clock}")
    print(f"  {'pin':<24}" + "".join(f"{corner:>10}" for corner in columns))
    for pin in sorted(slow, key=lambda pin: -slow[pin])[:count]:
        values = [f"{corners[corner][pin][1]:10.1f}" if pin in corners[corner] else f"{'-':>10}"
                  for corner in columns]
        print(f"  {pin:<24}" + "".join(values))


def check_gds(report, path, level, lyt, size, diearea):
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.check("gds", "-", "-", False, f"no KLayout module in this Python: {error}")
        return
    text = open(lyt).read()
    outline = re.search(r"<cell-outline-layer>(\w+)</cell-outline-layer>", text)
    mapped = outline and re.search(rf"'{outline.group(1)} : (\d+)/(\d+)'", text)
    if not mapped:
        report.check("gds", "-", "-", False, f"no cell outline layer found in {lyt}")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.check("gds_read", "-", "-", False, f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds_top_cell", ",".join(tops) or "none", level, tops == [level])
    if tops != [level]:
        return
    cell = layout.top_cell()
    layer = layout.find_layer(int(mapped.group(1)), int(mapped.group(2)))
    box = cell.dbbox_per_layer(layer) if layer is not None else kdb.DBox()
    drawn = cell.dbbox()
    found = (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
    wanted = [("LEF SIZE", (0.0, 0.0) + size if size else "unknown")] + ([("DEF DIEAREA", diearea)] if diearea else [])
    faults = [f"{name} is {value}" for name, value in wanted if value != found]
    report.check("gds_outline", ",".join(f"{value:g}" for value in found),
                 "SIZE,DIEAREA", not box.empty() and not faults,
                 "; ".join(faults) if faults else
                 f"outline layer {outline.group(1)} {mapped.group(1)}/{mapped.group(2)}")
    print(f"{level} GDS: outline {','.join(f'{value:g}' for value in found)} um, "
          f"all shapes {drawn.left:g},{drawn.bottom:g},{drawn.right:g},{drawn.top:g} um")


def def_diearea(report, path):
    with open(path) as file:
        units = None
        for line in file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return tuple(round(int(value) / units, 4) for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    report.check("def_diearea", "-", "-", False, f"no UNITS and two-point DIEAREA in {path}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", default="", help="hand-off folder; the files below default to its own")
    parser.add_argument("--lef", default="")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--gds", default="")
    parser.add_argument("--def", dest="def_path", default="")
    parser.add_argument("--clock", action="append", required=True, help="clock pin, the main one first")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology that names the outline layer")
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD script given last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pins", type=int, default=3, help="pins shown for each figure, the worst ones")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    report = Report(args.name or f"handoff_{args.level}")
    folder = args.dir
    args.lef = args.lef or (folder and os.path.join(folder, f"{args.level}.lef"))
    libs = dict(entry.split("=", 1) for entry in args.lib) if args.lib else \
        {corner: os.path.join(folder, f"{args.level}_{corner}.lib") for corner in CORNERS} if folder else {}
    gds = args.gds or (folder and os.path.join(folder, f"{args.level}.gds"))
    def_path = args.def_path or (folder and os.path.join(folder, f"{args.level}.def"))

    needed = [args.tech_lef, args.lyt, args.lef] + list(libs.values()) + [path for path in (gds, def_path) if path]
    absent = [path for path in needed if not path or not os.path.isfile(path)]
    if absent or not libs:
        report.check("inputs", "-", "-", False, f"cannot read {absent[0]}" if absent else "no Liberty given")
        return 1
    os.makedirs(args.work, exist_ok=True)

    if folder:
        check_manifest(report, folder)
    size = lef_macro(report, args.lef, args.level)

    outputs, setups = {}, {}
    read_size = None
    for corner, lib in libs.items():
        check_clock_pins(report, corner, lib, args.clock)
        lines = read_views(args, corner, lib, report)
        compare_pins(report, corner, lines)
        outputs[corner] = figures(lines, "clock_to_output")
        setups[corner] = figures(lines, "setup")
        read_size = read_size or next((tuple(float(value) for value in line[1:3])
                                       for line in lines if line[0] == "lef_size"), None)
    if size and read_size:
        report.check("lef_size", f"{read_size[0]:g}x{read_size[1]:g}", f"{size[0]:g}x{size[1]:g}",
                     read_size == size, "SIZE as OpenROAD reads the abstract, against its text")

    if "slow" not in outputs or "fast" not in outputs:
        report.check("fast_below_slow", "-", "all", False, "the slow and the fast Liberty are both needed")
    else:
        pins = sorted(set(outputs["slow"]) & set(outputs["fast"]))
        slower = [pin for pin in pins if outputs["fast"][pin][1] >= outputs["slow"][pin][1]]
        report.check("fast_below_slow", f"{len(pins) - len(slower)}/{len(pins)}", "all", bool(pins) and not slower,
                     f"fast clock-to-output not below slow at {', '.join(slower[:4])}" if slower else
                     "fast clock-to-output below slow at every output" if pins else "no clock-to-output figures")
    print_figures(f"{args.level} clock-to-output (ps) from the clock pin's edge, no load", outputs,
                  args.clock[0], args.pins)
    print_figures(f"{args.level} setup (ps) before the clock pin's edge, no input slew", setups,
                  args.clock[0], args.pins)

    if gds:
        diearea = def_diearea(report, def_path) if def_path else None
        check_gds(report, gds, args.level, args.lyt, size, diearea)

    print(f"{args.level}: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
