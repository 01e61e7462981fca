#!/usr/bin/env python3
"""Cell count of a synthesized netlist."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py SYNTH_STAT")
    text = open(sys.argv[1]).read()

    # take the last design summary, which is the top with its children
    cells = {}
    for match in re.finditer(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(\S+_ASAP7_75t_\w+|fakeregfile_\w+|hht_\w+)\s*$", text, re.M):
        count, name = int(match.group(1)), match.group(2)
        cells[name] = count
    area = re.findall(r"Chip area for (?:top )?module '?\\?(\S+?)'?:\s+([\d.]+)", text)
    if not cells:
        sys.exit(f"no cells found in {sys.argv[1]}")

    groups = {"flops": 0, "clock gates": 0, "macros": 0, "buffers and inverters": 0, "ties": 0, "logic": 0}
    for name, count in cells.items():
        if name.startswith(("DFF", "SDF")):
            groups["flops"] += count
        elif name.startswith("ICG"):
            groups["clock gates"] += count
        elif name.startswith(("fakeregfile", "hht_")):
            groups["macros"] += count
        elif name.startswith(("BUF", "INV", "HB")):
            groups["buffers and inverters"] += count
        elif name.startswith("TIE"):
            groups["ties"] += count
        else:
            groups["logic"] += count
    total = sum(groups.values())

    print(f"cells {total}")
    for group, count in groups.items():
        print(f"  {group:24s} {count}")
    for module, value in area[-1:]:
        print(f"area {value} um2 ({module})")


if __name__ == "__main__":
    main()
