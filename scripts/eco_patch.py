#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers that the RTL change touches.

Reads the netlist synthesized from the patched RTL and the one synthesized from the RTL of the released layout.
A register of the patched netlist is changed when it is new, or when its next-state cone reaches a new
register's output, and so is a clock gate's or macro's input pin that a new register's output reaches. A patch that only changes the logic in front of existing registers, clock gates or macros
names them in a file of changes instead (--changes). Each changed pin's cone is copied from the patched netlist,
back to register outputs, macro outputs and ports, which exist in the released layout under the same names. The
result is a Tcl script of database commands that builds the cone's cells and nets, rewires the changed pins and
creates the new registers, and a JSON summary of the patch.

No tool computes a functional patch; this script finds the cone by structure, and the equivalence proof of the
ECO's final netlist against the patched RTL is what shows that the cone is complete.
"""
import argparse
import glob
import gzip
import random
import json
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
REGISTER = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# The scan twin of each register cell of synthesis, as the flow's scan swap makes it.
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PLATFORM = "/opt/orfs/flow/platforms/asap7"
BITS = 4096
SUPPORT = 18
MASK = (1 << BITS) - 1


def lef_pins(paths):
    """Direction of every pin of every cell, from the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def liberty_functions(paths):
    """Python expressions of each combinational output pin, from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if "I" in re.findall(r"[A-Z]+", text) or "IQ" in text:
                        continue
                    expr = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    expr = re.sub(r"\b1\b", "MASK", expr)
                    expr = re.sub(r"\b0\b", "0", expr)
                    functions.setdefault(cell, {})[pin] = expr
    return functions


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(path):
    """Instances as {name: (master, {pin: net})}; bus connections are split into bits, MSB first."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            if statement.strip() and statement.split()[0] not in KEYWORDS and "(" in statement:
                raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement.strip()[:80]}")
            continue
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, value in PIN.findall(body):
            value = value.strip()
            if value.startswith("{"):
                bits = [unescape(bit) for bit in value.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin] = unescape(value)
        cells[name] = (master, pins)
    return cells


class Netlist:
    """Drivers, loads and signatures of one netlist."""

    def __init__(self, cells, directions, functions):
        self.cells = cells
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            if PHYSICAL.match(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"eco_patch: no LEF for {master}")
        direction = table.get(pin, table.get(pin.split("[")[0]))
        if direction is None:
            raise SystemExit(f"eco_patch: no pin {pin} on {master}")
        return direction == "output"

    def is_leaf(self, net):
        """A cone stops at a port, a register's, macro's or clock gate's output."""
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return bool(REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master))

    def leaf_key(self, net):
        if net not in self.driver:
            return ("port", net)
        return self.driver[net]

    def support(self, net, limit):
        """Leaf keys that the net depends on, or None where there are more than limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_leaf(current):
                leaves.add(self.leaf_key(current))
                if len(leaves) > limit:
                    return None
                continue
            master, pins = self.cells[self.driver[current][0]]
            stack.extend(n for p, n in pins.items() if not self.is_output(master, p))
        return leaves

    def signatures(self, leaf_value, nets=None, mask=MASK):
        """Simulated values of the given nets (all, by default), from leaf values by leaf key."""
        values = {}
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if self.is_leaf(current):
                    values[current] = leaf_value(self.leaf_key(current))
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                master, pins = self.cells[cell]
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco_patch: no function for {master}/{pin}")
                inputs = [(p, n) for p, n in pins.items() if not self.is_output(master, p)]
                missing = [n for _, n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: values[n] for p, n in inputs}
                scope["MASK"] = mask
                values[current] = eval(function, {}, scope) & mask
                stack.pop()
            return values[net]

        for net in (nets if nets is not None else list(self.driver)):
            value(net)
        return values


def truth_tables(keys):
    """Values that run each key through every combination of the others: an exhaustive simulation."""
    size = 1 << len(keys)
    mask = (1 << size) - 1
    tables = {}
    for index, key in enumerate(sorted(keys)):
        period = 1 << (index + 1)
        word = ((1 << (period // 2)) - 1) << (period // 2)
        length = period
        while length < size:
            word |= word << length
            length *= 2
        tables[key] = word & mask
    return tables, mask


def same_function(patched, net, layout, candidate, limit):
    """True when the two nets are equal on every combination of the leaves that they read."""
    left = patched.support(net, limit)
    right = layout.support(candidate, limit) if left is not None else None
    if left is None or right is None or len(left | right) > limit:
        return False
    tables, mask = truth_tables(left | right)
    value = patched.signatures(lambda key: tables[key], [net], mask)[net]
    return value == layout.signatures(lambda key: tables[key], [candidate], mask)[candidate]


def read_changes(path):
    """(instance pattern, pins) of each line of a file of changes; * is the only wildcard."""
    changes = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2:
                raise SystemExit(f"eco_patch: {path}:{number}: an instance pattern needs at least one pin")
            changes.append((words[0], words[1:]))
    if not changes:
        raise SystemExit(f"eco_patch: {path} names no change")
    return changes


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def named_pins(changes, netlist, layout_cells):
    """Instance and pin of every change; a pattern is matched against names without synthesis's $ suffix."""
    pins = set()
    for pattern, pin_patterns in changes:
        regex = pattern_regex(pattern)
        instances = [name for name in netlist.cells if regex.match(name.split("$")[0])]
        if not instances:
            raise SystemExit(f"eco_patch: no instance of the patched netlist matches {pattern}")
        for name in instances:
            if name not in layout_cells:
                raise SystemExit(f"eco_patch: changed instance {name} is not in the layout")
            master, connections = netlist.cells[name]
            for pin_pattern in pin_patterns:
                pin_regex = pattern_regex(pin_pattern)
                found = [pin for pin in connections if pin_regex.match(pin) and not netlist.is_output(master, pin)]
                if not found:
                    raise SystemExit(f"eco_patch: {name} has no input pin {pin_pattern}")
                pins.update((name, pin) for pin in found)
    return pins


