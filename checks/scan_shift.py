#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in the simulator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

import netlist

SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF|INV|CKINV)")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PATTERN_BITS = 96
HALF_PERIOD_NS = 10


class Design:
    """A netlist flattened on demand below its top module."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.instances[name].master]
        return module

    def reach(self, path, net, parity):
        """Scan inputs and top-level ports that a net drives through buffers and inverters."""
        flops = []
        ports = []
        pending = [(path, net, parity)]
        visited = set()
        while pending:
            path, net, parity = pending.pop()
            module = self.module_at(path)
            net = module.find(net)
            if (path, net) in visited:
                continue
            visited.add((path, net))
            for port in module.port_bits("output"):
                if module.find(port) != net:
                    continue
                if not path:
                    ports.append((port, parity))
                    continue
                above = self.module_at(path[:-1])
                outer = above.instances[path[-1]].connections.get(port)
                if outer is not None:
                    pending.append((path[:-1], outer, parity))
            for instance, pin in module.pins.get(net, []):
                master = instance.master
                if master in self.modules:
                    inner = self.modules[master]
                    name = pin if pin in inner.port_bits() else f"{pin}[{inner.ranges.get(pin, (0, 0))[1]}]"
                    if inner.directions.get(name.split("[")[0]) == "input":
                        pending.append((path + (instance.name,), name, parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    flops.append((path + (instance.name,), parity))
                elif BUFFER.match(master) and pin == "A" and "Y" in instance.connections:
                    flip = 1 if "INV" in master else 0
                    pending.append((path, instance.connections["Y"], parity ^ flip))
        return flops, ports

    def flop_output(self, flop):
        module = self.module_at(flop[:-1])
        return module.instances[flop[-1]].connections.get("QN")


def trace(design, scan_in, scan_out):
    """Length and inversions of one chain, or the reason it breaks."""
    top = design.modules[design.top]
    path, net, parity = (), scan_in, 0
    length = 0
    seen = set()
    while True:
        flops, ports = design.reach(path, net, parity)
        if len(flops) > 1:
            names = ", ".join("/".join(flop) for flop, _ in flops[:2])
            return length, parity, f"forks after {length} flop{'' if length == 1 else 's'} into {names}"
        if not flops:
            for port, port_parity in ports:
                if top.find(port) == top.find(scan_out):
                    return length, port_parity, None
            return length, parity, f"stops after {length} flop{'' if length == 1 else 's'} without reaching {scan_out}"
        flop, parity = flops[0]
        if flop in seen:
            return length, parity, f"passes {'/'.join(flop)} twice"
        seen.add(flop)
        length += 1
        net = design.flop_output(flop)
        if net is None:
            return length, parity, f"{'/'.join(flop)} has no QN net"
        path = flop[:-1]
        parity ^= 1


def write_models(work, kit):
    """The kit's cell models under the LVT and SLVT names, for this run only."""
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        for threshold in ("L", "SL"):
            for name in KIT_MODELS:
                text = open(os.path.join(kit, name)).read()
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
                out.write("\n")
    return path


