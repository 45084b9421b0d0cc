#!/usr/bin/env python3
"""Four-state simulation of the top, as RTL or netlists, from reset into idle traffic."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

from scan_shift import write_models

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", re.M)


def read_ports(path, top):
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {path}")
    ports = []
    for direction, high, low, name in PORT.findall(header.group(1)):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    if not ports:
        raise ValueError(f"no ports found in the header of {top}")
    return ports


def write_bench(path, top, ports, outputs, clocks, resets, hold, idle, high_inputs):
    clock_names = list(clocks)
    lines = ["`timescale 1ns/1ps", "module reset_known_tb;"]
    for direction, width, name in ports:
        span = f" [{width - 1}:0]" if width > 1 else ""
        if name in clock_names or name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        elif direction == "input":
            value = "'1" if name in high_inputs else "'0"
            lines.append(f"  logic{span} {name} = {value};")
        else:
            lines.append(f"  logic{span} {name};")
    for name, period in clocks.items():
        lines.append(f"  always #({period / 2}) {name} = ~{name};")
    lines.append("  integer log;")
    lines.append("  bit released = 1'b0;")
    lines.append(f"  {top} dut (.*);")

    # one sampler per clock, just before each rising edge
    for name, period in clocks.items():
        watched = [output for output, clock in outputs.items() if clock == name]
        if not watched:
            continue
        values = ", ".join(watched)
        lines += [
            f"  integer {name}_edges = 0;",
            f"  always @(negedge {name}) begin",
            f"    $fdisplay(log, \"{name} %0d %0d %b\", {name}_edges, released, {{{values}}});",
            "  end",
            f"  always @(posedge {name}) {name}_edges <= {name}_edges + 1;",
        ]

    slowest = max(clocks, key=clocks.get)
    fastest = min(clocks, key=clocks.get)
    lines += [
        "  initial begin",
        '    log = $fopen("outputs.txt", "w");',
        f"    repeat ({hold}) @(posedge {slowest});",
        "    #0.2;",
    ]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += [
        "    released = 1'b1;",
        f"    repeat ({idle}) @(posedge {fastest});",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="append", required=True, help="RTL files in compile order")
    parser.add_argument("--model", action="append", default=[], help="models of cells and macros")
    parser.add_argument("--kit-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--ports-from", help="file whose header gives the top's ports (default: last source)")
    parser.add_argument("--top", default="scb_top")
    parser.add_argument("--output", action="append", required=True,
                        help="OUTPUT:CLOCK, a control output and the clock it is sampled on")
    parser.add_argument("--clock", action="append", required=True, help="CLOCK:PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset ports")
    parser.add_argument("--high", action="append", default=[], help="inputs held high while idle")
    parser.add_argument("--settle", type=int, default=4,
                        help="edges of its own clock after which an output must be known")
    parser.add_argument("--hold", type=int, default=16, help="edges of the slowest clock in reset")
    parser.add_argument("--idle", type=int, default=2000, help="edges of the fastest clock after release")
    parser.add_argument("--patch", help="patch applied to a copy of the sources, -p1 from the project")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="command that runs files.f with the top reset_known_tb in the work folder")
    parser.add_argument("--name", default="reset_known")
    args = parser.parse_args()

    clocks = {}
    for item in args.clock:
        name, period = item.split(":")
        clocks[name] = float(period)
    outputs = {}
    for item in args.output:
        name, clock = item.split(":")
        if clock not in clocks:
            print(f"CHECK {args.name}_{name} - - FAIL (clock {clock} is not given)")
            return 1
        outputs[name] = clock

    # sources, or a patched copy of them
    os.makedirs(args.work, exist_ok=True)
    sources = [os.path.abspath(path) for path in args.source]
    if args.patch:
        copy = os.path.join(args.work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        patched = []
        for path in args.source:
            target = os.path.join(copy, os.path.relpath(path))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)
            patched.append(os.path.abspath(target))
        with open(args.patch) as patch:
            status = subprocess.run(["patch", "-p1", "-d", copy], stdin=patch, capture_output=True, text=True)
        if status.returncode != 0:
            print(f"CHECK {args.name}_patch - - FAIL (the patch does not apply: {status.stdout.strip()})")
            return 1
        sources = patched

    try:
        ports = read_ports(args.ports_from or sources[-1], args.top)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name}_read - - FAIL ({error})")
        return 1
    names = {name for _, _, name in ports}
    missing = [name for name in list(outputs) + list(clocks) + args.reset if name not in names]
    if missing:
        print(f"CHECK {args.name}_ports - - FAIL ({', '.join(missing)} not ports of {args.top})")
        return 1

    bench = os.path.join(args.work, "reset_known_tb.sv")
    write_bench(bench, args.top, ports, outputs, clocks, args.reset, args.hold, args.idle, args.high)
    models = [os.path.abspath(model) for model in args.model]
    if args.kit_models:
        try:
            models.insert(0, os.path.abspath(write_models(args.work, args.kit_models)))
        except OSError as error:
            print(f"CHECK {args.name}_models - - FAIL ({error})")
            return 1
    with open(os.path.join(args.work, "files.f"), "w") as out:
        for path in models + sources + [os.path.abspath(bench)]:
            out.write(path + "\n")

    log_path = os.path.join(args.work, "simulation.log")
    result_path = os.path.join(args.work, "outputs.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.simulate), cwd=args.work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{error}\n")
            status = 127
    samples = {clock: [] for clock in clocks}
    try:
        for line in open(result_path):
            words = line.split()
            if len(words) == 4:
                samples[words[0]].append((int(words[1]), int(words[2]), words[3]))
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK {args.name}_simulation - - FAIL (no samples: {error}, see {log_path})")
        return 1
    if status != 0 or not any(samples.values()):
        print(f"CHECK {args.name}_simulation {status} 0 FAIL (exit {status}, see {log_path})")
        return 1

    # each output: the edge from which it stays known, and unknown samples after settling
    failed = False
    for clock in clocks:
        watched = [output for output, own in outputs.items() if own == clock]
        for position, output in enumerate(watched):
            known_from = None
            unknown = 0
            in_reset = 0
            for edges, released, values in samples[clock]:
                bit = values[position]
                if bit in "xXzZ":
                    known_from = None
                    if edges >= args.settle:
                        unknown += 1
                        in_reset += 0 if released else 1
                elif known_from is None:
                    known_from = edges
            idle = sum(1 for _, released, _ in samples[clock] if released)
            verdict = "PASS" if unknown == 0 and known_from is not None else "FAIL"
            shown = "never" if known_from is None else known_from
            print(f"CHECK {args.name}_{output} {shown} {args.settle} {verdict} "
                  f"(known from edge {shown} of {clock}; {unknown} unknown samples after edge "
                  f"{args.settle}, {in_reset} of them in reset; {idle} idle samples)")
            failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