def clock_port(netlist, register):
    """The clock port of a register, through buffers and inverters; a gated clock has none that the stage can use."""
    net = netlist.cells[register][1]["CLK"]
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            raise SystemExit(f"eco_patch: new register {register} has a clock through {cell}, a {master}")
        net = next(n for p, n in pins.items() if not netlist.is_output(master, p))
    return net


def def_positions(path):
    """Placed location of every component of a DEF, in database units."""
    positions = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                if "(" in words:
                    at = words.index("(")
                    positions[unescape(words[1]).replace("\\[", "[").replace("\\]", "]")] = (int(words[at + 1]), int(words[at + 2]))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--changes", help="file of changed instances and pins, for a patch that adds no register")
    parser.add_argument("--register-clocks", action="store_true",
                        help="give each new register's clock port, for a layout with chains in more than one clock")
    args = parser.parse_args()

    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "L R SL".split()]
    lefs += [f"{PLATFORM}/lef/fakeram_256x64.lef", f"{PLATFORM}/lef/fakeregfile_128x64.lef"]
    libs = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not libs:
        raise SystemExit("eco_patch: no Liberty found")
    directions = lef_pins(lefs)
    functions = liberty_functions(libs)
    patched = Netlist(parse_netlist(args.patched), directions, functions)
    layout = Netlist(parse_netlist(args.layout), directions, functions)
    positions = def_positions(args.def_file)

    registers = {n for n, (m, _) in patched.cells.items() if REGISTER.match(m)}
    layout_registers = {n for n, (m, _) in layout.cells.items() if REGISTER.match(m)}
    new_registers = sorted(registers - layout_registers)
    gone = sorted(layout_registers - registers)
    if gone:
        raise SystemExit(f"eco_patch: registers of the layout missing from the patched netlist: {gone[:5]}")
    changes = read_changes(args.changes) if args.changes else []
    if not new_registers and not changes:
        raise SystemExit("eco_patch: the patched netlist has no new register and no change is named")

    # CHANGED REGISTERS
    # A register whose next state reads a new register's output, through logic alone, and a clock gate's or
    # macro's input pin that reads it.
    changed = set(new_registers)
    reached = set()
    seen = set()                 # nets that read a new register; none of them can exist in the layout
    for register in new_registers:
        master, pins = patched.cells[register]
        stack = [net for pin, net in pins.items() if patched.is_output(master, pin)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in patched.loads[net]:
                load_master, load_pins = patched.cells[load]
                if REGISTER.match(load_master):
                    if pin != "D":
                        raise SystemExit(f"eco_patch: a new register reaches {load}/{pin}")
                    changed.add(load)
                elif MACRO.match(load_master) or CLOCK_GATE.match(load_master):
                    if load not in layout.cells:
                        raise SystemExit(f"eco_patch: a new register reaches {load}/{pin}, which the layout lacks")
                    reached.add((load, pin))
                else:
                    stack.extend(n for p, n in load_pins.items() if patched.is_output(load_master, p))

    # CHANGED PINS
    # The D pin of each changed register, and each pin that the file of changes names.
    named = named_pins(changes, patched, layout.cells) | reached
    changed |= {name for name, pin in named if REGISTER.match(patched.cells[name][0])}
    endpoints = sorted({(register, "D") for register in changed} | named)

    # SIGNATURES
    # Every leaf (port, register output, macro output) gets the same random word in both netlists; a new
    # register's output gets its own. Every port stays free, scan ports too, so that a match holds in every mode.
    rng = random.Random(args.seed)
    leaf_words = {}
    def leaf_value(key):
        if key not in leaf_words:
            leaf_words[key] = rng.getrandbits(BITS)
        return leaf_words[key]
    layout_values = layout.signatures(leaf_value)
    by_signature = defaultdict(list)
    for net, word in layout_values.items():
        by_signature[word].append(net)
    for register in new_registers:
        if any(key[0] == register for key in leaf_words):
            raise SystemExit(f"eco_patch: new register {register} is a leaf of the layout")

    def balanced(word):
        ones = bin(word).count("1")
        return BITS // 128 <= ones <= BITS - BITS // 128

    # Where a cone's net that reads no new register equals a net of the layout, that net is used; of several,
    # the nearest to the changed registers. Random words only propose a match: it is taken only when the two nets
    # agree on every combination of the leaves that they read, which is simulated whole for up to SUPPORT leaves.
    # A wider net is copied, since random words miss the few inputs under which such nets can differ (an enable
    # of 33 inputs ANDed into a reset looks like the reset alone). A net that reads a new register is always
    # copied.
    anchors = [positions[name] for name in {name for name, _ in endpoints} if name in positions]
    if not anchors:
        raise SystemExit("eco_patch: no changed register is placed in the layout")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    def distance(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] not in positions:
            return float("inf")
        x, y = positions[driver[0]]
        return abs(x - centre[0]) + abs(y - centre[1])

    patched_values = patched.signatures(leaf_value, [patched.cells[name][1][pin] for name, pin in endpoints])
    cone_cells = []
    copied = set()
    mapped = {}          # patched net -> ("layout", name) | ("new", register) | ("cone", patched net)
    matches = []
    def resolve(net):
        if net in mapped:
            return
        if patched.is_leaf(net):
            key = patched.leaf_key(net)
            if key[0] in new_registers:
                mapped[net] = ("new", key[0])
                return
            if key[0] == "port":
                candidates = [n for n in by_signature.get(patched_values[net], [])
                              if n in layout.driver and same_function(patched, net, layout, n, SUPPORT)]
                if not candidates:
                    raise SystemExit(f"eco_patch: no buffered copy of port {net} in the layout")
                mapped[net] = ("layout", min(candidates, key=distance))
                return
            cell, pin = key
            if cell not in layout.cells:
                raise SystemExit(f"eco_patch: leaf {cell}/{pin} is not in the layout")
            mapped[net] = ("layout", layout.cells[cell][1][pin])
            return
        word = patched_values[net]
        if net not in seen and balanced(word):
            for choice in sorted(by_signature.get(word, []), key=distance):
                if same_function(patched, net, layout, choice, SUPPORT):
                    mapped[net] = ("layout", choice)
                    matches.append((net, choice))
                    return
        mapped[net] = ("cone", net)
        cell = patched.driver[net][0]
        # A cell with two outputs (a full adder's CON and SN) is copied once.
        if cell in copied:
            return
        copied.add(cell)
        cone_cells.append(cell)
        master, pins = patched.cells[cell]
        for pin, in_net in pins.items():
            if not patched.is_output(master, pin):
                resolve(in_net)
    for name, pin in endpoints:
        resolve(patched.cells[name][1][pin])

    # TCL
    def braced(name):
        return "{" + name + "}"
    net_names = {}
    def cone_net(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return net_names[net]
    def net_ref(net):
        kind, name = mapped[net]
        if kind == "layout":
            return f"[eco_net {braced(name)}]"
        if kind == "new":
            return f"[[[$eco_block findInst {braced(name)}] findITerm QN] getNet]"
        return f"$eco_nets({cone_net(name)})"

    lines = [
        "# Generated by scripts/eco_patch.py from the patched synthesis and the released layout; do not edit.",
        "set eco_block [ord::get_db_block]",
        "set eco_new_cells {}",
        "set eco_new_registers {}",
        "set eco_old_d_nets {}",
        "proc eco_net {name} {",
        "    set net [$::eco_block findNet $name]",
        "    if {$net eq \"NULL\"} { error \"eco patch: no net $name in the layout\" }",
        "    return $net",
        "}",
        "proc eco_master {name} {",
        "    set master [[ord::get_db] findMaster $name]",
        "    if {$master eq \"NULL\"} { error \"eco patch: no cell $name\" }",
        "    return $master",
        "}",
    ]
    if args.register_clocks:
        lines.append("set eco_register_clocks [dict create]")
        for register in new_registers:
            lines.append(f"dict set eco_register_clocks {braced(register)} {clock_port(patched, register)}")
    for register in new_registers:
        master, pins = patched.cells[register]
        twin = SCAN_TWIN.match(master)
        if not twin:
            raise SystemExit(f"eco_patch: new register {register} is a {master}, which has no scan twin")
        scan_master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        lines.append(f"set inst [odb::dbInst_create $eco_block [eco_master {scan_master}] {braced(register)}]")
        lines.append("lappend eco_new_registers $inst")
        lines.append(f"[$inst findITerm QN] connect [odb::dbNet_create $eco_block {args.prefix}{register.split('.')[-1].split('$')[0]}_qn]")
    # Every output of a copied cell is a cone net, also those that nothing in the cone reads. The other output of
    # a two-output cell can equal a net of the layout, which the cone then reads instead; the copy's own output
    # gets a net of its own with no load, so that the layout's net keeps one driver.
    spare = {}
    for cell in cone_cells:
        master, pins = patched.cells[cell]
        for pin, net in pins.items():
            if patched.is_output(master, pin):
                mapped.setdefault(net, ("cone", net))
                if mapped[net][0] != "cone":
                    spare[(cell, pin)] = cone_net(("spare", cell, pin))
                    lines.append(f"set eco_nets({spare[(cell, pin)]}) [odb::dbNet_create $eco_block {spare[(cell, pin)]}]")
                    continue
                lines.append(f"set eco_nets({cone_net(net)}) [odb::dbNet_create $eco_block {cone_net(net)}]")
    cell_names = {}
    for index, cell in enumerate(cone_cells):
        cell_names[cell] = f"{args.prefix}{index}"
        master, pins = patched.cells[cell]
        lines.append(f"set inst [odb::dbInst_create $eco_block [eco_master {master}] {cell_names[cell]}]")
        lines.append("lappend eco_new_cells $inst")
        for pin, net in sorted(pins.items()):
            if (cell, pin) in spare:
                lines.append(f"[$inst findITerm {pin}] connect $eco_nets({spare[(cell, pin)]})")
                continue
            lines.append(f"[$inst findITerm {pin}] connect {net_ref(net)}")
    for name, pin in endpoints:
        net = patched.cells[name][1][pin]
        lines.append(f"set iterm [[$eco_block findInst {braced(name)}] findITerm {braced(pin) if '[' in pin else pin}]")
        if name not in new_registers:
            lines.append("lappend eco_old_d_nets [$iterm getNet]")
            lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net_ref(net)}")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for cell in cone_cells:
        masters[patched.cells[cell][0]] += 1
    summary = {
        "generated_by": "scripts/eco_patch.py",
        "new_registers": new_registers,
        "changed_registers": sorted(changed - set(new_registers)),
        "cone_cells": len(cone_cells),
        "cone_masters": dict(sorted(masters.items())),
        "cells": {cell_names[c]: patched.cells[c][0] for c in cone_cells},
        "reused_layout_nets": sorted({name for kind, name in mapped.values() if kind == "layout"}),
        "matched_inside_cone": [f"{a} = {b}" for a, b in matches],
    }
    if changes:
        summary["changed_pins"] = [f"{name}/{pin}" for name, pin in endpoints if pin != "D"]
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"eco_patch: {len(new_registers)} new and {len(changed) - len(new_registers)} changed registers, "
          f"{len(cone_cells)} cells copied, {len(matches)} cone nets matched in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
