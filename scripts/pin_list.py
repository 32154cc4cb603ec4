#!/usr/bin/env python3
"""Write the signal pins of a DEF as one line each: name, layer, centre x and y, width and height in um."""
import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{args.def_file}: no UNITS or PINS section")
    dbu = int(units.group(1))

    pins = []
    for entry in section.group(2).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry or "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"{name}: expected one shape placed with orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        centre_x = x + (int(x0) + int(x1)) / 2
        centre_y = y + (int(y0) + int(y1)) / 2
        pins.append(f"{name} {layer} {centre_x / dbu:g} {centre_y / dbu:g} "
                    f"{(int(x1) - int(x0)) / dbu:g} {(int(y1) - int(y0)) / dbu:g}")

    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    with open(args.output, "w") as out:
        out.write(f"# Written by scripts/pin_list.py from a final DEF with sha256 {digest}.\n")
        out.write("# name layer centre_x centre_y width height (um)\n")
        out.write("\n".join(pins) + "\n")
    print(f"{len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    main()