def write_bench(work, module, chains, clocks, enable, cycles):
    ports = module.ports
    width = {port: len(module.bits(port)) for port in ports}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in ports:
        span = f" [{width[port] - 1}:0]" if port in module.ranges else ""
        lines.append(f"  wire{span} {port}_w;")
    lines.append(f"  reg [{chains - 1}:0] vectors [0:{cycles}];")
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{chains - 1}:0] scan_data;")
    lines.append("  integer cycle, log;")
    for port in ports:
        direction = module.directions.get(port)
        if direction != "input":
            continue
        if port in clocks:
            value = "clock"
        elif port == enable:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_data"
        else:
            value = "'0"
        lines.append(f"  assign {port}_w = {value};")
    connections = ",\n".join(f"    .{port}({port}_w)" for port in ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines += [
        "  initial begin",
        '    $readmemb("vectors.mem", vectors);',
        '    log = $fopen("scan_out.txt", "w");',
        "    scan_data = vectors[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{HALF_PERIOD_NS} clock = 1'b1;",
        f"      #{HALF_PERIOD_NS // 2} $fdisplay(log, \"%b\", scan_out_w);",
        "      scan_data = vectors[cycle + 1];",
        f"      #{HALF_PERIOD_NS - HALF_PERIOD_NS // 2} clock = 1'b0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist files; the top's and then each hardened block's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of macros, such as the SRAM")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="command that runs files.f with the top scan_shift_tb in the work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="scan_shift")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "mgmt_clk"]
    failed = False

    try:
        modules = netlist.read(args.netlist)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name}_read - - FAIL ({error})")
        return 1
    if args.top not in modules:
        print(f"CHECK {args.name}_read - - FAIL (no module {args.top})")
        return 1
    design = Design(modules, args.top)
    top = modules[args.top]

    # chains from the netlist
    inputs = top.bits("scan_in") if "scan_in" in top.directions else []
    outputs = top.bits("scan_out") if "scan_out" in top.directions else []
    if not inputs or len(inputs) != len(outputs):
        print(f"CHECK {args.name}_ports {len(inputs)} - FAIL (scan_in and scan_out do not pair)")
        return 1
    chains = []
    for scan_in, scan_out in zip(inputs[::-1], outputs[::-1]):
        index = int(re.search(r"\[(\d+)\]", scan_in).group(1)) if "[" in scan_in else 0
        length, parity, fault = trace(design, scan_in, scan_out)
        chains.append((index, length, parity, fault))
    chains.sort()
    longest = max(length for _, length, _, _ in chains)

    # pattern and bench
    os.makedirs(args.work, exist_ok=True)
    cycles = longest + PATTERN_BITS
    draw = random.Random(args.seed)
    vectors = [[draw.randint(0, 1) for _ in chains] for _ in range(cycles + 1)]
    with open(os.path.join(args.work, "vectors.mem"), "w") as out:
        for vector in vectors:
            out.write("".join(str(bit) for bit in reversed(vector)) + "\n")
    write_bench(args.work, top, len(chains), clocks, args.scan_enable, cycles)
    try:
        models = write_models(args.work, args.kit_models)
    except OSError as error:
        print(f"CHECK {args.name}_models - - FAIL ({error})")
        return 1
    with open(os.path.join(args.work, "files.f"), "w") as out:
        for path in [models] + args.model + args.netlist:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(os.path.join(args.work, "scan_shift_tb.v")) + "\n")

    # shift
    log_path = os.path.join(args.work, "simulation.log")
    result_path = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.simulate), cwd=args.work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{error}\n")
            status = 127
    try:
        samples = [line.strip() for line in open(result_path) if line.strip()]
    except OSError:
        samples = []
    if status != 0 or len(samples) != cycles:
        print(f"CHECK {args.name}_simulation {len(samples)} {cycles} FAIL "
              f"(exit {status}, {len(samples)} of {cycles} cycles, see {log_path})")
        return 1

    # compare each chain after its length
    for position, (index, length, parity, fault) in enumerate(chains):
        name = f"{args.name}_chain{index}"
        if fault:
            print(f"CHECK {name} unreached 0 FAIL (chain {fault})")
            failed = True
            continue
        column = len(chains) - 1 - position
        wrong = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = str(vectors[cycle - length + 1][position] ^ parity)
            seen = samples[cycle][column]
            if seen != expected:
                wrong += 1
                if first is None:
                    first = (cycle, seen, expected)
        checked = cycles - length + 1
        verdict = "PASS" if wrong == 0 else "FAIL"
        note = "" if first is None else f", first at cycle {first[0]}: {first[1]} for {first[2]}"
        print(f"CHECK {name} {wrong} 0 {verdict} (length {length}, "
              f"{'inverting' if parity else 'not inverting'}, {checked} bits compared{note})")
        failed |= wrong > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
