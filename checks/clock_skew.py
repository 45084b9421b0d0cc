#!/usr/bin/env python3
"""Clock insertion delay and skew of one level, and the spread of its port registers."""

import argparse
import os
import sys

import sta_run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of one corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="parasitics; estimated from placement without it")
    parser.add_argument("--rc", default="", help="layer RC script for the estimate")
    parser.add_argument("--skew-share", type=float, default=5.0, help="skew bound, percent of the period")
    parser.add_argument("--port-share", type=float, default=5.0,
                        help="port register bound, percent of the period")
    parser.add_argument("--port-floor", type=float, default=30.0,
                        help="port register bound in ps where that is larger")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs a timing script given last")
    parser.add_argument("--name", default="clock")
    args = parser.parse_args()

    absent = sta_run.missing([args.def_path, args.sdc, args.spef, args.rc] + args.lef + args.lib)
    if absent or not (args.spef or args.rc):
        reason = f"cannot read {absent[0]}" if absent else "neither --spef nor --rc is given"
        print(f"CHECK {args.name} - - FAIL ({reason})")
        return 1
    settings = {
        "CHECK_DEF": os.path.abspath(args.def_path),
        "CHECK_LEFS": [os.path.abspath(path) for path in args.lef],
        "CHECK_LIBS": [os.path.abspath(path) for path in args.lib],
        "CHECK_SDC": os.path.abspath(args.sdc),
        "CHECK_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "CHECK_RC": os.path.abspath(args.rc) if args.rc else "",
        "CHECK_SKEW_SHARE": args.skew_share,
        "CHECK_PORT_SHARE": args.port_share,
        "CHECK_PORT_FLOOR": args.port_floor,
        "CHECK_REPORT": os.path.abspath(os.path.join(args.work, f"{args.name}_latency.txt")),
    }
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_skew.tcl")
    return sta_run.run(args.name, script, settings, args.run, args.work)


if __name__ == "__main__":
    sys.exit(main())
