"""Hold a placed design and the flow's settings to the floorplan and scan targets.

Run with OpenROAD's Python, from the project root:
    openroad -python -exit scripts/check_floorplan.py --def PLACED.def --netlist SYNTH.v [--outline flow/outline.tcl]
        [--entry-macros 8]
It prints one line for each check and exits 1 if any fails.
"""
import argparse
import bisect
import collections
import math
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef", "lef/fakeregfile_128x64.lef"]

UTILIZATION = (0.47, 0.49)       # starting utilization of the L-shaped core
ASPECT = (1.08, 1.12)            # width over height of the bounding rectangle
NOTCH_SHARE = (0.24, 0.26)       # notch area over the bounding rectangle
CHANNEL = 4.0                    # um, free of cells and macros at each macro's pin edge
ENTRY_PREFIX = "u_descriptor_store"
CLOCK_MIDDLE = 0.05              # a clock pin's distance from the middle of its edge, over the edge's length
CHAIN_SPREAD = 0.10              # longest over shortest chain of one clock, less one
RESERVED = {"M7": 4, "M6": 8}    # every Nth track of the block's grid
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            shown = "; ".join(str(fault) for fault in faults[:5])
            more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
            print(f"FAIL  {name}: {shown}{more}")
        else:
            self.passed += 1
            print(f"PASS  {name}{': ' + detail if detail else ''}")


def tcl_settings(path):
    """The plain 'set name value' lines of a settings file."""
    found = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", Path(path).read_text(), re.M):
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            inner = value[1:-1]
            found[name] = re.findall(r"\{([^{}]*)\}", inner) if inner.lstrip().startswith("{") else inner.split()
        else:
            try:
                found[name] = float(value)
            except ValueError:
                found[name] = value
    return found


def load(def_file):
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, str(PLATFORM / lef))
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def netlist_area(netlist, db):
    """Cell and macro area of a synthesized netlist, its registers counted as their scan twins."""
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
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
    return cells, macros


def l_core(settings):
    """Bounding rectangle and notch of the core, in um."""
    margin = settings["core_margin"]
    width = settings["die_width"] - 2 * margin
    height = settings["die_height"] - 2 * margin
    return width, height, settings["notch_width"], settings["notch_height"]


