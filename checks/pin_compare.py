#!/usr/bin/env python3
"""Pins of two floorplan revisions of one level, compared by name."""

import argparse
import gzip
import re
import sys

# shape point (x, y) turned by a DEF orientation about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.shapes = []

    def bounds(self):
        xs = [x for shape in self.shapes for x in shape[2][0::2]]
        ys = [y for shape in self.shapes for y in shape[2][1::2]]
        return min(xs), min(ys), max(xs), max(ys)

    def centre(self):
        x0, y0, x1, y1 = self.bounds()
        return (x0 + x1) / 2, (y0 + y1) / 2

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def tokens(lines, first_line):
    for number, line in enumerate(lines, first_line):
        line = line.split("#", 1)[0]
        for word in TOKEN.findall(line):
            yield number, word


def canonical_polygon(points):
    """A polygon as a tuple that does not depend on its start point or direction."""
    if len(points) == 4:
        xs = sorted({x for x, y in points})
        ys = sorted({y for x, y in points})
        corners = {(x, y) for x in xs for y in ys}
        if len(xs) == 2 and len(ys) == 2 and set(points) == corners:
            return "RECT", (xs[0], ys[0], xs[1], ys[1])
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[:0:-1]
    best = min(forward, backward)
    return "POLYGON", tuple(value for point in best for value in point)


def parse_pins(lines, first_line, path):
    """Pins of the PINS section, with every shape placed on the die."""
    pins = {}
    statement = []
    for number, word in tokens(lines, first_line):
        if word == ";":
            if statement:
                pin = parse_pin(statement, path)
                if pin.name in pins:
                    raise DefError(f"{path}:{pin.line}: pin {pin.name} is given twice")
                pins[pin.name] = pin
            statement = []
        else:
            statement.append((number, word))
    if statement:
        raise DefError(f"{path}:{statement[0][0]}: pin statement without its closing ';'")
    return pins


def parse_pin(statement, path):
    words = [word for number, word in statement]
    numbers = [number for number, word in statement]
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}:{numbers[0]}: '{' '.join(words[:6])}' is not a pin")
    pin = Pin(words[1], numbers[0])
    port = None
    index = 2

    def fail(message):
        raise DefError(f"{path}:{numbers[min(index, len(numbers) - 1)]}: pin {pin.name}: {message}")

    def point():
        nonlocal index
        if index + 3 >= len(words):
            fail("coordinate cut short")
        if words[index] != "(" or words[index + 3] != ")":
            fail(f"'{' '.join(words[index:index + 4])}' is no coordinate")
        try:
            value = int(words[index + 1]), int(words[index + 2])
        except ValueError:
            fail(f"'{' '.join(words[index:index + 4])}' is no integer coordinate")
        index += 4
        return value

    def new_port():
        entry = {"shapes": [], "place": None}
        pin.ports.append(entry)
        return entry

    while index < len(words):
        if words[index] != "+":
            fail(f"'{words[index]}' not understood")
        index += 1
        if index >= len(words):
            fail("'+' at the end of the statement")
        keyword = words[index]
        index += 1
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = new_port()
        elif keyword in ("LAYER", "POLYGON"):
            port = port or new_port()
            if index >= len(words):
                fail(f"{keyword} without a layer")
            layer = words[index]
            index += 1
            mask = ""
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if words[index] == "MASK":
                    mask = words[index + 1] if index + 1 < len(words) else ""
                index += 2
            points = []
            while index < len(words) and words[index] == "(":
                points.append(point())
            if keyword == "LAYER" and len(points) != 2:
                fail(f"LAYER {layer} with {len(points)} points, not 2")
            if keyword == "POLYGON" and len(points) < 3:
                fail(f"POLYGON {layer} with {len(points)} points")
            port["shapes"].append((layer, mask, keyword, points))
        elif keyword in PLACEMENTS:
            port = port or new_port()
            location = point()
            if index >= len(words) or words[index] not in ORIENTATIONS:
                fail(f"{keyword} without a known orientation")
            port["place"] = (keyword, location, words[index])
            index += 1
        else:
            fail(f"'+ {keyword}' not understood")

    for entry in pin.ports:
        if not entry["shapes"]:
            fail("a port without a shape")
        if entry["place"] is None:
            fail("a port that is not placed")
        _, (origin_x, origin_y), orient = entry["place"]
        turn = ORIENTATIONS[orient]
        for layer, mask, keyword, points in entry["shapes"]:
            if keyword == "LAYER":
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            placed = []
            for x, y in points:
                dx, dy = turn(x, y)
                placed.append((origin_x + dx, origin_y + dy))
            kind, coordinates = canonical_polygon(placed)
            pin.shapes.append((layer, mask, coordinates, kind))
    if not pin.shapes:
        fail("no shape")
    return pin


