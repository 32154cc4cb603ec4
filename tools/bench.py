#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys
import time


def run_name(plusargs):
    """Log name of a run; a folder in a plusarg becomes part of the name, not a subfolder."""
    return ",".join(word.lstrip("+") for word in plusargs.split()).replace("/", "_")


def bench_result(log_text, returncode):
    lines = [line for line in log_text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if returncode != 0:
        return "FAIL", f"exit code {returncode}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", next(line for line in lines if line.startswith("BENCH FAIL"))
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "FAIL", "no BENCH PASS line"
    if any("%Error" in line or "Assertion failed" in line for line in lines):
        return "FAIL", "error message in the log"
    return "PASS", ""


def figures(log_text):
    return [line.split(None, 1)[1] for line in log_text.splitlines() if line.startswith("FIGURE ")]


def main():
    parser = argparse.ArgumentParser(description="Run the testbench's runs in Verilator or in Poppy.")
    parser.add_argument("simulator", choices=["verilator", "poppy"])
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--out", default="build/sim", type=pathlib.Path)
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--run", action="append", help="plusargs of a run in place of the design's runs; "
                                                       "may be given more than once")
    parser.add_argument("--files", nargs="+", help="design sources in place of design.json's")
    parser.add_argument("--models", nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    bench = design["bench"]
    sources = args.models + (args.files or design["files"]) + bench["files"]
    include_dirs = (design.get("inc") or []) + (bench.get("inc") or [])
    defines = bench.get("defines") or {}
    if isinstance(defines, list):
        defines = dict(item.split("=", 1) if "=" in item else (item, None) for item in defines)
    timescale = bench.get("timescale") or "1ns/1ps"
    period_ns = design["clocks"][0]["period_ns"]
    runs = [entry for entry in (args.run or bench["plusargs"]) if not args.only or args.only in entry]
    if not runs:
        sys.exit(f"no run matches {args.only!r}")
    for path in sources:
        if not pathlib.Path(path).exists():
            sys.exit(f"missing source {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    define_options = [f"+define+{name}" + (f"={value}" if value is not None else "") for name, value in
                      defines.items()]

    # BUILD
    if args.simulator == "verilator":
        build_dir = args.out / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.jobs), "--timescale", timescale,
                   "--top-module", bench["top"], "-Mdir", str(build_dir)] \
            + [f"-I{path}" for path in include_dirs] + define_options + sources
        started = time.time()
        built = subprocess.run(command, capture_output=True, text=True)
        (args.out / "build.log").write_text(built.stdout + built.stderr)
        if built.returncode != 0:
            print(built.stdout[-3000:] + built.stderr[-3000:])
            sys.exit(f"build failed, see {args.out / 'build.log'}")
        print(f"built in {time.time() - started:.1f} s")
        simulate = [str(build_dir / f"V{bench['top']}")]
    else:
        simulate = ["poppy", "sim", "--top", bench["top"], "--timescale", timescale, "--cache",
                    str(args.out / "cache")] + [f"+incdir+{path}" for path in include_dirs] + define_options \
            + sources

    # RUNS
    failed = 0
    total = 0.0
    rows = []
    for entry in runs:
        name = run_name(entry)
        command = simulate + entry.split() + [f"+period_ns={period_ns:.3f}"]
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.time() - started
        total += seconds
        log_text = result.stdout + result.stderr
        (args.out / f"{name}.log").write_text(" ".join(command) + "\n" + log_text)
        verdict, reason = bench_result(log_text, result.returncode)
        failed += verdict != "PASS"
        rows.append((name, verdict, seconds, "; ".join(figures(log_text)), reason))

    width = max(len(row[0]) for row in rows)
    for name, verdict, seconds, shown, reason in rows:
        print(f"{name:<{width}}  {verdict}  {seconds:6.2f} s  {shown}  {reason}".rstrip())
    print(f"{len(rows) - failed} passed, {failed} failed, {total:.1f} s in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
