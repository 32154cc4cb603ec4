import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from rules_view import view_text  # noqa: E402

PLATFORM = "/opt/orfs/flow/platforms/asap7"
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
LAYER_MAP = f"{PLATFORM}/KLayout/asap7.lyt"
EMPTY_MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
RESERVED = {"M7": 4, "M6": 8}
MACRO = re.compile(r"^(fakeram_256x64|fakeregfile_128x64)$")
CORNER_ORDER = ["ff", "tt", "ss"]
RULES = "flow/rules.tcl"
# The model and the block are read at the same slews and loads, so they differ only by the model's linear
# interpolation between its load points and by the report's four significant digits (0.6 ps at most on the final
# layout). A model of another corner, or one with the derates left in, is off by 20 ps or more.
TOLERANCE_PS = 2.0

faults = []


def fault(text):
    faults.append(text)
    print("FAIL", text)


# TECHNOLOGY
def read_tech():
    cut_layers, widths, directions, via_cuts = set(), {}, {}, {}
    layer = via = None
    for line in open(TECH_LEF):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and words[1] == "CUT" and layer:
            cut_layers.add(layer)
        elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
            widths[layer] = float(words[1])
        elif words[0] == "DIRECTION" and layer:
            directions.setdefault(layer, words[1])
        elif words[0] == "VIA":
            via = words[1]
            via_cuts[via] = collections.Counter()
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT" and layer in cut_layers:
            via_cuts[via][layer] += 1
        elif words[0] == "END" and via and words[1:] == [via]:
            via = layer = None
    return cut_layers, widths, directions, via_cuts


