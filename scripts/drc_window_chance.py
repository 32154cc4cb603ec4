"""Chance that a weighted draw of DRC windows picks given windows, with each window weighted by the number of
signal wire shapes whose centre lies in it. Run under openroad -python:

    openroad -python -no_splash -exit scripts/drc_window_chance.py --def FINAL.def --windows 0,0 0,1 0,2 0,3
"""
import argparse
import collections
import math
import random
import sys

sys.path.insert(0, "scripts")
import check_layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--windows", nargs="+", required=True, help="column,row of each window, from the die's origin")
    parser.add_argument("--size", type=float, default=10.0, help="window edge before the die is split evenly, in um")
    parser.add_argument("--trials", type=int, default=20000)
    args = parser.parse_args()

    loaded = check_layout.load(args.def_file)
    block = loaded[1] if isinstance(loaded, tuple) else loaded.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    # The windows are split as in scripts/eco_windows.py: ceil(edge / size) columns and rows of equal size.
    size = args.size * dbu
    columns = math.ceil((die.xMax() - die.xMin()) / size)
    rows = math.ceil((die.yMax() - die.yMin()) / size)
    width = (die.xMax() - die.xMin()) / columns
    height = (die.yMax() - die.yMin()) / rows
    shapes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box, is_via in check_layout.wire_shapes(net):
            if not is_via:
                column = min(columns - 1, int(((box[0] + box[2]) / 2 - die.xMin()) // width))
                row = min(rows - 1, int(((box[1] + box[3]) / 2 - die.yMin()) // height))
                shapes[(column, row)] += 1
    windows = [(column, row) for column in range(columns) for row in range(rows)]
    weights = [shapes[window] for window in windows]
    total = sum(weights)
    if not total:
        sys.exit("no signal wire in the layout")

    # A draw takes a fifth of the windows, at least 36, without replacement.
    count = max(36, round(len(windows) / 5))
    generator = random.Random(1)
    hits = collections.Counter()
    for trial in range(args.trials):
        for window in draw(generator, windows, weights, count):
            hits[window] += 1
    print(f"{len(windows)} windows, {count} a draw, {total} signal wire shapes, {args.trials} simulated draws")
    for text in args.windows:
        window = tuple(int(value) for value in text.split(","))
        if window not in shapes and window not in windows:
            sys.exit(f"window {text} is outside the die")
        print(f"window {text}: {shapes[window]} shapes, chance per draw {hits[window] / args.trials:.4f}")


def draw(generator, windows, weights, count):
    # Weighted draw without replacement: each window takes a key of u ** (1 / weight), and the largest keys win.
    keys = [(generator.random() ** (1.0 / weight), window) for window, weight in zip(windows, weights) if weight]
    keys.sort(reverse=True)
    return [window for key, window in keys[:count]]


if __name__ == "__main__":
    main()
