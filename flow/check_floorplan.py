#!/usr/bin/env python3
"""Holds a placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

M4_PITCH = 0.048
WIDTH_STEP = 0.432
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = words[1]
    return sizes, classes


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.split()
            text = ""


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            place = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                status = next(word for word in words if word in ("PLACED", "FIXED", "FIRM"))
                at = words.index(status)
                place = (status, float(words[at + 2]), float(words[at + 3]), words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            pin = {"layer": None, "rect": None, "place": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    numbers = [float(value) for value in words[index + 2:index + 12]
                               if re.match(r"-?\d+$", value)]
                    pin["rect"] = numbers[:4]
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                elif word == "USE":
                    pin["use"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(words)))
            design["nets"][name] = (ends, layers)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(words)))


def pin_box(pin, units):
    x, y, orient = pin["place"]
    x0, y0, x1, y1 = pin["rect"]
    if orient in ("S", "FS"):
        y0, y1 = -y1, -y0
    if orient in ("S", "FN"):
        x0, x1 = -x1, -x0
    return ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    faults = []

    utilization = float(settings["SLICE_UTILIZATION"])
    growth = float(settings["SLICE_GROWTH"])
    halo = float(settings["MACRO_ROWS_HALO_X"])
    channel = float(settings["SLICE_SRAM_CHANNEL"])
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = [value / units for value in design["die"]]

    # components
    macros = []
    cells = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        status, x, y, orient = place
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if classes.get(master) == "BLOCK":
            macros.append((name, box, orient, status))
        else:
            cells.append((name, master, box))

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in cells)
    used += sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _, _ in macros)
    share = used / core_area
    # The outline is sized for the target after the clock tree and hold
    # repair, which the placed slice lacks.
    low = utilization / (1 + growth) - 0.02
    high = utilization + 0.01
    print(f"utilization {share:.3f} (cells, taps and macros over a core of {core_area:.1f} um2), "
          f"expected {low:.3f} to {high:.3f}")
    if not low <= share <= high:
        faults.append(f"utilization {share:.3f} outside {low:.3f} to {high:.3f}")

    # macros: orientation, north edge, pin channels, abutting backs
    if not macros:
        faults.append("no SRAM is placed")
    for name, box, orient, status in macros:
        if status not in ("FIXED", "FIRM"):
            faults.append(f"SRAM {name} is {status}, not fixed")
        if ORIENTATIONS[orient] not in ("R0", "MY"):
            faults.append(f"SRAM {name} is in {ORIENTATIONS[orient]}, not R0 or MY")
        if not 0 <= core[3] - box[3] < M4_PITCH - 0.0005 or abs(box[1] / M4_PITCH - round(box[1] / M4_PITCH)) > 0.001:
            faults.append(f"SRAM {name} ends at y {box[3]:.3f}, not on the M4 track just under "
                          f"the core's north edge {core[3]:.3f}")
        pins_west = ORIENTATIONS[orient] == "R0"
        for side, label in ((pins_west, "pin"), (not pins_west, "back")):
            edge = box[0] if side else box[2]
            gap = None
            for other, other_box, _, _ in macros:
                if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                distance = edge - other_box[2] if side else other_box[0] - edge
                if distance >= -0.001 and (gap is None or distance < gap):
                    gap = distance
            if gap is None:
                gap = edge - core[0] if side else core[2] - edge
            if label == "pin" and gap < channel - 0.001:
                faults.append(f"SRAM {name} has {gap:.2f} um before its pins, less than the {channel} um channel")
            if label == "back" and gap > WIDTH_STEP + 0.001:
                faults.append(f"SRAM {name} leaves {gap:.2f} um behind its back edge")

    # keep-outs
    crowded = 0
    for name, master, box in cells:
        for macro, macro_box, _, _ in macros:
            if (box[0] < macro_box[2] + halo - 0.001 and box[2] > macro_box[0] - halo + 0.001 and
                    box[1] < macro_box[3] + halo - 0.001 and box[3] > macro_box[1] - halo + 0.001):
                crowded += 1
                if crowded <= 5:
                    faults.append(f"{name} lies in the {halo} um keep-out of {macro}")
    if crowded > 5:
        faults.append(f"{crowded - 5} more cells lie in SRAM keep-outs")

    # pins
    pin_layer = settings["SLICE_PIN_LAYER"]
    pin_pitch = float(settings["SLICE_PIN_PITCH"])
    places = []
    for name, pin in design["pins"].items():
        if pin["place"] is None or pin["rect"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        box = pin_box(pin, units)
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M6":
                faults.append(f"supply pin {name} is on {pin['layer']}, not M6")
            continue
        places.append(((box[0] + box[2]) / 2, name))
        if abs(box[1] - die[1]) > 0.001:
            faults.append(f"pin {name} is not on the south edge (y {box[1]:.3f})")
        if pin["layer"] != pin_layer:
            faults.append(f"pin {name} is on {pin['layer']}, not {pin_layer}")
    places.sort()
    for (left, left_name), (right, right_name) in zip(places, places[1:]):
        if right - left < pin_pitch - 0.0005:
            faults.append(f"pins {left_name} and {right_name} are {right - left:.3f} um apart")
    print(f"{len(places)} signal pins")

    # routing layers
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    if highest != "M6":
        faults.append(f"MAX_ROUTING_LAYER is {highest}, not M6")
    if lowest not in ("M1", "M2"):
        faults.append(f"MIN_ROUTING_LAYER is {lowest}")
    top = LAYER_ORDER.index("M6")
    for net, (_, layers) in design["nets"].items():
        for layer in layers:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                faults.append(f"net {net} is routed on {layer}")
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            faults.append(f"the power grid uses {layer}")

    faults.extend(check_chains(design))

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


def check_chains(design):
    faults = []
    masters = {name: master for name, (master, _) in design["components"].items()}
    loads = {}
    drivers = {}
    ports = {}
    for net, (ends, _) in design["nets"].items():
        for owner, pin in ends:
            if owner == "PIN":
                ports.setdefault(net, []).append(pin)
            elif pin in ("QN", "Y", "Q"):
                drivers.setdefault(net, []).append((owner, pin))
            else:
                loads.setdefault(net, []).append((owner, pin))
    pins_of = {}
    for net, (ends, _) in design["nets"].items():
        for owner, pin in ends:
            if owner != "PIN":
                pins_of[(owner, pin)] = net

    def is_buffer(inst):
        return re.match(r"(BUF|HB\d|INV|CKINV|CKBUF)", masters.get(inst, "")) is not None

    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if re.match(r"(DFF|DHL|DLL)", master)]
    for name in plain[:5]:
        faults.append(f"{name} ({masters[name]}) is no scan flop")
    if len(plain) > 5:
        faults.append(f"{len(plain) - 5} more flops are no scan flops")

    def reach(net):
        """Scan flops and ports that a net reaches through buffers and inverters."""
        flops_found = []
        ports_found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            ports_found.extend(ports.get(current, []))
            for inst, pin in loads.get(current, []):
                if pin == "SI" and inst in flops:
                    flops_found.append(inst)
                elif pin == "A" and is_buffer(inst):
                    pending.append(pins_of.get((inst, "Y")))
        return flops_found, ports_found

    scan_inputs = sorted((pin for pins in ports.values() for pin in pins if pin.startswith("scan_in")))
    port_net = {pin: net for net, pins in ports.items() for pin in pins}
    seen = set()
    lengths = []
    for index, port in enumerate(scan_inputs):
        expected = f"scan_out[{index}]"
        net = port_net.get(port)
        length = 0
        ended = False
        while net is not None:
            found, outputs = reach(net)
            if len(found) > 1:
                faults.append(f"chain {index} forks after {length} flops into {found[0]} and {found[1]}")
                break
            if not found:
                ended = expected in outputs
                break
            flop = found[0]
            if flop in seen:
                faults.append(f"chain {index} passes {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = pins_of.get((flop, "QN"))
        if not ended:
            faults.append(f"chain {index} from {port} does not end at {expected}")
        lengths.append(length)
    if not scan_inputs:
        faults.append("no scan_in port")
    missed = flops - seen
    if missed:
        faults.append(f"{len(missed)} scan flops are in no chain, such as {sorted(missed)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flop")
    print(f"scan chains {lengths}")

    # scan_en reaches every SE, through buffers only
    enable = port_net.get("scan_en")
    reached = set()
    inverted = 0
    pending = [(enable, 0)] if enable else []
    while pending:
        net, parity = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst in flops and pin == "SE":
                reached.add(inst)
                inverted += parity
            elif is_buffer(inst) and pin == "A":
                flip = 1 if "INV" in masters[inst] else 0
                pending.append((pins_of.get((inst, "Y")), parity ^ flip))
    if flops - reached:
        faults.append(f"{len(flops - reached)} scan flops have SE off scan_en")
    if inverted:
        faults.append(f"{inverted} scan flops see scan_en inverted")
    return faults


if __name__ == "__main__":
    sys.exit(main())
