#!/usr/bin/env python3
"""Copies a netlist with one output port of a module turned into a plain wire."""

import re
import sys


def main():
    source, module, port, target = sys.argv[1:5]
    text = open(source).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_port: no module {module} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", body[:header_end], count=1)
    header = re.sub(rf",\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
    rest, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body[header_end:], flags=re.M)
    if count != 1 or header == body[:header_end]:
        sys.exit(f"drop_port: no output {port} in {module}")
    open(target, "w").write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
