"""Hold the routed layout to the manufacturability rules and the block's targets.

Run with OpenROAD's Python, from the project root:
    openroad -python -exit scripts/check_layout.py --def ROUTED.def --netlist SYNTH.v --routed [--only NAME,..]
It prints one line for each check and exits 1 if any fails or can't run. Without --routed, a layout with no signal
wiring skips the wire checks, says so, and exits 2.
"""
import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef", "lef/fakeregfile_128x64.lef"]

RESERVED = {"M7": 4, "M6": 8}       # every Nth track of the block's grid, from its first
CLOCK_LAYERS = ("M6", "M7")         # clock nets above the leaves
PIN_REACH = 1.0                     # um from a cell pin within which a trunk may drop below M6 to reach it
DENSE_PINS = 6                      # signal pins that earn a cell its padding
SLVT_SHARE = 0.35
START_UTILIZATION = (0.47, 0.49)    # synthesized cells as scan flops and macros over the L-shaped core

CHECKS = ("reserved", "clock_layers", "padding", "slvt", "utilization")


class Report:
    def __init__(self):
        self.failed = 0
        self.skipped = 0

    def skip(self, name, reason):
        self.skipped += 1
        print(f"SKIP  {name}: {reason}")

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            shown = "; ".join(str(fault) for fault in faults[:5])
            more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
            print(f"FAIL  {name}: {shown}{more}")
        else:
            print(f"PASS  {name}{': ' + detail if detail else ''}")


def tcl_settings(path):
    found = {}
    if not Path(path).is_file():
        raise RuntimeError(f"no outline settings in {path}")
    for name, value in re.findall(r"^set (\w+) (\S+)$", Path(path).read_text(), re.M):
        try:
            found[name] = float(value)
        except ValueError:
            pass
    return found


def load(def_file):
    if not Path(def_file).is_file():
        raise RuntimeError(f"no layout {def_file}")
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, str(PLATFORM / lef))
    if odb.read_def(db.getTech(), def_file) is None:
        raise RuntimeError(f"{def_file} could not be read")
    return db, db.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    """Fill, taps and other cells without signal pins."""
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


# SHAPES
def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), True


