#!/usr/bin/env python3
"""Writes copies of the derivative's placed DEF with its entry macros placed against one floorplan rule each."""
import argparse
import math
import pathlib
import re
import sys

MACRO_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef")
GRID = 2160                      # row height in DEF units, the macros' vertical step
CHANNEL = 4000                   # pin channel in DEF units
COMPONENT = re.compile(r"^(\s*- (\S+) fakeregfile_128x64 \+ \w+ \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$", re.M)


class Floorplan:
    def __init__(self, text):
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*);$", text, re.M)[1])]
        self.width = max(x for x, _ in points)
        self.height = max(y for _, y in points)
        inner = [(x, y) for x, y in points if x not in (0, self.width) and y not in (0, self.height)]
        if len(inner) != 1:
            sys.exit(f"the die is not an L with one notch corner: {points}")
        self.notch_x, self.notch_y = inner[0]
        self.macro_height = round(float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", MACRO_LEF.read_text())[1]) * 1000)
        self.entries = {}
        for match in COMPONENT.finditer(text):
            if match[2].startswith("u_descriptor_store"):
                bank, column = map(int, re.search(r"bank\D*(\d+)\D.*col\D*(\d+)", match[2]).groups())
                self.entries[match[2]] = (bank, column, int(match[3]), int(match[4]))
        if not self.entries:
            sys.exit("no entry macros in the DEF")
        self.left = min(x for _, _, x, _ in self.entries.values())
        self.bottom = min(y for _, _, _, y in self.entries.values())
        self.top = max(y for _, _, _, y in self.entries.values()) + self.macro_height
        self.band_top = 2 * self.height // 3
        self.last_column = max(column for _, column, _, _ in self.entries.values())
        self.places = {(bank, column): (x, y) for bank, column, x, y in self.entries.values()}


# CASES
# Each case maps an entry macro's bank and column to a move and an orientation (None keeps it), and names the
# check and fault that must refuse it.
def turned(plan):
    return lambda bank, column: (0, 0, "S" if (bank, column) == (0, 0) else None)


def in_crossing(plan):
    # The block's lowest position above the west band, moved east past the middle of the quadrant's width.
    x = math.ceil((plan.notch_x // 2 + CHANNEL) / 216) * 216
    y = math.ceil(plan.band_top / GRID) * GRID
    return lambda bank, column: (x - plan.left, y - plan.bottom, None)


def below_band(plan):
    drop = (math.floor((plan.top - plan.band_top) / GRID) + 1) * GRID
    return lambda bank, column: (0, -drop, None)


def in_notch(plan):
    x = math.ceil((plan.notch_x + CHANNEL) / 216) * 216
    return lambda bank, column: (x - plan.left, max(0, plan.notch_y + GRID - plan.bottom), None)


def facing_cells(plan):
    # The east column mirrored and moved half a channel east, so that its pins face the cells beyond the rows'
    # cut-back. Unmirrored, the column would keep a clear channel there.
    shift = math.ceil(CHANNEL / 2 / 216) * 216
    return lambda bank, column: (shift, 0, "FN") if column == plan.last_column else (0, 0, None)


def columns_swapped(plan):
    # Columns 1 and 2 trade places, banks and channels kept.
    swap = {1: 2, 2: 1}

    def move(bank, column):
        other = swap.get(column, column)
        return (plan.places[(bank, other)][0] - plan.places[(bank, column)][0], 0, None)
    return move


def banks_swapped(plan):
    # Bank 1 of the east column stands below its bank 0.
    def move(bank, column):
        if column != plan.last_column:
            return (0, 0, None)
        return (0, plan.places[(1 - bank, column)][1] - plan.places[(bank, column)][1], None)
    return move


def column_split(plan):
    # Bank 1 of the east column moves one site east. A move west would also put column 2 in its pin channel.
    return lambda bank, column: (216, 0, None) if (bank, column) == (1, plan.last_column) else (0, 0, None)


CASES = {
    "entry_turned": (turned, r"macros: .*is R180, not R0 or MY"),
    "entry_in_crossing": (in_crossing, r"entries: .*blocks the buffer read crossing"),
    "entry_below_band": (below_band, r"entries: .*is not in the northwest quadrant above the west band"),
    "entry_in_notch": (in_notch, r"entries: .*is not in the northwest quadrant above the west band"),
    "entry_facing_cells": (facing_cells, r"channels: .*stands in the pin channel"),
    "entry_columns_swapped": (columns_swapped, r"entries: .*the entry columns are not in bit order from the west"),
    "entry_banks_swapped": (banks_swapped, r"entries: .*entry column [0-9]+: bank 0 is not below bank 1"),
    "entry_column_split": (column_split, r"entries: .*entry column [0-9]+: bank 0 and bank 1 do not share one x"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the derivative's placed DEF")
    parser.add_argument("--out", required=True, help="folder that gets CASE.def and CASE.fault for each case")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    args = parser.parse_args()
    text = pathlib.Path(args.def_file).read_text()
    plan = Floorplan(text)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for case in args.cases:
        build, fault = CASES[case]
        move = build(plan)

        def place(match):
            if match[2] not in plan.entries:
                return match[0]
            bank, column, x, y = plan.entries[match[2]]
            dx, dy, orientation = move(bank, column)
            return f"{match[1]}{x + dx} {y + dy}{match[5]}{orientation or match[6]}{match[7]}"

        (out / f"{case}.def").write_text(COMPONENT.sub(place, text))
        (out / f"{case}.fault").write_text(fault + "\n")
        print(f"{case}: {out / case}.def")


if __name__ == "__main__":
    main()