def read_def(path, components_needed):
    """Units, die box, pins and components of a DEF, read line by line."""
    units = None
    die = None
    pins = None
    pins_declared = None
    components = {} if components_needed else None
    components_seen = False
    with open_text(path) as handle:
        section = None
        section_lines = []
        section_start = 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    pins = parse_pins(section_lines, section_start, path)
                    section = None
                else:
                    section_lines.append(line)
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    components = parse_components(section_lines, section_start)
                    components_seen = True
                    section = None
                elif "scb_slice" in line or not words[0].startswith("-"):
                    section_lines.append(line)
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                found = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(found) < 2:
                    raise DefError(f"{path}:{number}: DIEAREA not understood")
                die = (min(x for x, y in found), min(y for x, y in found),
                       max(x for x, y in found), max(y for x, y in found))
            elif words[0] == "PINS":
                pins_declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                section, section_lines, section_start = "PINS", [], number + 1
            elif words[0] == "COMPONENTS" and components_needed:
                section, section_lines, section_start = "COMPONENTS", [], number + 1
            if pins is not None and die and units and (components_seen or not components_needed):
                break
    if section:
        raise DefError(f"{path}: the {section} section has no END")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if pins is None:
        raise DefError(f"{path}: no PINS section")
    if pins_declared is not None and pins_declared != len(pins):
        raise DefError(f"{path}: PINS declares {pins_declared} pins and holds {len(pins)}")
    if components_needed and not components_seen:
        raise DefError(f"{path}: no COMPONENTS section")
    return {"path": path, "units": units, "die": die, "pins": pins, "components": components}


def parse_components(lines, first_line):
    """Placed components of master scb_slice, the only ones kept from the section."""
    components = {}
    statement = []
    for _, word in tokens(lines, first_line):
        if word != ";":
            statement.append(word)
            continue
        if len(statement) >= 3 and statement[0] == "-" and statement[2] == "scb_slice":
            place = None
            for index, word in enumerate(statement):
                if word in PLACEMENTS and index + 5 < len(statement):
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components[statement[1]] = place
        statement = []
    return components


def um(value, units):
    return f"{value / units:.3f}"


def at(point, units):
    return f"({um(point[0], units)}, {um(point[1], units)})"


def shift(first, second, units):
    return f"({(second[0] - first[0]) / units:+.3f}, {(second[1] - first[1]) / units:+.3f}) um"


def shape_text(shape, units):
    layer, mask, coordinates, kind = shape
    values = " ".join(um(value, units) for value in coordinates)
    return f"{layer} {kind.lower()} {values}"


def translation(first, second):
    """The single shift that carries every shape of first onto second, if there is one."""
    if len(first) != len(second):
        return None
    ordered_first = sorted(first)
    ordered_second = sorted(second)
    dx = ordered_second[0][2][0] - ordered_first[0][2][0]
    dy = ordered_second[0][2][1] - ordered_first[0][2][1]
    moved = sorted((layer, mask, tuple(value + (dx if index % 2 == 0 else dy)
                                       for index, value in enumerate(coordinates)), kind)
                   for layer, mask, coordinates, kind in first)
    return (dx, dy) if moved == ordered_second else None


def describe(pin, units):
    layers = ",".join(pin.layers())
    count = f" {len(pin.shapes)} shapes" if len(pin.shapes) > 1 else ""
    return f"{layers}{count} at {at(pin.centre(), units)}"


def outside(shape, die):
    xs = shape[2][0::2]
    ys = shape[2][1::2]
    return max(xs) <= die[0] or min(xs) >= die[2] or max(ys) <= die[1] or min(ys) >= die[3]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def trim(name, revision, pin, other, die, units, lines, cut):
    """Shapes of the pin that lie within the other revision's die, with a note on the rest."""
    kept = sorted(shape for shape in pin.shapes if not outside(shape, die))
    dropped = sorted(shape for shape in pin.shapes if outside(shape, die))
    if dropped and kept:
        cut.add(name)
        lines.append(f"NOTE pin {name}: {plural(len(dropped), 'shape')} of {revision} outside the {other} "
                     f"die left out, such as {shape_text(dropped[0], units)}")
    return kept


def compare_pin(name, base, strip, dies, units, lines, cut):
    """Appends a FAIL line for a pin that differs and tells whether it did."""
    if sorted(base.shapes) == sorted(strip.shapes):
        return False
    positions = (f"{describe(base, units)} in base, {describe(strip, units)} in strip, "
                 f"shift {shift(base.centre(), strip.centre(), units)}")
    offset = translation(base.shapes, strip.shapes)
    if offset:
        lines.append(f"FAIL pin {name} moved by {shift((0, 0), offset, units)}: {positions}")
        return True

    # A shape that lies wholly outside the other die went with the outline, so it is
    # noted and left out. Every shape that both dies can hold must still match.
    base_shapes = trim(name, "base", base, "strip", dies["strip"], units, lines, cut)
    strip_shapes = trim(name, "strip", strip, "base", dies["base"], units, lines, cut)
    if not base_shapes or not strip_shapes:
        revision, other = ("base", "strip") if not base_shapes else ("strip", "base")
        lines.append(f"FAIL pin {name} of {revision} lies outside the {other} die: {positions}")
        return True
    if sorted({shape[0] for shape in base_shapes}) != sorted({shape[0] for shape in strip_shapes}):
        lines.append(f"FAIL pin {name} changed layer: {positions}")
        return True
    if base_shapes == strip_shapes:
        return False
    base_only = [shape for shape in base_shapes if shape not in strip_shapes]
    strip_only = [shape for shape in strip_shapes if shape not in base_shapes]
    detail = f"{plural(len(base_only), 'shape')} in base only, {len(strip_only)} in strip only"
    examples = []
    if base_only:
        examples.append(f"such as {shape_text(base_only[0], units)} in base")
    if strip_only:
        examples.append(f"{shape_text(strip_only[0], units)} in strip")
    if examples:
        detail += " (" + ", ".join(examples) + ")"
    lines.append(f"FAIL pin {name} changed shape: {positions}; {detail}")
    return True