# DEF
def read_def(path, via_cuts):
    design = {"die": [], "tracks": {}, "pins": [], "pin_shapes": {}, "supplies": set(),
              "components": collections.Counter(), "instances": set(), "nets": set(), "routed": set(),
              "cuts": collections.Counter()}
    vias = dict(via_cuts)
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "TRACKS":
                design["tracks"][(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        if section == "VIAS":
            name = statement[1]
            cuts = collections.Counter()
            if "ROWCOL" in statement:
                index = statement.index("ROWCOL")
                count = int(statement[index + 1]) * int(statement[index + 2])
            else:
                count = 1
            if "LAYERS" in statement:
                cuts[statement[statement.index("LAYERS") + 2]] = count
            for index, word in enumerate(statement):
                if word == "RECT" and statement[index + 1].startswith("V"):
                    cuts[statement[index + 1]] += 1
            vias[name] = cuts
        elif section == "COMPONENTS":
            design["components"][statement[2]] += 1
            design["instances"].add(statement[1])
        elif section == "PINS":
            design["pins"].append(statement[1])
            use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
            if use in ("POWER", "GROUND"):
                design["supplies"].add(statement[1])
            else:
                design["pin_shapes"][statement[1]] = pin_shapes(statement)
        elif section in ("NETS", "SPECIALNETS"):
            if section == "NETS":
                design["nets"].add(statement[1])
                if "ROUTED" in statement:
                    design["routed"].add(statement[1])
            for index, word in enumerate(statement):
                if word in vias:
                    times = 1
                    if statement[index + 1:index + 2] == ["DO"]:
                        times = int(statement[index + 2]) * int(statement[index + 4])
                    for layer, count in vias[word].items():
                        design["cuts"][layer] += count * times
        statement = []
    return design


def pin_shapes(statement):
    place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
    if not place or statement[place[0] + 5] != "N":
        fault(f"def: pin {statement[1]} is not placed unrotated")
        return []
    x, y = int(statement[place[0] + 2]), int(statement[place[0] + 3])
    shapes = []
    for index, word in enumerate(statement):
        if word == "LAYER":
            x0, y0, x1, y1 = (int(statement[index + offset]) for offset in (3, 4, 7, 8))
            shapes.append((statement[index + 1], db.Box(x + x0, y + y0, x + x1, y + y1)))
    return shapes


def outline_region(design):
    return db.Region(db.Polygon([db.Point(x, y) for x, y in design["die"]]))


# GDS
def check_gds(path, design, cut_layers):
    layer_numbers = dict(re.findall(r"'(V\d) : (\d+)/0'", open(LAYER_MAP).read()))
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fault_injector"]:
        fault(f"gds: top cells {tops}")
        return
    top = layout.top_cell()
    placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for master, count in design["components"].items():
        if placed[master] != count:
            fault(f"gds: {master} placed {placed[master]} times, the DEF has {count}")
        cell = layout.cell(master)
        if cell and cell.is_empty() and master not in EMPTY_MACROS:
            fault(f"gds: {master} has no layout")
    print(f"gds: {sum(design['components'].values())} instances of {len(design['components'])} cells")

    cells = {layout.cell(name).cell_index() for name in design["components"] if layout.cell(name)}
    for layer in sorted(cut_layers):
        if layer not in layer_numbers or layer == "V0":
            continue
        index = layout.find_layer(int(layer_numbers[layer]), 0)
        found = 0
        if index is not None:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_cells(list(cells))
            while not shapes.at_end():
                found += 1
                shapes.next()
        expected = design["cuts"][layer]
        print(f"gds: {layer} {found} cuts, the DEF has {expected}")
        if found != expected:
            fault(f"gds: {layer} has {found} cuts, the DEF has {expected}")

    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 2:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    missing = [pin for pin in design["pins"] if pin not in labels]
    if missing:
        fault(f"gds: {len(missing)} pins without a label, first {missing[0]}")


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": collections.defaultdict(db.Region), "size": None}
    pin = None
    layer = None
    in_obstructions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.Box(*[round(float(word) * 1000) for word in words[-4:]])
            if in_obstructions:
                macro["obstructions"][layer].insert(box)
            elif pin:
                macro["pins"][pin].append((layer, box))
    return macro


# Each edge of the die polygon gets a name: the sides of the bounding box, and the notch's two inner edges.
def outline_edges(design):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    edges = {}
    points = design["die"]
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch vertical"
        else:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch horizontal"
        edges[name] = db.Edge(x0, y0, x1, y1)
    return edges


def touched_edges(box, edges):
    touched = []
    for name, edge in edges.items():
        if edge.dx() == 0:
            along = min(edge.y1, edge.y2) < box.top and max(edge.y1, edge.y2) > box.bottom
            across = box.left <= edge.x1 <= box.right
        else:
            along = min(edge.x1, edge.x2) < box.right and max(edge.x1, edge.x2) > box.left
            across = box.bottom <= edge.y1 <= box.top
        if along and across:
            touched.append(name)
    return touched


def check_pin_edges(macro, design):
    edges = outline_edges(design)
    sides = collections.Counter()
    for pin, shapes in sorted(design["pin_shapes"].items()):
        placed = {name for _, box in shapes for name in touched_edges(box, edges)}
        if len(placed) != 1:
            fault(f"def: pin {pin} touches the edges {sorted(placed)}")
            continue
        side = placed.pop()
        sides[side] += 1
        layers = sorted({layer for layer, _ in shapes})
        for layer, box in macro["pins"].get(pin, []):
            if touched_edges(box, edges) != [side]:
                fault(f"lef: pin {pin} at {box} is off its {side} edge")
                break
            if layer not in layers:
                fault(f"lef: pin {pin} on {layer}, the DEF has {layers}")
                break
    print("lef: pins by edge " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))


def check_lef(path, design, widths, directions):
    macro = read_lef(path)
    outline = outline_region(design)
    bounds = outline.bbox()
    if macro["size"] != (bounds.width() / 1000, bounds.height() / 1000):
        fault(f"lef: size {macro['size']} against a die of {bounds.width() / 1000} by {bounds.height() / 1000}")
    missing = [pin for pin in design["pins"] if not macro["pins"].get(pin)]
    if missing:
        fault(f"lef: {len(missing)} pins without shapes, first {missing[0]}")
    check_pin_edges(macro, design)
    for supply in sorted(design["supplies"]):
        layers = {layer for layer, _ in macro["pins"].get(supply, [])}
        print(f"lef: {supply} {len(macro['pins'].get(supply, []))} shapes on {sorted(layers)}")
        if layers != {"M9"}:
            fault(f"lef: {supply} on {sorted(layers)}, not on the M9 straps alone")
    for layer in [f"M{number}" for number in range(1, 10)]:
        region = macro["obstructions"].get(layer)
        if region is None or region.is_empty():
            fault(f"lef: no obstruction on {layer}")
            continue
        region.merge()
        if not (region - outline).is_empty():
            fault(f"lef: {layer} obstruction outside the L-shaped outline (in the notch)")
        if layer not in RESERVED and not (outline - region).is_empty():
            fault(f"lef: {layer} obstruction leaves part of the outline open")
    for layer, every in RESERVED.items():
        region = macro["obstructions"].get(layer, db.Region())
        axis = "X" if directions[layer] == "VERTICAL" else "Y"
        start, count, step = design["tracks"][(layer, axis)]
        half = round(widths[layer] * 1000) // 2
        reserved, others = db.Region(), db.Region()
        for index in range(count):
            position = start + index * step
            if axis == "X":
                wire = db.Box(position - half, bounds.bottom, position + half, bounds.top)
            else:
                wire = db.Box(bounds.left, position - half, bounds.right, position + half)
            (reserved if index % every == 0 else others).insert(wire)
        reserved &= outline
        others &= outline
        blocked = (reserved & region).area()
        uncovered = (others - region).area()
        print(f"lef: {layer} {count // every + (count % every > 0)} reserved tracks of {count}")
        if reserved.is_empty() or blocked:
            fault(f"lef: {layer} reserved tracks blocked over {blocked / 1e6:.3f} um2")
        if uncovered:
            fault(f"lef: {layer} tracks of the block left open over {uncovered / 1e6:.3f} um2")


# LIBERTY
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_liberty(path):
    templates, pins = {}, {}
    template = pin = arc = table = None
    for line in open(path):
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            template = templates[match.group(1)] = {}
            continue
        match = re.match(r'\s*index_(\d)\("([^"]*)"\)', line)
        if match and template is not None and pin is None:
            template[int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = pins[match.group(1)] = {"arcs": [], "clock": False, "capacitance": 0.0}
            template = arc = None
            continue
        if pin is None:
            continue
        if table is not None:
            table["text"] += line
            if ");" in line:
                rows = re.findall(r'"([^"]*)"', table.pop("text"))
                table["values"] = [[float(value) for value in row.split(",")] for row in rows]
                table = None
            continue
        words = line.replace(";", " ").replace('"', " ").split()
        if not words:
            continue
        if words[:3] == ["clock", ":", "true"]:
            pin["clock"] = True
        elif words[0] == "capacitance" and arc is None:
            pin["capacitance"] = float(words[2])
        elif words[0] == "timing()":
            arc = {"related": None, "type": None, "early": False, "tables": {}}
            pin["arcs"].append(arc)
        elif arc is not None and words[0] in ("related_pin", "timing_type"):
            arc["related" if words[0] == "related_pin" else "type"] = words[2]
        elif arc is not None and words[0] == "sdf_cond":
            arc["early"] = True
        elif arc is not None and words[0].split("(")[0] in TABLES:
            kind, name = re.match(r"(\w+)\((\w+)\)", words[0]).groups()
            table = arc["tables"][kind] = {"template": templates.get(name, {}), "text": ""}
            if "values(" in line:
                table["text"] = line
                if ");" in line:
                    rows = re.findall(r'"([^"]*)"', table.pop("text"))
                    table["values"] = [[float(value) for value in row.split(",")] for row in rows]
                    table = None
    return pins


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = max(0, min(len(points) - 2, sum(1 for point in points[1:-1] if point <= x)))
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def lookup(table, first, second):
    rows = table["values"]
    firsts = table["template"].get(1, [0.0])
    seconds = table["template"].get(2, [0.0])
    if len(rows) == 1 and len(firsts) > 1:
        rows = [[value] for value in rows[0]]
    column = [interpolate(seconds, row, second) for row in rows]
    return interpolate(firsts, column, first)


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and not arc["early"]:
                values = [value for kind in ("cell_rise", "cell_fall") if kind in arc["tables"]
                          for row in arc["tables"][kind]["values"] for value in row]
                if values:
                    key = (name, arc["related"])
                    delays[key] = max(delays.get(key, 0), max(values))
    return delays


def check_liberty(libraries, design):
    ports = [pin for pin in design["pins"] if pin not in design["supplies"]]
    delays = {}
    for corner, path in libraries.items():
        pins = read_liberty(path)
        delays[corner] = clock_to_output(pins)
        missing = [port for port in ports if port not in pins]
        if missing:
            fault(f"lib {corner}: {len(missing)} ports missing, first {missing[0]}")
        for clock in ("gen_clk", "port_clk"):
            if not pins.get(clock, {}).get("clock"):
                fault(f"lib {corner}: {clock} is no clock pin")
            checks = sum(1 for pin in pins.values() for arc in pin["arcs"]
                         if arc["related"] == clock and arc["type"] in ("setup_rising", "hold_rising"))
            outputs = sum(1 for (pin, related) in delays[corner] if related == clock)
            period = [lookup(arc["tables"]["rise_constraint"], 0, 0) for arc in pins.get(clock, {}).get("arcs", [])
                      if arc["type"] == "minimum_period"]
            shortest = f"{period[0]:.1f} ps" if period else "none"
            print(f"lib {corner}: {clock} {checks} setup and hold checks, {outputs} clock-to-output arcs, "
                  f"minimum period {shortest} (estimate: the macros' timing is typical only)")
            if not checks or not outputs:
                fault(f"lib {corner}: {clock} has {checks} checks and {outputs} clock-to-output arcs")
    order = [corner for corner in CORNER_ORDER if corner in delays]
    for fast, slow in zip(order, order[1:]):
        keys = [key for key in delays[slow] if key in delays[fast]]
        slower = [key for key in keys if delays[fast][key] >= delays[slow][key]]
        if not keys or slower:
            fault(f"lib: {len(slower)} {fast} clock-to-output arcs not faster than {slow}, first {slower[:1]}")
        else:
            worst = max(delays[fast][key] / delays[slow][key] for key in keys)
            print(f"lib: every {fast} clock-to-output arc is faster than {slow}, at most {worst:.2f} of it")


# PORT TIMING
# The block's own paths, as the timing session reported them: setup and hold at inputs whose delay is zero
# against the clock edge at the port, and clock to output at outputs.
def read_port_timing(path):
    text = open(path).read()
    match = re.search(r"^ports_checked inputs (.*) outputs (.*)$", text, re.M)
    if not match:
        fault(f"ports {path}: no list of the ports checked")
        return [], [], []
    decoder = json.JSONDecoder()
    checks = []
    for start in re.finditer(r'\{"checks"', text):
        checks += decoder.raw_decode(text, start.start())[0]["checks"]
    return match.group(1).split(), match.group(2).split(), checks


def path_figure(check):
    source = check["source_path"]
    picoseconds = 1e12
    if check["type"] == "output_delay":
        edge = check["source_clock_path"][0]["arrival"] if check.get("source_clock_path") else 0.0
        return (check["data_arrival_time"] - edge) * picoseconds
    data = source[-1]["arrival"] - source[0]["arrival"]
    clock = check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"]
    # The report gives the setup time as the margin, and the hold time negated.
    if check["path_type"] == "max":
        return (data + check["margin"] - clock - check["crpr"]) * picoseconds
    return (clock - check["margin"] - check["crpr"] - data) * picoseconds


def model_figure(pin, clock, kind, load):
    arcs = [arc for arc in pin["arcs"] if arc["related"] == clock]
    if kind in ("setup", "hold"):
        tables = [arc["tables"][edge] for arc in arcs if arc["type"] == f"{kind}_rising"
                  for edge in ("rise_constraint", "fall_constraint") if edge in arc["tables"]]
        values = [lookup(table, 0, 0) for table in tables]
        return max(values) if values else None
    early = kind == "minimum"
    tables = [arc["tables"][edge] for arc in arcs if arc["type"] == "rising_edge" and arc["early"] == early
              for edge in ("cell_rise", "cell_fall") if edge in arc["tables"]]
    values = [lookup(table, 0, pin["capacitance"] + load) for table in tables]
    if not values:
        return None
    return min(values) if early else max(values)


def check_port_timing(corner, library, path, loads):
    pins = read_liberty(library)
    inputs, outputs, checks = read_port_timing(path)
    found = set()
    worst = 0.0
    for check in checks:
        output = check["type"] == "output_delay"
        port = check["endpoint"] if output else check["startpoint"]
        if port not in (outputs if output else inputs):
            continue
        kind = {("max", False): "setup", ("min", False): "hold", ("max", True): "maximum",
                ("min", True): "minimum"}[(check["path_type"], output)]
        clock = check["source_clock"] if output else check["target_clock"]
        found.add((port, kind))
        block = path_figure(check)
        model = model_figure(pins.get(port, {"arcs": []}), clock, kind, loads.get(port, 0.0) if output else 0.0)
        cells = [step["cell"] for step in check["source_path"]]
        note = " (estimate: through a macro's typical-only model)" if any(MACRO.match(cell) for cell in cells) else ""
        if model is None:
            fault(f"ports {corner}: {port} has no {kind} arc to {clock} in the model")
            continue
        worst = max(worst, abs(model - block))
        label = {"setup": "setup", "hold": "hold", "maximum": "clock to output, late",
                 "minimum": "clock to output, early"}[kind]
        print(f"ports {corner}: {port} {label} {block:.1f} ps, model {model:.1f} ps{note}")
        if abs(model - block) > TOLERANCE_PS:
            fault(f"ports {corner}: {port} {label} {block:.1f} ps in the block, {model:.1f} ps in the model")
    expected = {(port, kind) for port in inputs for kind in ("setup", "hold")}
    expected |= {(port, kind) for port in outputs for kind in ("maximum", "minimum")}
    missing = sorted(expected - found)
    if not expected or missing:
        fault(f"ports {corner}: {len(missing)} of {len(expected)} port paths not reported, first {missing[:1]}")
    else:
        print(f"ports {corner}: {len(found)} port paths, model within {worst:.2f} ps of the block "
              f"(tolerance {TOLERANCE_PS} ps)")


# SPEF, NETLIST, CONSTRAINTS
def unescape(name):
    return name.replace("\\", "")


def check_spef(path, design):
    names, written = {}, set()
    for line in open(path):
        if line.startswith("*D_NET"):
            key = line.split()[1]
            written.add(unescape(names.get(key, key)))
        elif line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(maxsplit=1)
            names[key] = name.strip()
    routed = {unescape(net) for net in design["routed"]}
    missing = sorted(routed - written)
    print(f"spef {path}: {len(written)} nets, {len(routed)} routed nets in the DEF")
    if missing:
        fault(f"spef {path}: {len(missing)} routed nets missing, first {missing[0]}")


def check_netlist(path, design):
    text = open(path).read()
    if not re.search(r"^module fault_injector\s*\(", text, re.M):
        fault("netlist: no module fault_injector")
    instances = set(re.findall(r"^\s+[A-Za-z_][\w$]*\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M))
    instances = {unescape(name) for name in instances}
    defined = {unescape(name) for name in design["instances"]}
    extra = instances - defined
    kept = len(instances & defined)
    dropped = sum(count for master, count in design["components"].items() if PHYSICAL_ONLY.match(master))
    print(f"netlist: {kept} instances, {dropped} fill, tap and decap cells left out")
    if extra:
        fault(f"netlist: {len(extra)} instances not in the DEF, first {sorted(extra)[0]}")
    if kept + dropped != len(defined):
        fault(f"netlist: {len(defined) - kept - dropped} instances of the DEF missing")


def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def port_names(statement, ports):
    names = set()
    for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\[\]{}]+))\]", statement):
        for pattern in (braced or bare).split():
            names |= set(fnmatch.filter(ports, pattern.replace("[", "[[]")))
    return names


