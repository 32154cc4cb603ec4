#!/usr/bin/env python3
"""Write the hand-off rule script from the flow's flow/rules.tcl.

The flow's script reads the level's settings and sources the layout tool's hook for the clock trunk nets, and it
gives the padding command master objects, which OpenROAD refuses. The hand-off script keeps the padding, the
layers and the reserved tracks, names the padded masters, and needs only the design, the kit's LEFs and tracks,
and notch_width and notch_height. The trunk nets' own layer range is the layout tool's command and has no
OpenROAD counterpart, so it stays with the flow; OpenROAD's global router holds every clock net that reaches no
register clock pin to the clock layers that the script sets.
"""
import argparse
import sys

HEADER = ("# Written by scripts/rules_view.py from the block's flow/rules.tcl. Source it once the design and the kit's\n"
          "# LEFs and tracks are read, with the notch's size in notch_width and notch_height (um). Each rule only\n"
          "# tightens what the kit's own files allow.\n")
FLOW_HEADER = "# Sourced by every stage once its database is read. Each rule only tightens what the kit's own files allow.\n"
PADDING = ("lappend dense $master", "lappend dense [$master getName]")
# Paragraphs of the flow's script that the view leaves out, by their first line.
FLOW_ONLY = ("# Clock nets above the leaf buffers, found by their loads", "# CLOCK TRUNKS IN DETAILED ROUTING")
# Nothing in the view may reach for a file, the environment or a setting of the flow.
FORBIDDEN = ("source ", "::env(", "clock_trunk_routing", "CLOCK_ROUTING_HOOK")


def view_text(text):
    if not text.startswith(FLOW_HEADER):
        raise ValueError("the first line is not the flow script's header")
    if text.count(PADDING[0]) != 1:
        raise ValueError(f"'{PADDING[0]}' found {text.count(PADDING[0])} times, not once")
    text = HEADER + text[len(FLOW_HEADER):].replace(*PADDING)

    paragraphs = text.rstrip("\n").split("\n\n")
    for first_line in FLOW_ONLY:
        found = [paragraph for paragraph in paragraphs if paragraph.startswith(first_line)]
        if len(found) != 1:
            raise ValueError(f"{len(found)} paragraphs start with '{first_line}', not one")
        paragraphs.remove(found[0])
    view = "\n\n".join(paragraphs) + "\n"

    for word in FORBIDDEN:
        if word in view:
            raise ValueError(f"the view still holds '{word}'")
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules", help="the flow's rules.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        view = view_text(open(args.rules).read())
    except ValueError as error:
        sys.exit(f"{args.rules}: {error}")
    with open(args.output, "w") as output:
        output.write(view)


if __name__ == "__main__":
    main()
