import argparse
import collections
import re
import sys

import klayout.db as db

PLATFORM = "/opt/orfs/flow/platforms/asap7"
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
LAYER_MAP = f"{PLATFORM}/KLayout/asap7.lyt"
EMPTY_MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
RESERVED = {"M7": 4, "M6": 8}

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
    design = {"die": [], "tracks": {}, "pins": [], "components": collections.Counter(), "instances": set(),
              "nets": set(), "routed": set(), "cuts": collections.Counter()}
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
                macro["pins"][pin].append(layer)
    return macro


def check_lef(path, design, widths, directions):
    macro = read_lef(path)
    outline = outline_region(design)
    bounds = outline.bbox()
    if macro["size"] != (bounds.width() / 1000, bounds.height() / 1000):
        fault(f"lef: size {macro['size']} against a die of {bounds.width() / 1000} by {bounds.height() / 1000}")
    missing = [pin for pin in design["pins"] if not macro["pins"].get(pin)]
    if missing:
        fault(f"lef: {len(missing)} pins without shapes, first {missing[0]}")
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
def read_liberty(path):
    pins = {}
    pin = None
    group = None
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            pins[pin] = {"arcs": [], "clock": False}
            continue
        if pin is None:
            continue
        if "clock : true" in line:
            pins[pin]["clock"] = True
        elif line.strip() == "timing() {":
            group = {"related": None, "type": None, "early": False, "values": []}
            pins[pin]["arcs"].append(group)
        elif group is not None:
            match = re.match(r'\s*(related_pin|timing_type|sdf_cond) : "?([^";]+)"?;', line)
            if match:
                key = {"related_pin": "related", "timing_type": "type", "sdf_cond": "early"}[match.group(1)]
                group[key] = match.group(2) if key != "early" else True
            if group["type"] == "rising_edge" and re.match(r"\s*(cell_rise|cell_fall)", line):
                group["delay"] = True
            if group.get("delay") and "values(" in line or (group.get("delay") and line.startswith(' "')):
                group["values"] += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line)]
            if line.strip() == "}" and group.get("delay"):
                group["delay"] = False
    return pins


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and not arc["early"] and arc["values"]:
                key = (name, arc["related"])
                delays[key] = max(delays.get(key, 0), max(arc["values"]))
    return delays


def check_liberty(slow_path, fast_path, design):
    ports = [pin for pin in design["pins"] if pin not in ("VDD", "VSS")]
    corners = {}
    for corner, path in (("slow", slow_path), ("fast", fast_path)):
        pins = read_liberty(path)
        corners[corner] = clock_to_output(pins)
        missing = [port for port in ports if port not in pins]
        if missing:
            fault(f"lib {corner}: {len(missing)} ports missing, first {missing[0]}")
        for clock in ("gen_clk", "port_clk"):
            if not pins.get(clock, {}).get("clock"):
                fault(f"lib {corner}: {clock} is no clock pin")
            checks = sum(1 for pin in pins.values() for arc in pin["arcs"]
                          if arc["related"] == clock and arc["type"] in ("setup_rising", "hold_rising"))
            outputs = sum(1 for (pin, related) in corners[corner] if related == clock)
            print(f"lib {corner}: {clock} {checks} setup and hold checks, {outputs} clock-to-output arcs")
            if not checks or not outputs:
                fault(f"lib {corner}: {clock} has {checks} checks and {outputs} clock-to-output arcs")
    slower = [key for key in corners["slow"] if key in corners["fast"] and corners["fast"][key] >= corners["slow"][key]]
    if not corners["slow"] or slower:
        fault(f"lib: {len(slower)} fast clock-to-output arcs not faster than slow, first {slower[:1]}")
    else:
        worst = max(corners["fast"][key] / corners["slow"][key] for key in corners["slow"] if key in corners["fast"])
        print(f"lib: every fast clock-to-output arc is faster, at most {worst:.2f} of the slow one")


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


def check_sdc(path):
    text = open(path).read()
    for clock in ("gen_clk", "port_clk"):
        if not re.search(rf"create_clock -name {clock} -period", text):
            fault(f"sdc: no clock {clock}")
    for command in ("set_input_delay", "set_output_delay", "set_max_delay", "set_clock_uncertainty"):
        if command not in text:
            fault(f"sdc: no {command}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    arguments = parser.parse_args()

    cut_layers, widths, directions, via_cuts = read_tech()
    design = read_def(arguments.def_file, via_cuts)
    if not design["die"] or not design["components"] or not design["routed"]:
        fault(f"def {arguments.def_file}: no die, cells or routed nets")
        return 1
    if arguments.gds:
        check_gds(arguments.gds, design, cut_layers)
    if arguments.lef:
        check_lef(arguments.lef, design, widths, directions)
    if arguments.slow_lib or arguments.fast_lib:
        check_liberty(arguments.slow_lib, arguments.fast_lib, design)
    for path in arguments.spef:
        check_spef(path, design)
    if arguments.netlist:
        check_netlist(arguments.netlist, design)
    if arguments.sdc:
        check_sdc(arguments.sdc)
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
