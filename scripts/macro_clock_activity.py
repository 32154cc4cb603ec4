import argparse
import json
import pathlib
import re
import subprocess
import sys

# Energy of one transition, rise or fall, at a macro clock pin in the kit's models (pJ). The models give the same
# figure for both macros, at every input slew and with no condition on the enables.
ENERGY_PJ = 1.345

# MACRO CLOCK PINS
# Each group is matched on the probe's path below the block, with its pin count and the clock that feeds it.
GROUPS = [
    ("buffer writes", r"u_frame_buffer\.g_bank\[\d+\]\.g_col\[\d+\]\.u_sram\.u_write_clock_probe", 16, "gen_clk"),
    ("buffer reads", r"u_frame_buffer\.g_bank\[\d+\]\.g_col\[\d+\]\.u_sram\.u_read_clock_probe", 16, "port_clk"),
    ("entry writes", r"u_descriptor_store\.g_store_bank\[\d+\]\.g_store_column\[\d+\]\.u_sram\.u_write_clock_probe", 8,
     "gen_clk"),
    ("entry reads", r"u_descriptor_store\.g_store_bank\[\d+\]\.g_store_column\[\d+\]\.u_sram\.u_read_clock_probe", 8,
     "port_clk"),
    ("rule macros", r"u_rule_table\.g_ram\[\d+\]\.u_sram\.u_clock_probe", 3, "gen_clk"),
]
BLOCK_CLOCKS = {"u_gen_clock_probe": "gen_clk", "u_port_clock_probe": "port_clk"}
PROBE_PINS = {"u_write_clock_probe": "wclk", "u_read_clock_probe": "rclk", "u_clock_probe": "clk"}
MACRO_INSTANCE = "u_macro"
WORKLOAD = "+test=workload"


class MissingCount(Exception):
    pass


