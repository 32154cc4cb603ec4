#!/usr/bin/env python3
"""DRC of an ECO's windows against the same windows before it.

Each DRC window that the ECO touches (scripts/eco_windows.py) is cut, with a margin, out of the GDS before and
after the ECO, and the flow's KLayout deck runs on both cuts. The cuts are flattened, and markers within
EDGE_UM of a cut's edge, where the cut itself narrows wires and vias, are left out. A rule that marks no cut of the
released layout, which passed sign-off's DRC, is one that the layout keeps; the check fails where the ECO's cuts
break such a rule. A rule that already marks cuts before the ECO is one that the kit's own cells break (sign-off
does not judge those); its counts are only reported where they rise. This is our own check beside sign-off's DRC,
which judges a sample of the die's windows.
"""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_windows  # noqa: E402

EDGE_UM = 0.15
DECK = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"


def cut(gds, boxes, names):
    """Writes each box of the GDS, as a flat cell of its own, to the file of the same key."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    for key, box_um in boxes.items():
        clipped = layout.clip(top.cell_index(), db.DBox(*box_um))
        layout.flatten(clipped, -1, False)
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        layout.write(str(names[key]), options)


def markers(report, box_um):
    """Marker count of each rule in a KLayout report database, away from the cut's edge."""
    counts = {}
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        numbers = [float(n) for value in item.iter("value") for n in re.findall(r"-?\d+\.?\d*", value.text or "")]
        xs, ys = numbers[0::2], numbers[1::2]
        if xs and (min(xs) < box_um[0] + EDGE_UM or max(xs) > box_um[2] - EDGE_UM
                   or min(ys) < box_um[1] + EDGE_UM or max(ys) > box_um[3] - EDGE_UM):
            continue
        counts[category] = counts.get(category, 0) + 1
    return counts


def run_deck(gds, report, log, box_um):
    with open(log, "w") as out:
        result = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"in_gds={pathlib.Path(gds).resolve()}",
                                 "-rd", f"report_file={pathlib.Path(report).resolve()}"],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not pathlib.Path(report).exists():
        raise RuntimeError(f"the deck did not run on {gds} (see {log})")
    return markers(report, box_um)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--margin-um", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plant", action="store_true",
                        help="bad case: a 10 nm wide M4 wire in the first window that holds an ECO cell, which alone is judged")
    args = parser.parse_args()

    if not DECK.exists():
        raise SystemExit(f"eco_drc: no deck at {DECK}")
    args.out.mkdir(parents=True, exist_ok=True)
    touched, grid, _, _ = eco_windows.touched_windows(args.start_def, args.final_def, args.lef)
    die, width, height, units = grid
    boxes = {}
    for column, row in sorted(touched):
        x0 = (die[0] + column * width) / units - args.margin_um
        y0 = (die[1] + row * height) / units - args.margin_um
        boxes[(column, row)] = (x0, y0, x0 + width / units + 2 * args.margin_um, y0 + height / units + 2 * args.margin_um)

    if args.plant:
        planted = next(w for w in sorted(touched) if any(item.startswith("cell ") for item in touched[w]))
        boxes = {planted: boxes[planted]}
    jobs = []
    for side, gds in (("start", args.start_gds), ("final", args.final_gds)):
        names = {window: args.out / f"c{window[0]}_r{window[1]}_{side}.gds" for window in boxes}
        cut(gds, boxes, names)
        jobs += [(window, side, names[window].stem) for window in boxes]
    if args.plant:
        import klayout.db as db
        path = args.out / f"c{planted[0]}_r{planted[1]}_final.gds"
        layout = db.Layout()
        layout.read(str(path))
        x0, y0, x1, y1 = boxes[planted]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        layout.top_cell().shapes(layout.layer(40, 0)).insert(db.DBox(cx, cy, cx + 0.01, cy + 0.5))
        layout.write(str(path))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, args.out / f"{name}.gds", args.out / f"{name}.lyrdb",
                               args.out / f"{name}.log", boxes[window]): (window, side) for window, side, name in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    seen_before = set(rule for (window, side), counts in results.items() if side == "start" for rule in counts)
    failed = 0
    for window in sorted(boxes):
        start, final = results[(window, "start")], results[(window, "final")]
        broken = {rule: count for rule, count in final.items() if rule not in seen_before}
        risen = {rule: (start.get(rule, 0), count) for rule, count in final.items()
                 if rule in seen_before and count > start.get(rule, 0)}
        failed += bool(broken)
        text = f"{sum(start.values())} markers before, {sum(final.values())} after"
        if broken:
            text += "; rules the released layout keeps, broken: " + ", ".join(f"{r} {c}" for r, c in sorted(broken.items()))
        if risen:
            text += "; rules of the kit's cells, more: " + ", ".join(f"{r} {a} -> {b}" for r, (a, b) in sorted(risen.items()))
        print(f"{'FAIL' if broken else 'PASS'}  window column {window[0]} row {window[1]}: {text}")
    print(f"{'FAIL' if failed else 'PASS'}  eco drc: {len(boxes)} windows, {len(seen_before)} rules mark the released "
          f"cuts, {failed} windows break a rule that the released layout keeps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
