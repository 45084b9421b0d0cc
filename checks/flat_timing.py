#!/usr/bin/env python3
"""Worst setup and hold paths of the top with its hardened blocks linked as netlists."""

import argparse
import os
import re
import sys

import sta_run

AT_MEAN = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\s*\]")
WRITTEN_REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin (\[get_pins \{[^}]*\}\])")


def reference_pins(path):
    """Each clock's reference pin of the port delays in an SDC that the timer wrote."""
    pins = {}
    for line in open(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = WRITTEN_REFERENCE.search(line)
        if found:
            pins.setdefault(found.group(1), set()).add(found.group(2))
    return pins


def referenced_sdc(source, pins, target):
    """The constraints with each at_mean_arrival call replaced by its clock's reference pin.

    Returns the clocks whose calls found no single pin."""
    text = open(source).read()
    unresolved = sorted({clock for clock in AT_MEAN.findall(text) if len(pins.get(clock, ())) != 1})
    if unresolved:
        return unresolved
    text = AT_MEAN.sub(lambda found: f"[list -clock {found.group(1)} -reference_pin "
                                     f"{next(iter(pins[found.group(1)]))}]", text)
    with open(target, "w") as file:
        file.write(text)
    return []


def block_instances(path, block):
    pattern = re.compile(rf"^\s*{re.escape(block)}\s+(\\?\S+)\s*\(")
    return [found.group(1).lstrip("\\") for found in map(pattern.match, open(path)) if found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then the block's")
    parser.add_argument("--top", default="scb_top")
    parser.add_argument("--block", default="scb_slice", help="module of the hardened block")
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-block", default="")
    parser.add_argument("--estimated", action="store_true", help="some of the SPEF files are estimates from placement")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of one corner")
    parser.add_argument("--block-lib", default="", help="the block's Liberty view at that corner, for the "
                        "port budgets' reference once the clocks are propagated")
    parser.add_argument("--sdc", required=True, help="the top's constraints for one mode")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="a period in place of the constraints' own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs a timing script given last")
    parser.add_argument("--name", default="flat")
    args = parser.parse_args()

    absent = sta_run.missing(args.netlist + args.lib + [args.sdc, args.spef_top, args.spef_block, args.block_lib])
    if absent:
        print(f"CHECK {args.name} - - FAIL (cannot read {absent[0]})")
        return 1
    if bool(args.spef_top) != bool(args.spef_block):
        print(f"CHECK {args.name} - - FAIL (give SPEF for every level or for none)")
        return 1
    paths = block_instances(args.netlist[0], args.block)
    if not paths:
        print(f"CHECK {args.name} - - FAIL (no instance of {args.block} in {args.netlist[0]})")
        return 1
    periods = []
    for item in args.period:
        clock, _, value = item.partition("=")
        periods += [clock, value]

    # Clocks are propagated only where every level has its tree and extraction.
    if not args.spef_top:
        parasitics, propagated = "no parasitics, ideal wires and clocks", 0
    elif args.estimated:
        parasitics, propagated = "parasitics estimated from placement, ideal clocks", 0
    else:
        parasitics, propagated = "extracted parasitics, propagated clocks", 1

    # With the tree built, the port budgets count from the mean arrival at the
    # top's own registers, which a session with the blocks as Liberty views
    # finds, as the sign-off does at the top; the flat session then reads the
    # constraints with that reference pin.
    sdc = os.path.abspath(args.sdc)
    if propagated:
        if not args.block_lib:
            print(f"CHECK {args.name}_reference - - FAIL (the block's Liberty view is needed for the port budgets)")
            return 1
        written = os.path.abspath(os.path.join(args.work, f"{args.name}_top.sdc"))
        reference = {
            "CHECK_LIBS": [os.path.abspath(path) for path in args.lib + [args.block_lib]],
            "CHECK_NETLIST": os.path.abspath(args.netlist[0]),
            "CHECK_TOP": args.top,
            "CHECK_SDC": sdc,
            "CHECK_SPEF_TOP": os.path.abspath(args.spef_top),
            "CHECK_WRITTEN_SDC": written,
        }
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_reference.tcl")
        if sta_run.run(f"{args.name}_reference", script, reference, args.run, args.work) != 0:
            return 1
        sdc = os.path.abspath(os.path.join(args.work, f"{args.name}_referenced.sdc"))
        unresolved = referenced_sdc(args.sdc, reference_pins(written), sdc)
        if unresolved:
            print(f"CHECK {args.name}_reference - - FAIL (no single reference pin for {', '.join(unresolved)} "
                  f"in {written})")
            return 1

    settings = {
        "CHECK_LIBS": [os.path.abspath(path) for path in args.lib],
        "CHECK_NETLISTS": [os.path.abspath(path) for path in args.netlist],
        "CHECK_TOP": args.top,
        "CHECK_SDC": sdc,
        "CHECK_PERIODS": periods,
        "CHECK_SPEF_TOP": os.path.abspath(args.spef_top) if args.spef_top else "",
        "CHECK_SPEF_BLOCK": os.path.abspath(args.spef_block) if args.spef_block else "",
        "CHECK_BLOCK_PATHS": paths,
        "CHECK_PROPAGATED": propagated,
        "CHECK_PARASITICS": f"{parasitics}, {len(paths)} copies of {args.block}",
        "CHECK_REPORT": os.path.abspath(os.path.join(args.work, f"{args.name}.rpt")),
    }
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    return sta_run.run(args.name, script, settings, args.run, args.work)


if __name__ == "__main__":
    sys.exit(main())
