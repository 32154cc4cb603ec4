"""Hold the final layout's own timing report to met slack and no electrical violation.

Run from the project root on the lines that the final timing stage keeps from its log:
    python3 scripts/check_final_timing.py REPORT
The report must give the worst setup and hold slack; it fails if either is negative, if it names any pin or net
as VIOLATED, or if a line cannot be read. It prints one line and exits 1 on a failure.
"""
import re
import sys


def check(lines):
    slack = {}
    violations = []
    for line in lines:
        line = line.rstrip("\n")
        if not line.strip():
            continue
        found = re.fullmatch(r"worst slack (max|min) (-?[0-9.]+|INF|-INF)", line)
        if found:
            slack[found.group(1)] = float(found.group(2).replace("INF", "inf"))
        elif re.fullmatch(r"tns max (-?[0-9.]+)", line):
            continue
        elif line in ("max slew", "max capacitance", "max fanout"):
            continue
        elif "(VIOLATED)" in line:
            violations.append(line.split()[0])
        else:
            return f"FAIL  final timing: cannot read the line '{line}'"
    missing = [kind for kind in ("max", "min") if kind not in slack]
    if missing:
        return f"FAIL  final timing: no worst slack {' or '.join(missing)} in the report"
    if violations:
        return f"FAIL  final timing: {len(violations)} slew, capacitance or fanout violations: {' '.join(violations)}"
    if min(slack.values()) < 0:
        return f"FAIL  final timing: worst setup slack {slack['max']} ps, hold {slack['min']} ps"
    return f"PASS  final timing: worst setup slack {slack['max']} ps, hold {slack['min']} ps, no electrical violation"


def main():
    with open(sys.argv[1]) as report:
        result = check(report.readlines())
    print(result)
    return 0 if result.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
