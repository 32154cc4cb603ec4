#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LATENCY_LINE = re.compile(r"INFO first-beat latency: ([0-9]+) to ([0-9]+) port cycles after the buffer write of the "
                          r"last beat, ([0-9]+) frames, ([0-9]+) of 16 phase bins")
LIMIT_LINE = re.compile(r"\s*localparam int LATENCY_LIMIT = ([0-9]+);")

# EXIT STATUS
MET = 0
OVER_LIMIT = 1
NOT_JUDGED = 2


def bench_limit(command):
    """LATENCY_LIMIT of the bench among the sources on the run's command line."""
    limits = []
    for word in command.split():
        path = pathlib.Path(word)
        if not word.endswith(".sv") or not path.is_file():
            continue
        for line in path.read_text().splitlines():
            found = LIMIT_LINE.match(line)
            if found:
                limits.append((word, int(found.group(1))))
    if len(limits) != 1:
        named = ", ".join(f"{path} ({limit})" for path, limit in limits) or "none"
        raise ValueError(f"expected one LATENCY_LIMIT among the run's sources, found {named}")
    return limits[0]


def judge(log_path, frames):
    if not log_path.is_file():
        return NOT_JUDGED, f"no log {log_path}"
    lines = log_path.read_text(errors="replace").splitlines()
    if not lines:
        return NOT_JUDGED, f"empty log {log_path}"
    try:
        bench, limit = bench_limit(lines[0])
    except ValueError as error:
        return NOT_JUDGED, str(error)

    # CONTENT
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return NOT_JUDGED, f"the bench failed the run: {failures[0]}"
    if "BENCH PASS" not in lines:
        return NOT_JUDGED, "the run printed no BENCH PASS line"

    # LATENCY
    latency_lines = [line for line in lines if line.startswith("INFO first-beat latency")]
    if not latency_lines:
        return NOT_JUDGED, "the run printed no first-beat latency line"
    if len(latency_lines) > 1:
        return NOT_JUDGED, f"{len(latency_lines)} first-beat latency lines, where one is expected"
    found = LATENCY_LINE.fullmatch(latency_lines[0].strip())
    if not found:
        return NOT_JUDGED, f"cannot read the line '{latency_lines[0]}'"
    best, worst, count = (int(found.group(index)) for index in (1, 2, 3))
    measured = f"first beat {best} to {worst} port cycles after the buffer write, {count} frames, limit {limit} ({bench})"
    if count != frames:
        return NOT_JUDGED, f"{measured}: {count} frames timed, where {frames} are expected"
    if worst > limit:
        return OVER_LIMIT, f"{measured}: {worst} is over the limit"
    return MET, measured


def main():
    parser = argparse.ArgumentParser(description="Hold a bench run's first-beat latency to its bench's limit.")
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--frames", type=int, required=True, help="frames that the run times")
    args = parser.parse_args()
    status, message = judge(args.log, args.frames)
    print(f"{'PASS' if status == MET else 'FAIL'}  {args.log.name}: {message}")
    sys.exit(status)


if __name__ == "__main__":
    main()
