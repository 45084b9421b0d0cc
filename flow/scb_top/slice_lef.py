import re
import sys


# The slice's abstract bloats its obstructions 0.023 um past the south edge,
# over the approach to every pin, and the router then finds no access point.
# The top's copy clips them to the outline.
def clip(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("slice_lef: no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))
    start = text.find("\n  OBS")
    if start < 0:
        sys.exit("slice_lef: no OBS in the abstract")
    end = text.find("\n  END", start)

    def bound(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    number = r"(-?[\d.]+)"
    block = re.sub(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;", bound, text[start:end])
    return text[:start] + block + text[end:]


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(clip(text))


if __name__ == "__main__":
    main()