def check_outline(report, block, settings, netlist, db):
    die = block.getDieArea()
    width, height = um(die.dx(), block), um(die.dy(), block)
    faults = []
    if abs(width - settings["die_width"]) > 0.01 or abs(height - settings["die_height"]) > 0.01:
        faults.append(f"die {width:.3f} x {height:.3f} um, settings {settings['die_width']} x {settings['die_height']}")
    points = [(um(p.getX(), block), um(p.getY(), block)) for p in block.getDieAreaPolygon().getPoints()]
    corner = (settings["die_width"] - settings["notch_width"], settings["die_height"] - settings["notch_height"])
    if points[0] == points[-1]:
        points = points[:-1]
    if len(points) != 6 or not any(abs(x - corner[0]) < 0.01 and abs(y - corner[1]) < 0.01 for x, y in points):
        faults.append(f"die is not the L with its notch corner at {corner}: {points}")
    core_width, core_height, notch_width, notch_height = l_core(settings)
    aspect = core_width / core_height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append(f"aspect {aspect:.3f}, wanted {ASPECT[0]} to {ASPECT[1]}")
    share = notch_width * notch_height / (core_width * core_height)
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        faults.append(f"notch is {share:.1%} of the rectangle")
    report.check("outline", faults, f"{width:.2f} x {height:.2f} um, notch {settings['notch_width']} x {settings['notch_height']} um, aspect {aspect:.3f}")

    core_area = core_width * core_height - notch_width * notch_height
    cells, macros = netlist_area(netlist, db)
    start = (cells + macros) / core_area
    faults = [] if UTILIZATION[0] <= start <= UTILIZATION[1] else [f"{start:.1%} at the start, wanted {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}"]
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() in ("CORE", "BLOCK", "CORE_WELLTAP")) / block.getDbUnitsPerMicron() ** 2
    report.check("utilization", faults, f"{start:.1%} at the start ({cells:.0f} um2 of cells as scan flops, {macros:.0f} um2 of macros, "
                 f"{core_area:.0f} um2 of L-shaped core, padding not counted), {placed / core_area:.1%} placed")


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inst_box(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_entry(inst):
    return inst.getMaster().getName() == "fakeregfile_128x64" and inst.getName().startswith(ENTRY_PREFIX)


def pin_channel(inst, dbu):
    """The CHANNEL um strip at the macro's pin edge: west when unrotated, east when mirrored."""
    box = inst_box(inst)
    if inst.getOrient() == "MY":
        return (box[2], box[1], box[2] + round(CHANNEL * dbu), box[3])
    return (box[0] - round(CHANNEL * dbu), box[1], box[0], box[3])


def check_macros(report, block, settings, entry_count):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    notch = (die.xMax() - round(settings["notch_width"] * dbu), die.yMax() - round(settings["notch_height"] * dbu), die.xMax(), die.yMax())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    faults = []
    for inst in macros:
        box = inst_box(inst)
        if is_entry(inst):
            if inst.getOrient() not in ("R0", "MY"):
                faults.append(f"{inst.getName()} is {inst.getOrient()}, not R0 or MY with its M4 supply bars horizontal")
        elif inst.getOrient() != "R0":
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not R0 with its pins west")
        if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax() or boxes_overlap(box, notch):
            faults.append(f"{inst.getName()} lies outside the L-shaped core")
        if not inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    for a in range(len(macros)):
        for b in range(a + 1, len(macros)):
            if boxes_overlap(inst_box(macros[a]), inst_box(macros[b])):
                faults.append(f"{macros[a].getName()} overlaps {macros[b].getName()}")

    rules = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"), key=lambda inst: inst_box(inst)[0])
    if len(rules) != 3:
        faults.append(f"{len(rules)} rule macros, not 3")
    elif any(inst_box(inst)[1] != core.yMin() for inst in rules) or inst_box(rules[0])[0] - core.xMin() > (CHANNEL + 1) * dbu:
        faults.append("the rule macros do not stand in a row at the west end of the south edge")
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64" and not is_entry(inst)]
    columns = collections.defaultdict(list)
    for inst in buffers:
        match = re.search(r"g_bank\D*(\d+)\D+g_col\D*(\d+)", inst.getName())
        if match:
            columns[int(match[2])].append((int(match[1]), inst))
    if len(buffers) != 16 or sorted(columns) != list(range(8)) or any(len(stack) != 2 for stack in columns.values()):
        faults.append(f"the frame buffer is not eight columns of two ({len(buffers)} macros)")
    else:
        lefts = [inst_box(columns[c][0][1])[0] for c in range(8)]
        if lefts != sorted(lefts) or any(inst_box(inst)[0] != lefts[c] for c in range(8) for _, inst in columns[c]):
            faults.append("the buffer columns are not in byte order from the west")
        for c in range(8):
            stack = [inst for _, inst in sorted(columns[c], key=lambda pair: pair[0])]
            if inst_box(stack[0])[1] >= inst_box(stack[1])[1]:
                faults.append(f"column {c}: bank 0 is not below bank 1")
        west = min(lefts)
        top = max(inst_box(inst)[3] for inst in buffers)
        if west < (die.xMin() + die.xMax()) // 2 - CHANNEL * dbu * 4 or top > notch[1]:
            faults.append("the frame buffer is not in the southeast quadrant under the notch")
    entries = [inst for inst in macros if is_entry(inst)]
    if len(entries) != entry_count:
        faults.append(f"{len(entries)} entry macros, not {entry_count}")
    if len(macros) != 19 + entry_count:
        faults.append(f"{len(macros)} macros, not {19 + entry_count}")
    summary = f"{len(macros)} macros, R0, inside the core, none overlapping"
    if entry_count:
        summary = (f"{len(macros)} macros ({len(rules)} rule, {len(buffers)} buffer, {len(entries)} entry), rule and buffer R0, "
                   f"entry {'/'.join(sorted({inst.getOrient() for inst in entries}))}, inside the core, none overlapping")
    report.check("macros", faults, summary)
    if entry_count:
        check_entries(report, block, settings, entries, buffers)

    # Pin channels: the pins face west, or east on a mirrored entry macro, and CHANNEL um at that edge stays free.
    faults = []
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    boxes = sorted((inst_box(inst), inst.getName()) for inst in cells)
    lows = [box[0] for box, _ in boxes]
    width = max((box[2] - box[0] for box, _ in boxes), default=0)
    for inst in macros:
        channel = pin_channel(inst, dbu)
        if channel[0] < core.xMin() or channel[2] > core.xMax():
            faults.append(f"{inst.getName()}: channel runs out of the core")
        for other in macros:
            if other is not inst and boxes_overlap(channel, inst_box(other)):
                faults.append(f"{inst.getName()}: channel meets {other.getName()}")
        start = bisect.bisect_left(lows, channel[0] - width)
        for cell_box, name in boxes[start:bisect.bisect_right(lows, channel[2])]:
            if boxes_overlap(channel, cell_box):
                faults.append(f"{inst.getName()}: {name} stands in the pin channel")
                break
    report.check("channels", faults, f"{CHANNEL} um free at each macro's pin edge")

    faults = [inst.getName() for inst in cells if boxes_overlap(inst_box(inst), notch)]
    report.check("notch", faults, "no cell in the MAC's notch")


def check_entries(report, block, settings, entries, buffers):
    """The entry macros stand in the northwest quadrant above the west band, clear of the buffer's read crossing,
    as columns of two in bit order from the west with bank 0 below bank 1.

    The crossing is the stretch that the 512-bit read data take from the read register, in the strip between the
    buffer macros and the notch, to the egress reader in the northwest quadrant: from the middle of the quadrant's
    width east to the buffer's west edge, and from the top of the buffer macros up to a third of the way into the
    quadrant. The entry macros and their pin channels must stay out of it.
    """
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    notch_x = die.xMax() - round(settings["notch_width"] * dbu)
    notch_y = die.yMax() - round(settings["notch_height"] * dbu)
    faults = []
    if not entries or not buffers:
        report.check("entries", ["no entry macros or no buffer macros to judge"])
        return

    # Bank and column order
    columns = collections.defaultdict(dict)
    for inst in entries:
        match = re.search(r"g_store_bank\D*(\d+)\D+g_store_column\D*(\d+)", inst.getName())
        if match:
            columns[int(match[2])][int(match[1])] = inst
    count = len(entries) // 2
    if len(entries) % 2 or sorted(columns) != list(range(count)) or any(sorted(stack) != [0, 1] for stack in columns.values()):
        faults.append(f"the entry macros are not {count} columns of bank 0 and bank 1")
    else:
        lefts = [inst_box(columns[c][0])[0] for c in range(count)]
        if any(west >= east for west, east in zip(lefts, lefts[1:])):
            faults.append("the entry columns are not in bit order from the west")
        for c in range(count):
            low, high = inst_box(columns[c][0]), inst_box(columns[c][1])
            if low[0] != high[0]:
                faults.append(f"entry column {c}: bank 0 and bank 1 do not share one x")
            if low[1] >= high[1]:
                faults.append(f"entry column {c}: bank 0 is not below bank 1")

    # Quadrant and crossing
    buffer_west = min(inst_box(inst)[0] for inst in buffers)
    buffer_top = max(inst_box(inst)[3] for inst in buffers)
    crossing = (notch_x // 2, buffer_top, buffer_west, notch_y + (die.yMax() - notch_y) // 3)
    band_top = die.yMin() + 2 * die.dy() // 3
    for inst in entries:
        box = inst_box(inst)
        channel = pin_channel(inst, dbu)
        if boxes_overlap(box, crossing) or boxes_overlap(channel, crossing):
            faults.append(f"{inst.getName()} blocks the buffer read crossing "
                          f"({um(crossing[0], block):.1f} to {um(crossing[2], block):.1f} um by {um(crossing[1], block):.1f} to {um(crossing[3], block):.1f} um)")
        if box[2] > notch_x or box[1] < band_top:
            faults.append(f"{inst.getName()} is not in the northwest quadrant above the west band")
    report.check("entries", faults, f"{len(entries)} entry macros in bit and bank order above the west band, clear of the buffer read crossing "
                 f"({um(crossing[0], block):.1f} to {um(crossing[2], block):.1f} um by {um(crossing[1], block):.1f} to {um(crossing[3], block):.1f} um)")


def check_pins(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    notch_x = die.xMax() - round(settings["notch_width"] * dbu)
    notch_y = die.yMax() - round(settings["notch_height"] * dbu)
    faults = []
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            faults.append(f"{bterm.getName()} is not placed")
            continue
        box = pins[0].getBBox()
        name = bterm.getName()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.xMax() == notch_x and box.yMin() >= notch_y:
            side = "notch"
        else:
            side = "elsewhere"
        sides[name] = (side, box)
        if re.match(r"rx_|gen_clk|gen_rst_n", name):
            wanted = "west"
        elif re.match(r"tx_|port_clk|port_rst_n", name):
            wanted = "notch"
        elif name.startswith("scan_"):
            wanted = "south"
        else:
            wanted = "?"
        if side != wanted:
            faults.append(f"{name} on the {side} edge, not the {wanted}")
        if name.startswith("rx_") and box.yMax() > die.yMin() + 2 * die.dy() / 3:
            faults.append(f"{name} above the lower two thirds of the west edge")
    for clock, low, high in (("gen_clk", die.yMin(), die.yMax()), ("port_clk", notch_y, die.yMax())):
        if clock in sides:
            middle = (sides[clock][1].yMin() + sides[clock][1].yMax()) / 2
            if abs(middle - (low + high) / 2) > CLOCK_MIDDLE * (high - low):
                faults.append(f"{clock} is {um(abs(middle - (low + high) / 2), block):.1f} um from the middle of its edge")
    counts = collections.Counter(side for side, _ in sides.values())
    report.check("pins", faults, ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def reached(net, flops):
    """Scan flops whose SI the net reaches, and ports, through buffers and inverters, with the inversions on the
    way. Repair puts inverter pairs on long chain wires, clock inverters among them."""
    loads, ends, waiting = [], {}, [(net, 0)]
    while waiting:
        net, inverted = waiting.pop()
        ends.update((bterm.getName(), inverted) for bterm in net.getBTerms())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                loads.append((inst, inverted))
            elif iterm.isInputSignal() and re.match(r"(BUF|HB|INV|CKINV)", master):
                waiting.append((inst.findITerm("Y").getNet(), inverted ^ bool(re.match(r"(CK)?INV", master))))
    return loads, ends


def check_scan(report, block, scan):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    first_stages = [re.compile(pattern) for pattern in scan["first_stages"]]
    chains = int(scan["chains"])
    faults = [f"{name} has no scan twin" for name in plain[:3]]
    seen = set()
    lengths = collections.defaultdict(list)
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        order = []
        while net is not None:
            loads, ends = reached(net, flops)
            if len(loads) > 1:
                faults.append(f"chain {index} forks after {order[-1].getName() if order else port.getName()}")
                break
            if loads:
                inst, inverted = loads[0]
                if inverted:
                    faults.append(f"chain {index} reaches {inst.getName()} inverted")
                if inst.getName() in seen:
                    faults.append(f"chain {index} meets {inst.getName()} twice")
                    break
                seen.add(inst.getName())
                order.append(inst)
                net = inst.findITerm("QN").getNet()
            else:
                if f"scan_out[{index}]" not in ends:
                    faults.append(f"chain {index} ends at {sorted(ends) or net.getName()}, not scan_out[{index}]")
                elif ends[f"scan_out[{index}]"]:
                    faults.append(f"chain {index} reaches scan_out[{index}] inverted")
                break
        if not order:
            faults.append(f"chain {index} holds no register")
            continue
        clocks = {clock_root(inst.findITerm("CLK")) for inst in order}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        if any(pattern.search(order[-1].getName()) for pattern in first_stages):
            faults.append(f"chain {index} ends on a synchronizer's first stage, {order[-1].getName()}")
        lengths[min(clocks, key=str)].append(len(order))
    missing = set(flops) - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    domains = collections.Counter(clock_root(inst.findITerm("CLK")) for inst in flops.values())
    total = sum(domains.values())
    for clock, sizes in lengths.items():
        if max(sizes) > (1 + CHAIN_SPREAD) * min(sizes):
            faults.append(f"{clock} chains run from {min(sizes)} to {max(sizes)} registers")
        fair = chains * domains[clock] / total
        if abs(len(sizes) - fair) > 1:
            faults.append(f"{clock} has {len(sizes)} chains for {domains[clock]} of {total} registers")
    summary = ", ".join(f"{clock}: {len(sizes)} chains of {min(sizes)} to {max(sizes)}" for clock, sizes in sorted(lengths.items(), key=str))
    report.check("scan", faults, summary)


def check_padding(report, block):
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    dense = set()
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.getType() == "CORE" and sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")) >= 6:
                dense.add(master.getName())
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            box = inst_box(inst)
            rows[box[1]].append((box[0], box[2], inst))
    faults = []
    checked = 0
    for row in rows.values():
        row.sort(key=lambda entry: entry[0])
        for index, (low, high, inst) in enumerate(row):
            if inst.getMaster().getName() not in dense:
                continue
            checked += 1
            if index and row[index - 1][1] > low - site:
                faults.append(f"{inst.getName()} has {row[index - 1][2].getName()} within a site on its west")
            if index + 1 < len(row) and row[index + 1][0] < high + site:
                faults.append(f"{inst.getName()} has {row[index + 1][2].getName()} within a site on its east")
    report.check("padding", faults, f"{checked} cells with six or more signal pins keep a free site on each side")


def check_layers(report, block, rules_text, power_text):
    tech = block.getTech()
    faults = []
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)", rules_text)
    if not match or (match[1], match[2]) != SIGNAL_LAYERS or (match[3], match[4]) != CLOCK_LAYERS:
        faults.append(f"the rule script does not set signals to {'-'.join(SIGNAL_LAYERS)} and clocks to {'-'.join(CLOCK_LAYERS)}")
    straps = set(re.findall(r"add_pdn_stripe .*-layer (M\d)", power_text))
    if not set(SUPPLY_LAYERS) <= straps or straps - set(SUPPLY_LAYERS) - {"M1", "M2", "M5"}:
        faults.append(f"power straps on {sorted(straps)}")
    pins = {bpin.getBoxes()[0].getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins()}
    if pins and not pins <= set(SUPPLY_LAYERS):
        faults.append(f"supply pins on {sorted(pins)}")

    # Reserved tracks: each is a blockage, and no special wire or via metal comes within spacing of one.
    blocked = collections.defaultdict(set)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if layer in RESERVED:
            blocked[layer].add((box.xMin() + box.xMax()) // 2 if tech.findLayer(layer).getDirection() == "VERTICAL" else (box.yMin() + box.yMax()) // 2)
    shapes = collections.defaultdict(list)
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    inner = []
                    box.getViaBoxes(inner)
                    shapes_of = inner
                else:
                    shapes_of = [box]
                for shape in shapes_of:
                    if shape.getTechLayer() is not None:
                        shapes[shape.getTechLayer().getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        if not net.isSpecial() and net.getWire() is not None:
            faults.append(f"signal net {net.getName()} already has wires")
            break
    for name, every in RESERVED.items():
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        vertical = layer.getDirection() == "VERTICAL"
        tracks = (grid.getGridX() if vertical else grid.getGridY())[::every]
        missing = [t for t in tracks if t not in blocked[name]]
        if missing:
            faults.append(f"{len(missing)} of {len(tracks)} reserved {name} tracks have no blockage")
        reach = layer.getWidth() // 2 + layer.getSpacing()
        hits = 0
        for box in shapes[name]:
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            index = bisect.bisect_left(tracks, low - reach)
            if index < len(tracks) and tracks[index] < high + reach:
                hits += 1
        if hits:
            faults.append(f"{hits} supply shapes on {name} touch reserved tracks")
    report.check("layers", faults, f"signals {'-'.join(SIGNAL_LAYERS)}, clock trunks {'-'.join(CLOCK_LAYERS)}, supplies on {'/'.join(SUPPLY_LAYERS)}, "
                 f"{sum(len(v) for v in blocked.values())} reserved-track blockages, grid clear of them")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist the outline was derived from")
    parser.add_argument("--outline", default="flow/outline.tcl")
    parser.add_argument("--scan", default="flow/scan_settings.tcl")
    parser.add_argument("--rules", default="flow/rules.tcl")
    parser.add_argument("--power", default="flow/power.tcl")
    parser.add_argument("--entry-macros", type=int, default=0, help="frame entry macros of the derivative level")
    args = parser.parse_args()

    settings = tcl_settings(args.outline)
    scan = tcl_settings(args.scan)
    db, block = load(args.def_file)
    report = Report()
    check_outline(report, block, settings, args.netlist, db)
    check_macros(report, block, settings, args.entry_macros)
    check_pins(report, block, settings)
    check_scan(report, block, scan)
    check_padding(report, block)
    check_layers(report, block, Path(args.rules).read_text(), Path(args.power).read_text())
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