def output_loads(path, ports):
    loads = {}
    for statement in sdc_statements(path):
        match = re.match(r"set_load (?:-pin_load )?([\d.]+) ", statement)
        if match:
            for port in port_names(statement, ports):
                loads[port] = float(match.group(1))
    return loads


# Each mode's view against its own constraints: the same clocks and periods, the same ports held by case
# analysis, and every other port either delayed against a clock or bounded by a maximum delay.
def check_sdc(mode, path, design):
    ports = sorted(design["pin_shapes"])
    source = f"constraints/{mode}.sdc"
    expected = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", open(source).read()))
    view = sdc_statements(path)
    clocks = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", "\n".join(view)))
    if not expected or {name: float(period) for name, period in clocks.items()} != \
            {name: float(period) for name, period in expected.items()}:
        fault(f"sdc {mode}: clocks {clocks}, {source} has {expected}")
    held = {}
    for statement in view:
        match = re.match(r"set_case_analysis (\d) ", statement)
        if match:
            for port in port_names(statement, ports):
                held[port] = match.group(1)
    wanted = {}
    for match in re.finditer(r"^\s*set_case_analysis (\d) (\[get_ports .*\])", open(source).read(), re.M):
        for port in port_names(match.group(2), ports):
            wanted[port] = match.group(1)
    if held != wanted:
        differ = sorted(set(held.items()) ^ set(wanted.items()))
        fault(f"sdc {mode}: {len(differ)} ports held otherwise than in {source}, first {differ[:1]}")
    delayed = set()
    for statement in view:
        if statement.startswith(("set_input_delay", "set_output_delay")) or \
                (statement.startswith("set_max_delay") and " -from " in statement):
            delayed |= port_names(statement, ports)
    clock_ports = {port for statement in view if statement.startswith("create_clock")
                   for port in port_names(statement, ports)}
    loose = [port for port in ports if port not in held and port not in delayed and port not in clock_ports]
    print(f"sdc {mode}: clocks {', '.join(f'{name} {float(period):g} ps' for name, period in sorted(clocks.items()))}, "
          f"{len(held)} ports held, {len(delayed)} ports delayed or bounded")
    if loose:
        fault(f"sdc {mode}: {len(loose)} ports without a delay, a bound or a constant, first {loose[0]}")