def run_workload(name, design_path, probe, models, out, jobs):
    design = json.loads(pathlib.Path(design_path).read_text())
    run_out = out / name
    command = [sys.executable, "tools/bench.py", "verilator", "--design", str(design_path), "--out", str(run_out),
               "--jobs", str(jobs), "--only", WORKLOAD, "--models", *models, "--files", *design["files"], str(probe)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(f"release {name}: " + " ".join(result.stdout.split("\n")[-3:-1]).strip())
    if result.returncode != 0:
        raise MissingCount(f"release {name}: the workload run failed, see {run_out}\n{result.stdout}{result.stderr}")
    return run_out / "test=workload.log"


def read_counts(name, log_path):
    """Edges of every macro clock pin and block clock, and the run's duration, from one workload log."""
    if not log_path.exists():
        raise MissingCount(f"release {name}: no log at {log_path}")
    pins = {}
    clocks = {}
    seen = set()
    times = set()
    for line in log_path.read_text().splitlines():
        if not line.startswith("CLOCK_EDGES"):
            continue
        found = re.fullmatch(r"CLOCK_EDGES (\S+) (\d+) (\d+\.\d+)", line.strip())
        if not found:
            raise MissingCount(f"release {name}: cannot read the line '{line}'")
        parts = found.group(1).split(".", 2)
        if len(parts) < 3:
            raise MissingCount(f"release {name}: probe outside the block: {found.group(1)}")
        path = parts[2]
        edges = int(found.group(2))
        times.add(found.group(3))
        if path in seen:
            raise MissingCount(f"release {name}: probe {path} printed twice")
        seen.add(path)
        if path in BLOCK_CLOCKS:
            clocks[BLOCK_CLOCKS[path]] = edges
        elif any(re.fullmatch(pattern, path) for _, pattern, _, _ in GROUPS):
            pins[path] = edges
        else:
            raise MissingCount(f"release {name}: probe {path} belongs to no group")
    if len(times) != 1:
        raise MissingCount(f"release {name}: {len(times)} different end times in {log_path}")
    for clock in BLOCK_CLOCKS.values():
        if clock not in clocks:
            raise MissingCount(f"release {name}: no count of {clock}")
    duration_ns = float(times.pop())
    if duration_ns <= 0:
        raise MissingCount(f"release {name}: the run has no duration")
    groups = {}
    for group, pattern, count, clock in GROUPS:
        members = {path: edges for path, edges in pins.items() if re.fullmatch(pattern, path)}
        if len(members) != count:
            raise MissingCount(f"release {name}: {group} has {len(members)} pin counts, {count} expected")
        groups[group] = members
    return {"duration_ns": duration_ns, "clocks": clocks, "groups": groups}


def group_figures(counts, group, clock):
    members = counts["groups"][group]
    total = sum(members.values())
    per_pin = total / len(members)
    share = per_pin / counts["clocks"][clock]
    milliwatts = total * 2 * ENERGY_PJ / counts["duration_ns"]
    return per_pin, share, milliwatts


def write_annotation(counts, path):
    """One line per macro clock pin for the power report: netlist instance, pin and rising edges."""
    lines = [f"duration_ns {counts['duration_ns']:.3f}"]
    for group, _, _, _ in GROUPS:
        for probe_path, edges in sorted(counts["groups"][group].items()):
            wrapper, probe = probe_path.rsplit(".", 1)
            lines.append(f"{wrapper}.{MACRO_INSTANCE} {PROBE_PINS[probe]} {edges}")
    path.write_text("\n".join(lines) + "\n")


def table(releases):
    names = list(releases)
    header = f"{'group':<14} {'pins':>4}"
    for name in names:
        header += f" | {name + ' edges/pin':>15} {'open':>6} {'mW':>7}"
    if len(names) > 1:
        header += f" | {'change mW':>9}"
    lines = [header, "-" * len(header)]
    totals = {name: 0.0 for name in names}
    for group, _, count, clock in GROUPS:
        line = f"{group:<14} {count:>4}"
        for name in names:
            per_pin, share, milliwatts = group_figures(releases[name], group, clock)
            totals[name] += milliwatts
            line += f" | {per_pin:>15.0f} {100 * share:>5.1f}% {milliwatts:>7.2f}"
        if len(names) > 1:
            first = group_figures(releases[names[0]], group, clock)[2]
            last = group_figures(releases[names[-1]], group, clock)[2]
            line += f" | {last - first:>9.2f}"
        lines.append(line)
    pins = sum(count for _, _, count, _ in GROUPS)
    line = f"{'all pins':<14} {pins:>4}"
    for name in names:
        line += f" | {'':>15} {'':>6} {totals[name]:>7.2f}"
    if len(names) > 1:
        line += f" | {totals[names[-1]] - totals[names[0]]:>9.2f}"
    lines += ["-" * len(header), line, ""]
    for name in names:
        counts = releases[name]
        clocks = counts["clocks"]
        lines.append(f"release {name}: workload of {counts['duration_ns']:.3f} ns, gen_clk {clocks['gen_clk']} edges, "
                     f"port_clk {clocks['port_clk']} edges")
    lines.append(f"power at {ENERGY_PJ} pJ on each rise and each fall of a macro clock pin; 'open' is the share of "
                 "the clock's edges that reach the pin")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Rising edges at every macro clock pin over the workload run, and their power by group.")
    parser.add_argument("--release", nargs=2, action="append", metavar=("NAME", "DESIGN"),
                        help="a release and its design file; the workload runs on its sources with the probe")
    parser.add_argument("--log", nargs=2, action="append", metavar=("NAME", "LOG"),
                        help="a release and the log of a workload run that had the probe, in place of a run")
    parser.add_argument("--probe", default="lp/activity_probe.sv", type=pathlib.Path)
    parser.add_argument("--models", nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--out", default="build/power", type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if bool(args.release) == bool(args.log):
        parser.error("give either --release or --log")

    args.out.mkdir(parents=True, exist_ok=True)
    releases = {}
    try:
        if args.release:
            for name, design_path in args.release:
                log_path = run_workload(name, design_path, args.probe, args.models, args.out, args.jobs)
                releases[name] = read_counts(name, log_path)
        else:
            for name, log_path in args.log:
                releases[name] = read_counts(name, pathlib.Path(log_path))
    except MissingCount as fault:
        print(f"FAIL  {fault}")
        sys.exit(1)

    for name, counts in releases.items():
        write_annotation(counts, args.out / f"macro_clock_edges_{name}.txt")
    text = table(releases)
    (args.out / "macro_clock_activity.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
