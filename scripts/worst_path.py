#!/usr/bin/env python3
"""Print the path of least slack of an OpenSTA setup report, short.

Usage: worst_path.py REPORT

Prints the path's start and end points, the cells of its data path from the
startpoint on (the clock tree's cells and the reference register's clock pin
left out) and its slack, for the excerpts in runs/worst_paths.rst. Fails on
a report that holds no path with a slack.
"""
import re
import sys

CLOCK_CELL = re.compile(r"clkpad|clkbuf|strip_clock|stage_clock|clk \(in\)|clock_root|feed|gated_clk|entry_clk|/GCLK|load_slew|/CLK \(")


def main():
    text = open(sys.argv[1]).read()
    best = None
    for path in re.split(r"\n(?=Startpoint:)", text):
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path)
        if path.startswith("Startpoint") and match:
            slack = float(match.group(1))
            if best is None or slack < best[0]:
                best = (slack, path)
    if best is None:
        sys.exit(f"worst_path: FAIL: no path with a slack in {sys.argv[1]}")
    lines = best[1].strip("\n").split("\n")
    out = [line for line in lines[:4] if line.startswith(("Startpoint", "Endpoint", "  "))]
    for line in lines:
        if "data arrival time" in line:
            break
        if re.search(r"[\^v] ", line) and not CLOCK_CELL.search(line):
            out.append(line)
    out.append(next(line for line in lines if "slack (" in line))
    print("\n".join(out))


if __name__ == "__main__":
    main()