def check_rules(path):
    copy = open(path).read()
    try:
        if copy != view_text(open(RULES).read()):
            fault(f"rules {path}: differs from the view that scripts/rules_view.py writes from {RULES}")
    except ValueError as error:
        fault(f"rules {RULES}: {error}")
    match = re.search(r"set reserved_rules \{([^}]*)\}", copy)
    rules = match.group(1).split() if match else []
    reserved = {layer: int(every) for layer, every in zip(rules[0::2], rules[1::2])}
    print(f"rules: reserved tracks {reserved}")
    if reserved != RESERVED:
        fault(f"rules {path}: reserved tracks {reserved}, the abstract leaves {RESERVED} open")


def pairs(values, option):
    found = {}
    for value in values:
        name, _, path = value.partition("=")
        if not path:
            fault(f"{option} {value}: give NAME=PATH")
        found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--lib", nargs="*", default=[], metavar="CORNER=PATH")
    parser.add_argument("--port-timing", nargs="*", default=[], metavar="CORNER=PATH")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--sdc", nargs="*", default=[], metavar="MODE=PATH")
    parser.add_argument("--rules")
    arguments = parser.parse_args()

    cut_layers, widths, directions, via_cuts = read_tech()
    design = read_def(arguments.def_file, via_cuts)
    if not design["die"] or not design["components"] or not design["routed"]:
        fault(f"def {arguments.def_file}: no die, cells or routed nets")
        return 1
    libraries = pairs(arguments.lib, "--lib")
    timings = pairs(arguments.port_timing, "--port-timing")
    constraints = pairs(arguments.sdc, "--sdc")
    if arguments.gds:
        check_gds(arguments.gds, design, cut_layers)
    if arguments.lef:
        check_lef(arguments.lef, design, widths, directions)
    if libraries:
        check_liberty(libraries, design)
    loads = output_loads(constraints["func"], design["pins"]) if "func" in constraints else {}
    for corner, path in timings.items():
        if corner not in libraries or not loads:
            fault(f"ports {corner}: the check needs the model of that corner and the functional SDC view")
            continue
        check_port_timing(corner, libraries[corner], path, loads)
    for path in arguments.spef:
        check_spef(path, design)
    if arguments.netlist:
        check_netlist(arguments.netlist, design)
    for mode, path in constraints.items():
        check_sdc(mode, path, design)
    if arguments.rules:
        check_rules(arguments.rules)
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
