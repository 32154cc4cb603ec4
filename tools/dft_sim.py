#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

CELL_MODEL_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
TIMEOUT_S = 600
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def start(top, files, out, threads, options=()):
    for path in files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"missing source {path}")
    command = ["timeout", str(TIMEOUT_S), "poppy", "sim", "--top", top, "--timescale", "1ns/1ps", "--seed", "1",
               "--threads", str(threads), "--build-threads", str(threads), *options, *files]
    with open(out / "sim.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.time()


# VERDICT
# The testbench prints its own verdict. A run without one (a build error, a crash, either time limit) is a
# failure whatever was expected.
def verdict(out, process, started, tag, expect_fail, shown):
    status = process.wait()
    seconds = time.time() - started
    lines = (out / "sim.log").read_text(errors="replace").splitlines()
    passed = any(line.startswith(f"{tag} PASS") for line in lines)
    failed = any(line.startswith(f"{tag} FAIL") for line in lines)
    for line in lines:
        if line.startswith(shown):
            print(f"  {line}")
    if not passed and not failed:
        print("\n".join(f"  {line}" for line in lines[-15:]))
        print(f"{out}: no verdict (exit status {status}) after {seconds:.0f} s")
        return False
    if status == 124:
        print(f"{out}: stopped at the time limit of {TIMEOUT_S} s")
        return False
    clean = passed and not failed and status == 0
    if expect_fail:
        print(f"{out}: {'passed a bad input' if clean else 'refused the bad input, as it must'} ({seconds:.0f} s)")
        return not clean
    print(f"{out}: {'PASS' if clean else 'FAIL'} ({seconds:.0f} s)")
    return clean


def scan(args):
    runs = []
    for case in args.cases or [None]:
        out = args.out / (pathlib.Path(case).stem if case else "placed")
        out.mkdir(parents=True, exist_ok=True)
        prepare = [sys.executable, "tests/scan/chains.py", "--netlist", args.netlist, "--chains", args.chains,
                   "--out", str(out)] + (["--edit", case] if case else [])
        if subprocess.run(prepare).returncode != 0:
            sys.exit(f"{out}: the netlist could not be prepared")
        files = [str(CELL_MODEL_DIR / name) for name in CELL_MODELS] + args.models \
            + [str(out / "netlist.v"), "tests/scan/scan_tb.sv"]
        threads = max(1, args.threads // len(args.cases or [None]))
        process, started = start("scan_tb", files, out, threads, ["-nospecify", f"+incdir+{out}"])
        runs.append((out, process, started))
    results = [verdict(out, process, started, "SCAN-SIM", args.expect_fail, ("chain", "ERROR", "SCAN-SIM"))
               for out, process, started in runs]
    return all(results)


def reset(args):
    sources = list(args.sources)
    if args.replace:
        modules = set(MODULE.findall(pathlib.Path(args.replace).read_text()))
        matches = [index for index, path in enumerate(sources)
                   if set(MODULE.findall(pathlib.Path(path).read_text())) == modules]
        if not modules or len(matches) != 1:
            sys.exit(f"{args.replace}: no single design source holds the same modules")
        print(f"{args.replace} stands in for {sources[matches[0]]}")
        sources[matches[0]] = args.replace
    out = args.out / (pathlib.Path(args.replace).stem if args.replace else "rtl")
    out.mkdir(parents=True, exist_ok=True)
    top = MODULE.search(pathlib.Path(args.bench).read_text()).group(1)
    process, started = start(top, args.models + sources + [args.bench], out, args.threads)
    return verdict(out, process, started, args.tag, args.expect_fail, tuple(args.show) + (args.tag,))


def main():
    parser = argparse.ArgumentParser(description="Scan shift and reset runs in the simulator.")
    commands = parser.add_subparsers(dest="command", required=True)
    scan_parser = commands.add_parser("scan")
    scan_parser.add_argument("--netlist", required=True)
    scan_parser.add_argument("--chains", required=True)
    scan_parser.add_argument("--cases", nargs="*", help="edit files, each run on its own derived netlist")
    reset_parser = commands.add_parser("reset")
    reset_parser.add_argument("--sources", nargs="+", required=True)
    reset_parser.add_argument("--replace", help="a file that stands in for the design source with the same modules")
    reset_parser.add_argument("--bench", default="tests/reset/reset_tb.sv", help="the testbench, whose first module is the top")
    reset_parser.add_argument("--tag", default="RESET-SIM", help="the testbench's verdict word")
    reset_parser.add_argument("--show", nargs="*", default=["INFO", "ERROR"], help="log lines shown, by first word")
    for sub in (scan_parser, reset_parser):
        sub.add_argument("--models", nargs="*", default=[], help="models of macros and of kit cells")
        sub.add_argument("--out", required=True, type=pathlib.Path)
        sub.add_argument("--threads", type=int, default=4)
        sub.add_argument("--expect-fail", action="store_true", help="succeed only if the check refuses the input")
    args = parser.parse_args()
    sys.exit(0 if (scan(args) if args.command == "scan" else reset(args)) else 1)


if __name__ == "__main__":
    main()
