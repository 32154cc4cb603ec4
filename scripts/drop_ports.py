"""Copy a flat Verilog netlist with some output ports turned into inner wires."""
import re
import sys


def drop(text, names):
    head = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head[1].split(",")]
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
    return text


if __name__ == "__main__":
    source, names = sys.argv[1], sys.argv[2:]
    sys.stdout.write(drop(open(source).read(), names))
