#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# Cells that a chain may pass through between registers, and whether each inverts.
INVERTS = {"BUF": False, "HB": False, "INV": True, "CKINV": True}
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
SCAN_OUT = re.compile(r"\s*output\s*\[(\d+):0\]\s*scan_out\s*$")


def read_chains(path):
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "clock", "length"]:
        sys.exit(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}: unreadable line {line!r}")
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4]}
    return rows


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    start = text.index(";") + 1
    end = text.rindex("endmodule")
    statements = text[start:end].split(";")
    instances = {}
    for index, statement in enumerate(statements):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: unparsed statement {statement.strip()[:80]!r}")
        master, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = {"master": master, "pins": pins, "statement": index}
    if not instances:
        sys.exit(f"{path}: no instances found")
    return text[:start], statements, text[end:], instances


def flop(master):
    return master.startswith("SDFH")


# EDITS
# A case file derives a faulty netlist: 'swap-inputs A B' exchanges the loads of scan_in[A] and scan_in[B],
# 'bypass C K' takes the K-th register of chain C (counted from 1 at scan_in) out of the chain, and
# 'test-enable-low NAME' ties the test enable of clock gate NAME low.
def set_pin(statements, instances, name, pin, net):
    entry = instances[name]
    old = entry["pins"][pin]
    statement = statements[entry["statement"]]
    statements[entry["statement"]] = re.sub(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)", f".{pin}({net})",
                                            statement, count=1)
    entry["pins"][pin] = net


def apply_edits(path, statements, instances, orders):
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap-inputs" and len(words) == 3:
            first, second = f"scan_in[{int(words[1])}]", f"scan_in[{int(words[2])}]"
            moves = [(name, pin, second if net == first else first)
                     for name, entry in instances.items() for pin, net in entry["pins"].items()
                     if net in (first, second) and pin != "Y"]
            for name, pin, net in moves:
                set_pin(statements, instances, name, pin, net)
            print(f"edit: loads of {first} and {second} exchanged ({len(moves)} pins)")
        elif words[0] == "bypass" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            order = orders[chain]["flops"]
            if not 1 <= position < len(order):
                sys.exit(f"{path}: chain {chain} has no register {position} with one after it")
            removed, after = order[position - 1], order[position]
            set_pin(statements, instances, after, "SI", instances[removed]["pins"]["SI"])
            print(f"edit: register {position} of chain {chain} ({removed}) bypassed")
        elif words[0] == "test-enable-low" and len(words) == 2:
            name = next((key for key in (words[1], "\\" + words[1]) if key in instances), None)
            if name is None or not instances[name]["master"].startswith("ICG"):
                sys.exit(f"{path}: no clock gate {words[1]}")
            low = next((entry["pins"]["L"] for entry in instances.values() if entry["master"].startswith("TIELO")),
                       None)
            if low is None:
                sys.exit(f"{path}: no tie-low cell to take the test enable")
            set_pin(statements, instances, name, "SE", low)
            print(f"edit: test enable of {words[1]} tied low")
        else:
            sys.exit(f"{path}: unknown edit {line!r}")


# TRACE
# Each chain is followed back from its output port through buffers, inverters and scan registers to the scan
# input it starts at. Every scan register inverts, because the shifted bit leaves on QN.
def trace(instances, drivers, index):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    for _ in range(1_000_000):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return {"source": net, "flops": flops[::-1], "inverters": inverters}
        name = drivers.get(net)
        if name is None:
            raise ValueError(f"scan_out[{index}]: net {net} has no driver that a chain can pass")
        master = instances[name]["master"]
        if flop(master):
            flops.append(name)
            net = instances[name]["pins"]["SI"]
            continue
        family = next((prefix for prefix in sorted(INVERTS, key=len, reverse=True) if master.startswith(prefix)), None)
        if family is None:
            raise ValueError(f"scan_out[{index}]: the chain passes through {name} ({master})")
        inverters += INVERTS[family]
        net = instances[name]["pins"]["A"]
    raise ValueError(f"scan_out[{index}]: the chain loops")


