#!/usr/bin/env python3
"""Check that every macro clock pin is driven through its group's clock gate from the right clock port."""
import argparse
import re
import sys
from pathlib import Path

# MACRO GROUPS
# Each group names its macros, the prefix of its gates and, for each clock pin, the gate and the clock port.
GROUPS = [
    (re.compile(r"^(u_frame_buffer\.g_bank\[\d+\])\.g_col\[\d+\]\.u_sram\.u_macro$"), "fakeregfile_128x64", 16,
     {"wclk": ("u_write_gate", "gen_clk"), "rclk": ("u_read_gate", "port_clk")}),
    (re.compile(r"^(u_descriptor_store\.g_store_bank\[\d+\])\.g_store_column\[\d+\]\.u_sram\.u_macro$"),
     "fakeregfile_128x64", 8, {"wclk": ("u_write_gate", "gen_clk"), "rclk": ("u_read_gate", "port_clk")}),
    (re.compile(r"^(u_rule_table)\.g_ram\[\d+\]\.u_sram\.u_macro$"), "fakeram_256x64", 3,
     {"clk": ("u_macro_gate", "gen_clk")}),
]
MACRO_MASTERS = {group[1] for group in GROUPS}
GATE_CELL = "u_icg"                          # the kit cell inside the clock_gate wrapper
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE_MASTER = re.compile(r"^ICGx")
MAX_STAGES = 64                              # repeaters in one trace before it is taken for a loop


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF PIN DIRECTIONS
def read_lef(paths):
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"no LEF {path}")
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                directions[master][pin] = ["", ""]
            elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[master][pin][0] = words[1]
            elif master and pin and words[0] == "USE" and len(words) > 1:
                directions[master][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return directions


# DEF CONNECTIVITY
class Layout:
    def __init__(self, path):
        self.components = {}      # instance -> master
        self.ports = {}           # port -> direction
        self.nets = {}            # net -> [(instance or PIN, pin)]
        self.net_of = {}          # (instance, pin) -> net
        self.raw_names = {}       # instance or net -> name as written in the DEF
        self.read(path)

    def read(self, path):
        if not Path(path).is_file():
            raise Unreadable(f"no layout {path}")
        declared = {}
        section = None
        item = None
        collecting = False
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "-":
                    if len(words) < 2:
                        raise Unreadable(f"{path}: unparsed line in {section}: {line.strip()}")
                    item = unescape(words[1])
                    self.raw_names[item] = words[1]
                    rest = words[2:]
                    if section == "COMPONENTS":
                        if not rest:
                            raise Unreadable(f"{path}: component {item} has no master")
                        self.components[item] = rest[0]
                        continue
                    if section == "PINS":
                        self.ports[item] = ""
                    else:
                        self.nets[item] = []
                        collecting = True
                else:
                    rest = words
                if section == "PINS" and item in self.ports and "DIRECTION" in rest:
                    position = rest.index("DIRECTION")
                    if position + 1 < len(rest):
                        self.ports[item] = rest[position + 1]
                elif section == "NETS" and collecting:
                    collecting = self.connections(item, rest, path)

        for section, count in (("COMPONENTS", len(self.components)), ("PINS", len(self.ports)),
                               ("NETS", len(self.nets))):
            if section not in declared:
                raise Unreadable(f"{path}: no {section} section")
            if declared[section] != count:
                raise Unreadable(f"{path}: {section} declares {declared[section]} and holds {count}")

    def connections(self, net, words, path):
        """Take the ( instance pin ) pairs of a net up to its first option; False once they end."""
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("+", ";"):
                return False
            if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                raise Unreadable(f"{path}: unparsed connection of net {net}: {' '.join(words)}")
            instance = unescape(words[position + 1])
            pin = unescape(words[position + 2])
            self.raw_names.setdefault(instance, words[position + 1])
            self.nets[net].append((instance, pin))
            if (instance, pin) in self.net_of:
                raise Unreadable(f"{path}: {instance} {pin} is on nets {self.net_of[(instance, pin)]} and {net}")
            self.net_of[(instance, pin)] = net
            position += 4
        return True


class Tracer:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def pins(self, master):
        if master not in self.directions:
            raise Unreadable(f"no LEF pins for master {master}")
        return self.directions[master]

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.nets[net]:
            if instance == "PIN":
                if pin not in self.layout.ports:
                    raise Unreadable(f"net {net} names port {pin}, which the PINS section lacks")
                if self.layout.ports[pin] == "INPUT":
                    drivers.append((instance, pin))
                continue
            if instance not in self.layout.components:
                raise Unreadable(f"net {net} names instance {instance}, which the COMPONENTS section lacks")
            direction = self.pins(self.layout.components[instance]).get(pin)
            if direction is None:
                raise Unreadable(f"{instance} ({self.layout.components[instance]}) has no pin {pin}")
            if direction[0] == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise Unreadable(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def trace(self, instance, pin):
        """Follow a pin back through repeaters: (first other driver, its pin, repeaters passed, inversions)."""
        net = self.layout.net_of.get((instance, pin))
        if net is None:
            raise Unreadable(f"{instance} {pin} is on no net")
        repeaters = 0
        inversions = 0
        for _ in range(MAX_STAGES):
            source, source_pin = self.driver(net)
            if source == "PIN":
                return source, source_pin, repeaters, inversions
            master = self.layout.components[source]
            if not REPEATER.match(master):
                return source, source_pin, repeaters, inversions
            repeaters += 1
            inversions += bool(INVERTER.match(master))
            inputs = [name for name, (direction, use) in self.pins(master).items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                raise Unreadable(f"{source} ({master}) has {len(inputs)} signal inputs")
            net = self.layout.net_of.get((source, inputs[0]))
            if net is None:
                raise Unreadable(f"{source} {inputs[0]} is on no net")
        raise Unreadable(f"more than {MAX_STAGES} repeaters behind {instance} {pin}")


# EXPECTED GATES
def macro_pins(layout):
    """(macro, pin, gate, port) for every macro clock pin, and the faults in the macro count."""
    found = []
    faults = []
    for pattern, master, count, clocks in GROUPS:
        macros = sorted(name for name, cell in layout.components.items() if cell == master and pattern.match(name))
        if len(macros) != count:
            faults.append(f"{len(macros)} macros match {pattern.pattern}, not {count}")
        for macro in macros:
            prefix = pattern.match(macro).group(1)
            for pin, (gate, port) in clocks.items():
                found.append((macro, pin, f"{prefix}.{gate}.{GATE_CELL}", port))
    named = {entry[0] for entry in found}
    for name, cell in layout.components.items():
        if cell in MACRO_MASTERS and name not in named:
            faults.append(f"macro {name} ({cell}) belongs to no gated group")
    return found, faults


def check_pin(tracer, macro, pin, gate, port):
    layout = tracer.layout
    source, source_pin, below, inversions = tracer.trace(macro, pin)
    if source == "PIN":
        return False, f"reaches port {source_pin} through {below} repeaters with no gate"
    master = layout.components[source]
    if not GATE_MASTER.match(master) or source_pin != "GCLK":
        return False, f"first driver behind {below} repeaters is {source} {source_pin} ({master}), not a clock gate"
    if source != gate:
        return False, f"driven by gate {source}, not {gate}"
    if inversions % 2:
        return False, f"{inversions} inverters between {gate} and the pin"
    root, root_pin, above, inversions = tracer.trace(gate, "CLK")
    if root != "PIN":
        return False, f"clock of {gate} comes from {root} {root_pin} ({layout.components[root]}), not from a port"
    if root_pin != port:
        return False, f"clock of {gate} comes from port {root_pin}, not {port}"
    if inversions % 2:
        return False, f"{inversions} inverters between port {port} and {gate}"
    return True, f"{gate} from {port}, {below} repeaters below the gate and {above} above"


def check(layout, directions):
    tracer = Tracer(layout, directions)
    found, faults = macro_pins(layout)
    for fault in faults:
        print(f"FAIL  {fault}")
    passed = failed = 0
    for macro, pin, gate, port in found:
        try:
            good, detail = check_pin(tracer, macro, pin, gate, port)
        except Unreadable as error:
            good, detail = False, f"could not trace: {error}"
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {macro} {pin}: {detail}")
    print(f"{passed} passed, {failed + len(faults)} failed")
    return failed == 0 and not faults and passed > 0


# TEST MODE
# Writes a copy of the layout in which one macro clock pin is moved onto the net at its gate's clock input, so
# that it runs from the ungated tree. Only the connections change; the routing is left as it was.
def rewire(path, layout, directions, macro, pin, out):
    tracer = Tracer(layout, directions)
    old_net = layout.net_of.get((macro, pin))
    if old_net is None:
        raise Unreadable(f"{macro} {pin} is on no net")
    gate, gate_pin, _, _ = tracer.trace(macro, pin)
    if gate == "PIN" or gate_pin != "GCLK":
        raise Unreadable(f"{macro} {pin} is not driven through a gate, so there is nothing to bypass")
    new_net = layout.net_of.get((gate, "CLK"))
    if new_net is None:
        raise Unreadable(f"{gate} CLK is on no net")

    raw_macro = layout.raw_names[macro]
    connection = re.compile(r"\(\s*" + re.escape(raw_macro) + r"\s+" + re.escape(pin) + r"\s*\)")
    new_head = re.compile(r"^(\s*-\s+" + re.escape(layout.raw_names[new_net]) + r")(\s|$)")
    removed = added = 0
    in_nets = False
    with open(path, errors="replace") as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets:
                line, count = connection.subn("", line)
                removed += count
                line, count = new_head.subn(rf"\1 ( {raw_macro} {pin} )\2", line)
                added += count
            target.write(line)
    if removed != 1 or added != 1:
        raise Unreadable(f"rewiring removed {removed} and added {added} connections, not one each")
    print(f"wrote {out}: {macro} {pin} moved from net {old_net} to net {new_net} at the clock input of {gate}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit and macro LEFs, for pin directions")
    parser.add_argument("--rewire", help="test mode: 'MACRO PIN' to move onto the ungated clock")
    parser.add_argument("--write", help="the copy that the test mode writes")
    args = parser.parse_args()
    try:
        directions = read_lef(args.lef)
        layout = Layout(args.def_file)
        if args.rewire:
            if not args.write or len(args.rewire.split()) != 2:
                raise Unreadable("--rewire takes 'MACRO PIN' and needs --write")
            rewire(args.def_file, layout, directions, *args.rewire.split(), args.write)
            return 0
        return 0 if check(layout, directions) else 1
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR {error}")
        print("the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
