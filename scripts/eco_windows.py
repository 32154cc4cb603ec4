#!/usr/bin/env python3
"""DRC windows that an ECO touches, and which of them sign-off's draws judged.

The die is split into windows as sign-off's DRC splits it: ceil(width / 10 um) columns and ceil(height / 10 um)
rows of equal size. A window is touched when it holds a cell that the ECO added, removed or moved, or a wire or
via of a net whose routing differs between the start and the final DEF. A DRC run's window files are placed on
that grid from the extent of their shapes. The script fails when a touched window was judged by none of the runs.
"""
import argparse
import glob
import json
import math
import pathlib
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box, components {name: (master, x, y)} and the routing text of each net, in database units."""
    die = None
    units = 1000
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                die = (min(x for x, _ in points), min(y for _, y in points),
                       max(x for x, _ in points), max(y for _, y in points))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                if "(" in words:
                    at = words.index("(")
                    components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(stripped)
    if die is None:
        raise SystemExit(f"eco_windows: no DIEAREA in {path}")
    return die, units, components, nets


def routed_points(lines):
    """Every point of a net's wires and vias."""
    points = []
    for line in lines:
        if "ROUTED" not in line and not line.startswith("NEW"):
            continue
        last = None
        for x, y in POINT.findall(line):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
    return points


def touched_windows(start_def, final_def, lefs, window_um=10.0):
    """Windows that the ECO touches, each with what it holds, and the grid as (die, width, height, units)."""
    sizes = lef_sizes(lefs)
    die, units, start_cells, start_nets = read_def(start_def)
    _, _, final_cells, final_nets = read_def(final_def)
    columns = math.ceil((die[2] - die[0]) / units / window_um)
    rows = math.ceil((die[3] - die[1]) / units / window_um)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    def windows_of_box(x0, y0, x1, y1):
        found = set()
        for column in range(max(0, int((x0 - die[0]) // width)), min(columns, int((x1 - die[0]) // width) + 1)):
            for row in range(max(0, int((y0 - die[1]) // height)), min(rows, int((y1 - die[1]) // height) + 1)):
                found.add((column, row))
        return found

    touched = {}
    def touch(windows, what):
        for window in windows:
            touched.setdefault(window, []).append(what)

    def cell_box(master, x, y):
        w, h = sizes.get(master, (0.0, 0.0))
        return x, y, x + w * units, y + h * units

    physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    cells_changed = 0
    for name, (master, x, y) in final_cells.items():
        if physical.match(master):
            continue
        before = start_cells.get(name)
        if before is None or before != (master, x, y):
            cells_changed += 1
            touch(windows_of_box(*cell_box(master, x, y)), f"cell {name}")
    for name, (master, x, y) in start_cells.items():
        if not physical.match(master) and name not in final_cells:
            cells_changed += 1
            touch(windows_of_box(*cell_box(master, x, y)), f"removed cell {name}")
    nets_changed = 0
    for name, lines in final_nets.items():
        if start_nets.get(name) == lines:
            continue
        nets_changed += 1
        points = routed_points(lines) + routed_points(start_nets.get(name, []))
        for x, y in points:
            touch(windows_of_box(x, y, x, y), f"net {name}")
    for name in start_nets:
        if name not in final_nets:
            nets_changed += 1
            for x, y in routed_points(start_nets[name]):
                touch(windows_of_box(x, y, x, y), f"removed net {name}")

    return touched, (die, width, height, units), cells_changed, nets_changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drc", nargs="*", default=[], help="folders of DRC runs (their window*.gds)")
    parser.add_argument("--window-um", type=float, default=10.0)
    args = parser.parse_args()

    touched, grid, cells_changed, nets_changed = touched_windows(args.start, args.final, args.lef, args.window_um)
    die, width, height, units = grid
    columns = round((die[2] - die[0]) / width)
    rows = round((die[3] - die[1]) / height)

    # JUDGED WINDOWS
    # A window file holds the shapes that reach into its window. Most layers' extents centre on the window, while
    # the rails and long wires run far out of it along one axis, so the median centre over the layers that stay
    # within a third of the die on an axis names the window.
    judged = {}
    if args.drc:
        import klayout.db as db
    for folder in args.drc:
        if (pathlib.Path(folder) / "drc").is_dir():
            folder = str(pathlib.Path(folder) / "drc")
        # A draw that was stopped has cut its windows but judged none of them, so only a run whose report gives
        # its drc check as passed counts.
        report = pathlib.Path(folder).parent / "report.json"
        if not report.is_file():
            raise SystemExit(f"eco_windows: {folder} has no report.json beside it, so its draw is not known to have run")
        verdict = json.loads(report.read_text()).get("checks", {}).get("drc", {}).get("status")
        if verdict != "pass":
            raise SystemExit(f"eco_windows: the drc check of {report.parent} is {verdict}, not pass")
        files = sorted(glob.glob(str(pathlib.Path(folder) / "window*.gds")))
        if not files:
            raise SystemExit(f"eco_windows: no window files in {folder}")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            centres_x = []
            centres_y = []
            for index in layout.layer_indexes():
                extent = db.Region(top.begin_shapes_rec(index)).bbox()
                if extent.empty():
                    continue
                if extent.width() * layout.dbu < 0.3 * (die[2] - die[0]) / units:
                    centres_x.append(extent.center().x * layout.dbu)
                if extent.height() * layout.dbu < 0.3 * (die[3] - die[1]) / units:
                    centres_y.append(extent.center().y * layout.dbu)
            if not centres_x or not centres_y:
                raise SystemExit(f"eco_windows: cannot place {path}")
            cx = sorted(centres_x)[len(centres_x) // 2] * units
            cy = sorted(centres_y)[len(centres_y) // 2] * units
            window = (int((cx - die[0]) // width), int((cy - die[1]) // height))
            run = pathlib.Path(folder).resolve()
            run = run.parent if run.name == "drc" else run
            judged.setdefault(window, []).append(f"{run.name}/{pathlib.Path(path).name}")

    print(f"die {columns} x {rows} windows of {width / units:.2f} x {height / units:.2f} um; "
          f"{cells_changed} cells and {nets_changed} nets changed")
    missing = []
    for window in sorted(touched):
        column, row = window
        x0 = die[0] / units + column * width / units
        y0 = die[1] / units + row * height / units
        where = ", ".join(sorted(judged.get(window, []))) or "not judged"
        kinds = sorted(set(item.split()[0] for item in touched[window]))
        print(f"window column {column} row {row} (x {x0:.1f} y {y0:.1f} um): {len(touched[window])} items "
              f"({', '.join(kinds)}); {where}")
        if window not in judged:
            missing.append(window)
    print(f"{len(touched)} windows touched, {len(touched) - len(missing)} judged, {len(missing)} not judged")
    return 1 if missing and args.drc else 0


if __name__ == "__main__":
    sys.exit(main())