def trace_all(instances, count):
    drivers = {}
    for name, entry in instances.items():
        for pin in ("Y", "QN"):
            if pin in entry["pins"]:
                drivers[entry["pins"][pin]] = name
    return {index: trace(instances, drivers, index) for index in range(count)}


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def escaped(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Prepare the placed netlist for the scan shift run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitch stage")
    parser.add_argument("--edit", help="case file with edits that derive a faulty netlist")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    listed = read_chains(args.chains)
    count = len(listed)
    if sorted(listed) != list(range(count)):
        sys.exit(f"{args.chains}: chains are not numbered 0 to {count - 1}")
    head, statements, tail, instances = read_netlist(args.netlist)
    width = next((int(match.group(1)) + 1 for match in map(SCAN_OUT.match, statements) if match), 0)
    if width != count:
        sys.exit(f"{args.chains} lists {count} chains, and the netlist has {width} scan outputs")

    if args.edit:
        apply_edits(args.edit, statements, instances, trace_all(instances, count))
    try:
        traced = trace_all(instances, count)
    except ValueError as error:
        sys.exit(str(error))

    # PREDICTION
    rows = []
    for index in range(count):
        chain = traced[index]
        polarity = (len(chain["flops"]) + chain["inverters"]) % 2
        notes = []
        if chain["source"] != f"scan_in[{index}]":
            notes.append(f"starts at {chain['source']}")
        if len(chain["flops"]) != listed[index]["length"]:
            notes.append(f"{len(chain['flops'])} registers traced")
        ends = [plain(chain["flops"][0]), plain(chain["flops"][-1])] if chain["flops"] else []
        if ends != [plain(listed[index]["first"]), plain(listed[index]["last"])]:
            notes.append("ends on other registers than listed")
        rows.append((index, listed[index]["clock"], listed[index]["length"], len(chain["flops"]), chain["inverters"],
                     polarity, "; ".join(notes)))
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "trace.txt", "w") as report:
        report.write("chain\tclock\tlisted\ttraced\tinverters\tinverts\tnote\n")
        for row in rows:
            report.write("\t".join(str(field) for field in row) + "\n")
    for row in rows:
        if row[6]:
            print(f"trace: chain {row[0]} {row[6]}")

    clocks = sorted({row[1] for row in rows})
    if clocks != ["gen_clk", "port_clk"]:
        sys.exit(f"{args.chains}: chains on clocks {clocks}, expected gen_clk and port_clk")
    with open(args.out / "chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {count};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[2]) for row in rows) + "};\n")
        header.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(row[5]) for row in rows) + "};\n")
        header.write("localparam bit ON_PORT_CLOCK [CHAINS] = '{"
                     + ", ".join(str(int(row[1] == "port_clk")) for row in rows) + "};\n")

    # CLOCK GATES
    # The testbench holds every gate's enable low through these lines and counts the gates whose output has a
    # given value. The force goes on the cell model's own copy of the enable, not on its ENA pin: forcing the pin
    # forces the whole net, and the repairs can share that net with a chain's path, as an inverter after
    # u_rx_port.stage_valid fed both u_rx_port.u_out_gate and the next flop's scan input (run r23).
    gates = sorted(name for name, entry in instances.items() if entry["master"].startswith("ICG"))
    if not gates:
        sys.exit(f"{args.netlist}: no clock gates")
    with open(args.out / "gates.svh", "w") as header:
        header.write(f"localparam int GATES = {len(gates)};\n\n")
        header.write("task automatic hold_enables_low();\n")
        for name in gates:
            header.write(f"  force u_dut.{escaped(name)}.delayed_ENA = 1'b0;\n")
        header.write("endtask\n\nfunction automatic int gates_at(logic value);\n  int count = 0;\n")
        for name in gates:
            header.write(f"  count += int'(u_dut.{escaped(name)}.GCLK === value);\n")
        header.write("  return count;\nendfunction\n")

    # NETLIST FOR THE SIMULATOR
    # The kit has simulation models for the regular threshold flavor only, so every cell is renamed to that
    # flavor, which changes no function.
    masters = set()
    for entry in instances.values():
        match = FLAVOUR.match(entry["master"])
        if match and match.group(2) != "R":
            index = entry["statement"]
            statements[index] = statements[index].replace(entry["master"], f"{match.group(1)}_ASAP7_75t_R", 1)
        masters.add(entry["master"])
    (args.out / "netlist.v").write_text(head + ";".join(statements) + tail)
    print(f"{len(instances)} instances, {len(masters)} masters, {len(gates)} clock gates, {count} chains")


if __name__ == "__main__":
    main()
