#!/usr/bin/env python3
"""Derive the L-shaped outline from a synthesized netlist and write the floorplan's settings."""
import argparse
import math
import re
from pathlib import Path

UTILIZATION = 0.48      # cells after the scan swap and macros over the L-shaped core
ASPECT = 1.1            # width over height of the bounding rectangle
NOTCH_SHARE = 0.25      # the MAC's notch, northeast
MARGIN = 2.16           # die edge to core, eight rows
ROW = 0.27
SITE = 0.054


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def instances(netlist):
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(netlist).read_text(), re.M):
        masters[master] = masters.get(master, 0) + 1
    return masters


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = instances(args.netlist)
    cells = macros = flops = 0.0
    for master, count in counts.items():
        if master not in sizes:
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros += count * width * height
        else:
            cells += count * width * height
        if master.startswith("DFFHQN"):
            flops += count
            twin = master.replace("DFFHQN", "SDFH")
            if twin in sizes:
                cells += count * (sizes[twin][0] - width) * height

    core = (cells + macros) / UTILIZATION
    box = core / (1 - NOTCH_SHARE)
    height = math.sqrt(box / ASPECT)
    width = ASPECT * height
    core_width, core_height = snap(width, SITE), snap(height, ROW)
    notch_width, notch_height = snap(core_width / 2, SITE), snap(core_height / 2, ROW)
    die_width, die_height = round(core_width + 2 * MARGIN, 3), round(core_height + 2 * MARGIN, 3)
    lines = [
        f"# Derived by flow/outline.py from {Path(args.netlist).name}:",
        f"# {cells:.0f} um2 of cells with {flops:.0f} registers as scan flops, {macros:.0f} um2 of macros,",
        f"# at {UTILIZATION:.0%} of the L-shaped core {core:.0f} um2, in a {ASPECT}:1 rectangle less a {NOTCH_SHARE:.0%} notch.",
        f"set die_width {die_width}",
        f"set die_height {die_height}",
        f"set notch_width {notch_width}",
        f"set notch_height {notch_height}",
        f"set core_margin {MARGIN}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