def relative(design):
    """The design's die and pins taken from the die's south-west corner."""
    x0, y0, x1, y1 = design["die"]
    design["die"] = (0, 0, x1 - x0, y1 - y0)
    for pin in design["pins"].values():
        pin.shapes = [(layer, mask, tuple(value - (x0 if index % 2 == 0 else y0)
                                          for index, value in enumerate(coordinates)), kind)
                      for layer, mask, coordinates, kind in pin.shapes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="design name for the report")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--strip", required=True, help="DEF of the strip revision")
    parser.add_argument("--relative", action="store_true",
                        help="compare from the die's south-west corner; absolute otherwise")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    status = compare(args, lines)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(args.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"FAIL {args.level}: report not written ({error})")
        return 2
    return status


def compare(args, lines):
    absolute = not args.relative
    designs = {}
    try:
        for revision, path in (("base", args.base), ("strip", args.strip)):
            designs[revision] = read_def(path, components_needed=absolute)
    except (OSError, ValueError, IndexError, DefError) as error:
        lines.append(f"FAIL {args.level}: cannot compare ({error})")
        return 2
    base, strip = designs["base"], designs["strip"]
    if base["units"] != strip["units"]:
        lines.append(f"FAIL {args.level}: cannot compare (UNITS {base['units']} in base, "
                     f"{strip['units']} in strip)")
        return 2
    units = base["units"]
    if absolute:
        for revision, design in designs.items():
            if not any(design["components"].values()):
                lines.append(f"FAIL {args.level}: cannot compare (no placed scb_slice in {revision})")
                return 2

    frame = "from the die's south-west corner" if args.relative else "absolute"
    for revision, design in designs.items():
        x0, y0, x1, y1 = design["die"]
        lines.append(f"{revision}: {design['path']}, die {at((x0, y0), units)} {at((x1, y1), units)}, "
                     f"{len(design['pins'])} pins")
    lines.append(f"positions in um, {frame}")
    if args.relative:
        relative(base)
        relative(strip)

    # pins by name
    names = sorted(set(base["pins"]) | set(strip["pins"]))
    dies = {"base": base["die"], "strip": strip["die"]}
    differing = set()
    cut = set()
    for name in names:
        if name not in strip["pins"]:
            lines.append(f"FAIL pin {name} is in base only: {describe(base['pins'][name], units)}")
            differing.add(name)
        elif name not in base["pins"]:
            lines.append(f"FAIL pin {name} is in strip only: {describe(strip['pins'][name], units)}")
            differing.add(name)
        elif compare_pin(name, base["pins"][name], strip["pins"][name], dies, units, lines, cut):
            differing.add(name)
    summary = f"{len(names)} pins compared, {len(differing)} moved"
    if cut:
        summary += f", {len(cut)} with shapes outside the other die"

    if absolute:
        # pins on the north edge, which moves by design
        north = set()
        for revision, design in designs.items():
            edge = design["die"][3]
            for name, pin in sorted(design["pins"].items()):
                if pin.bounds()[3] >= edge:
                    lines.append(f"FAIL pin {name} is on the north edge in {revision}: "
                                 f"{describe(pin, units)}, edge at y = {um(edge, units)}")
                    north.add(name)

        # slices from the south-west corner
        lines.append("slice positions in um, from the die's south-west corner")
        unequal = 0
        slices = sorted(set(base["components"]) | set(strip["components"]))
        for name in slices:
            places = {}
            for revision, design in designs.items():
                place = design["components"].get(name)
                if place:
                    places[revision] = (place[0] - design["die"][0], place[1] - design["die"][1], place[2])
            if len(places) < 2:
                missing = "strip" if "base" in places else "base"
                lines.append(f"FAIL slice {name} is not placed in {missing}")
                unequal += 1
                continue
            first, second = places["base"], places["strip"]
            text = f"{at(first, units)} {first[2]} in base, {at(second, units)} {second[2]} in strip"
            if first != second:
                lines.append(f"FAIL slice {name} at {text}, shift {shift(first, second, units)}")
                unequal += 1
            else:
                lines.append(f"PASS slice {name} at {text}")
        summary += (f", {len(north)} on the north edge, {len(slices) - unequal} of {len(slices)} slices "
                    f"placed alike from the south edge")
        differing |= north
        failed = bool(differing) or unequal > 0
    else:
        failed = bool(differing)

    lines.append(f"{'FAIL' if failed else 'PASS'} {args.level}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