def wire_shapes(net):
    """(layer, box, is_via) of every routed metal shape of a net, regular and special wiring."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield from via_boxes(via, item.point.getX(), item.point.getY())
                else:
                    yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                yield from via_boxes(via, x, y)
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False


def signal_wiring(block):
    return sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is not None)


# RESERVED TRACKS
def reserved_bands(block):
    """For each reserved layer, the closed intervals across the track direction that no block metal may enter:
    the reserved wire and its spacing on each side."""
    bands = {}
    for name, every in RESERVED.items():
        layer = block.getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise RuntimeError(f"no track grid on {name}")
        vertical = layer.getDirection() == "VERTICAL"
        positions = grid.getGridX() if vertical else grid.getGridY()
        if not positions:
            raise RuntimeError(f"no {'x' if vertical else 'y'} tracks on {name}")
        reach = layer.getWidth() // 2 + layer.getSpacing()
        bands[name] = (vertical, [(position - reach, position + reach) for position in positions[::every]])
    return bands


def check_reserved(report, block):
    bands = reserved_bands(block)
    lows = {name: [band[0] for band in spans] for name, (vertical, spans) in bands.items()}
    faults = []
    shapes = 0
    for net in block.getNets():
        for layer, box, is_via in wire_shapes(net):
            if layer not in bands:
                continue
            shapes += 1
            vertical, spans = bands[layer]
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            # Bands are sorted and apart, so only the last band starting before the shape's far edge can meet it.
            index = bisect.bisect_right(lows[layer], high - 1) - 1
            if index >= 0 and spans[index][1] > low:
                track = (spans[index][0] + spans[index][1]) / 2
                kind = "via" if is_via else "wire"
                faults.append(f"{net.getName()}: {kind} on {layer} at {um(low, block):.3f}-{um(high, block):.3f} um "
                              f"meets the reserved track at {um(track, block):.3f} um")
    counts = ", ".join(f"{len(spans)} on {name}" for name, (vertical, spans) in sorted(bands.items()))
    report.check("reserved", faults, f"{shapes} wire and via shapes on M6 and M7 clear of the reserved tracks ({counts})")


# CLOCK LAYERS
def clock_ports(sdc):
    ports = set()
    for line in Path(sdc).read_text().splitlines():
        if line.lstrip().startswith("create_clock"):
            ports.update(re.findall(r"get_ports\s+\{?([\w\s]+?)\}?\]", line)[0].split())
    if not ports:
        raise RuntimeError(f"no create_clock on a port in {sdc}")
    return ports


def is_tree_cell(master):
    """Buffers, inverters and clock gates pass the clock on. Anything else that a clock net reaches is a sink."""
    return re.match(r"(BUF|INV|CKINV|HB\d|ICG)", master.getName()) is not None and not master.isBlock()


def clock_tree_nets(block, ports):
    """Nets of each clock tree from its port, each marked whether it drives a sink (a leaf net) or not (a trunk)."""
    nets = {}
    waiting = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {name} is missing or unconnected")
        waiting.append(bterm.getNet())
    while waiting:
        net = waiting.pop()
        if net.getName() in nets:
            continue
        leaf = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if is_tree_cell(master):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        waiting.append(other.getNet())
            else:
                leaf = True
        nets[net.getName()] = (net, leaf)
    return nets


def pin_box(shape):
    box = shape.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def within(box, boxes, reach):
    """Whether the box lies inside one of the boxes grown by reach on every side."""
    return any(other[0] - reach <= box[0] and box[2] <= other[2] + reach and other[1] - reach <= box[1]
               and box[3] <= other[3] + reach for other in boxes)


def check_clock_layers(report, block, sdc):
    reach = round(PIN_REACH * block.getDbUnitsPerMicron())
    tree = clock_tree_nets(block, clock_ports(sdc))
    faults = []
    trunks = []
    dropped = 0
    for net, leaf in tree.values():
        if leaf:
            continue
        trunks.append(net)
        pins = [pin_box(iterm) for iterm in net.getITerms()]
        pins += [pin_box(bpin) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
        routed = False
        low = 0
        for layer, box, is_via in wire_shapes(net):
            routed = True
            if layer in CLOCK_LAYERS or is_via:
                continue
            if not within(box, pins, reach):
                low += 1
                if low == 1:
                    faults.append(f"{net.getName()}: wire on {layer} at ({um(box[0], block):.2f}, {um(box[1], block):.2f}) um")
        if low:
            dropped += 1
        if not routed and len(net.getITerms()) + len(net.getBTerms()) > 1:
            faults.append(f"{net.getName()} is not routed")
    leaves = len(tree) - len(trunks)
    if dropped:
        faults.insert(0, f"{dropped} of {len(trunks)} clock nets above the leaves have wires below M6")
    if not trunks:
        faults.append(f"no clock net above the leaves among {len(tree)} clock nets: the layout has no clock tree")
    report.check("clock_layers", faults, f"{len(trunks)} clock nets above the leaves ({leaves} leaf nets) route on "
                 f"{' and '.join(CLOCK_LAYERS)}, dropping below only within {PIN_REACH} um of their pins")


# PADDING
def check_padding(report, block):
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    if site is None:
        raise RuntimeError("the layout has no rows")
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isBlock() or is_physical(master):
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst))
    faults = []
    checked = 0
    for row in rows.values():
        row.sort(key=lambda entry: entry[0])
        for index, (low, high, inst) in enumerate(row):
            signals = sum(1 for mterm in inst.getMaster().getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if signals < DENSE_PINS:
                continue
            checked += 1
            if index and row[index - 1][1] > low - site:
                faults.append(f"{inst.getName()} has {row[index - 1][2].getName()} within a site on its west")
            if index + 1 < len(row) and row[index + 1][0] < high + site:
                faults.append(f"{inst.getName()} has {row[index + 1][2].getName()} within a site on its east")
    if not checked:
        faults.append("no cell with six or more signal pins to check")
    report.check("padding", faults, f"{checked} cells with {DENSE_PINS} or more signal pins keep a free site on each "
                 "side (fill and taps do not count)")


# THRESHOLD VOLTAGES
def check_slvt(report, block):
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        if not match:
            raise RuntimeError(f"{inst.getName()} is a {master.getName()}, of no known threshold voltage")
        counts[match[1]] += 1
    total = sum(counts.values())
    if not total:
        raise RuntimeError("no cells to count")
    share = counts["SL"] / total
    faults = [] if share <= SLVT_SHARE else [f"{counts['SL']} of {total} cells are SLVT ({share:.1%})"]
    mix = ", ".join(f"{name} {count} ({count / total:.1%})" for name, count in sorted(counts.items()))
    report.check("slvt", faults, f"{total} cells: {mix}; at most {SLVT_SHARE:.0%} SLVT")


# UTILIZATION
def check_utilization(report, block, settings, netlist, db):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    corner = (round((settings["die_width"] - settings["notch_width"]) * dbu),
              round((settings["die_height"] - settings["notch_height"]) * dbu))
    faults = []
    if abs(um(die.dx(), block) - settings["die_width"]) > 0.01 or abs(um(die.dy(), block) - settings["die_height"]) > 0.01 \
            or len(points) != 6 or corner not in points:
        faults.append(f"the die is not the outline's L ({um(die.dx(), block):.2f} x {um(die.dy(), block):.2f} um, "
                      f"{len(points)} corners)")
    margin = settings["core_margin"]
    core = ((settings["die_width"] - 2 * margin) * (settings["die_height"] - 2 * margin)
            - settings["notch_width"] * settings["notch_height"])

    # Start: the synthesized netlist, the figure the outline was sized for.
    cells, macros = netlist_area(netlist, db)
    start = (cells + macros) / core
    if not START_UTILIZATION[0] <= start <= START_UTILIZATION[1]:
        faults.append(f"{start:.1%} at the start, wanted {START_UTILIZATION[0]:.0%} to {START_UTILIZATION[1]:.0%}")

    # Final: every cell with a signal pin and every tap, no fill or decap, with and without the padding.
    placed = padded = 0.0
    site = next((row.getSite().getWidth() for row in block.getRows()), 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (is_physical(master) and master.getType() != "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        placed += area
        signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
        if signals >= DENSE_PINS:
            padded += 2 * site * master.getHeight() / dbu ** 2
    final = (placed + macros) / core
    report.check("utilization", faults, f"L-shaped core {core:.0f} um2; start {start:.1%} ({cells:.0f} um2 of cells as "
                 f"scan flops and {macros:.0f} um2 of macros, bounded {START_UTILIZATION[0]:.0%} to "
                 f"{START_UTILIZATION[1]:.0%}); this layout {final:.1%} ({placed:.0f} um2 of cells and taps, padding "
                 f"not counted), {(placed + padded + macros) / core:.1%} with padding (not bounded)")


def netlist_area(netlist, db):
    """Cell and macro area of a synthesized netlist, its registers counted as their scan flops."""
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    if not Path(netlist).is_file():
        raise RuntimeError(f"no netlist {netlist}")
    scale = db.getTech().getDbUnitsPerMicron() ** 2
    cells = macros = 0.0
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\("
    for name in re.findall(pattern, Path(netlist).read_text(), re.M):
        master = masters.get(name)
        if master is None:
            continue
        twin = masters.get(name.replace("DFFHQN", "SDFH")) if name.startswith("DFFHQN") else None
        area = (twin or master).getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        else:
            cells += area
    if not cells + macros:
        raise RuntimeError(f"no kit cells in {netlist}")
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="the synthesized netlist the outline was sized from")
    parser.add_argument("--outline", default="flow/outline.tcl")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="its create_clock lines name the clock ports")
    parser.add_argument("--routed", action="store_true", help="fail, rather than skip, where there is no signal wiring")
    parser.add_argument("--only", default=",".join(CHECKS))
    args = parser.parse_args()
    wanted = args.only.split(",")
    unknown = set(wanted) - set(CHECKS)
    if unknown:
        print(f"FAIL  unknown checks {sorted(unknown)}")
        return 1

    report = Report()
    try:
        db, block = load(args.def_file)
    except RuntimeError as error:
        print(f"FAIL  layout: {error}")
        return 1
    wired = signal_wiring(block)
    steps = {
        "reserved": lambda: check_reserved(report, block),
        "clock_layers": lambda: check_clock_layers(report, block, args.sdc),
        "padding": lambda: check_padding(report, block),
        "slvt": lambda: check_slvt(report, block),
        "utilization": lambda: check_utilization(report, block, tcl_settings(args.outline), args.netlist, db),
    }
    for name in wanted:
        if name in ("reserved", "clock_layers") and not wired:
            if args.routed:
                report.check(name, [f"{args.def_file} holds no signal wiring"])
                continue
            report.skip(name, f"{args.def_file} holds no signal wiring, so only the supply wiring is checked")
            if name == "clock_layers":
                continue
        if name == "utilization" and not args.netlist:
            report.check(name, ["--netlist is needed for the starting figure"])
            continue
        try:
            steps[name]()
        except Exception as error:
            report.check(name, [f"could not run: {error}"])
    if report.failed:
        return 1
    return 2 if report.skipped else 0


if __name__ == "__main__":
    sys.exit(main())
