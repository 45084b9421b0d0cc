"""DEF components and LEF macro sizes, as far as the checks need them."""

import gzip
import re


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(paths):
    """{master: (width, height, class)} of every macro in the files."""
    macros = {}
    for path in paths:
        master = None
        kind = ""
        size = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, kind, size = words[1], "", None
            elif master and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif master and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                if size is None:
                    raise ValueError(f"macro {master} in {path} has no SIZE")
                macros[master] = (size[0], size[1], kind)
                master = None
    return macros


def read_def(path):
    """Units, die box and {name: (master, status, x, y, orient)} of a DEF, in microns."""
    text = open_text(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS")
    components = {}
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
    return {"units": scale, "die": [int(value) / scale for value in die.groups()], "components": components}


def footprint(size, orient):
    width, height = size[0], size[1]
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height
