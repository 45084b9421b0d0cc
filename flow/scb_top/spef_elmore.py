"""Elmore delay from a net's driver to each of its loads, read from a SPEF file.

Usage: spef_elmore.py SPEF NET [NET ...]

For each net it prints the total capacitance (coupling capacitance counted as
grounded), the number of resistors, and for each load the resistance of the
path from the driver and the Elmore delay of the wire alone (pin capacitances
are not in the file). It compares two extractions of the same routing; it is
no timing figure. Exits with 1 when a net, its driver or a path to a load is
not found, or a line of the net cannot be read.
"""
import collections
import sys


def read_net(path, wanted):
    names = {}
    lines = []
    with open(path) as spef:
        in_map = False
        grab = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                grab = names.get(key, key) == wanted
            if grab:
                lines.append(line)
                if line.startswith("*END"):
                    break
    return names, lines


def node(names, token):
    base, _, pin = token.partition(":")
    return names.get(base, base) + (":" + pin if pin else "")


def elmore(path, net):
    names, lines = read_net(path, net)
    if not lines:
        raise ValueError(f"net {net} not in {path}")
    cap = collections.defaultdict(float)
    resistors = []
    driver = None
    loads = []
    section = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if fields[0] == "*END":
            break
        if section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) >= 3:
            if fields[2] == "O":
                driver = node(names, fields[1])
            elif fields[2] == "I":
                loads.append(node(names, fields[1]))
            continue
        if section == "*CONN" and fields[0] == "*N":
            continue
        if section == "*CAP" and len(fields) == 3:
            cap[node(names, fields[1])] += float(fields[2])
            continue
        if section == "*CAP" and len(fields) == 4:
            cap[node(names, fields[1])] += float(fields[3])
            continue
        if section == "*RES" and len(fields) == 4:
            resistors.append((node(names, fields[1]), node(names, fields[2]), float(fields[3])))
            continue
        raise ValueError(f"unread line of net {net} in {path}: {line.strip()}")
    if driver is None:
        raise ValueError(f"net {net} has no driver in {path}")
    neighbours = collections.defaultdict(list)
    for a, b, ohm in resistors:
        neighbours[a].append((b, ohm))
        neighbours[b].append((a, ohm))
    parent = {driver: (None, 0.0)}
    order = [driver]
    stack = [driver]
    while stack:
        here = stack.pop()
        for there, ohm in neighbours[here]:
            if there not in parent:
                parent[there] = (here, ohm)
                order.append(there)
                stack.append(there)
    downstream = dict(cap)
    for here in reversed(order):
        up = parent[here][0]
        if up is not None:
            downstream[up] = downstream.get(up, 0.0) + downstream.get(here, 0.0)
    total_pf = sum(cap.values())
    print(f"{net}: {total_pf * 1e3:.2f} fF, {len(resistors)} resistors, driver {driver}")
    for load in sorted(loads):
        if load not in parent:
            raise ValueError(f"no path from {driver} to {load} in {path}")
        delay_ps = 0.0
        ohms = 0.0
        here = load
        while parent[here][0] is not None:
            delay_ps += parent[here][1] * downstream.get(here, 0.0)
            ohms += parent[here][1]
            here = parent[here][0]
        # ohm times pF is ps
        print(f"  to {load}: path {ohms:.0f} ohm, Elmore {delay_ps:.2f} ps")


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        for net in argv[2:]:
            elmore(argv[1], net)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
