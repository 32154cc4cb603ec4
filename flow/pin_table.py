import argparse
import collections
import re

from check_views import outline_edges, read_def, touched_edges

ORDER = ["west", "south", "notch vertical", "notch horizontal", "east", "north"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file, {})
    edges = outline_edges(design)
    groups = collections.defaultdict(list)
    for pin, shapes in design["pin_shapes"].items():
        layer, box = shapes[0]
        side = touched_edges(box, edges)[0]
        along = box.center().y if edges[side].dx() == 0 else box.center().x
        groups[(side, re.sub(r"\[\d+\]$", "", pin))].append((along / 1000, layer, pin))

    # Positions run along the edge: y on the vertical edges, x on the horizontal ones.
    rows = [("Edge", "Pins", "Count", "Layer", "From (um)", "To (um)")]
    for (side, name), pins in sorted(groups.items(), key=lambda item: (ORDER.index(item[0][0]), min(item[1]))):
        pins.sort()
        label = f"``{name}``"
        if len(pins) > 1:
            indices = [int(re.search(r"\[(\d+)\]$", pin).group(1)) for _, _, pin in pins]
            label = f"``{name}[{max(indices)}:{min(indices)}]``"
        rows.append((side, label, str(len(pins)), " ".join(sorted({layer for _, layer, _ in pins})),
                     f"{pins[0][0]:.3f}", f"{pins[-1][0]:.3f}"))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
