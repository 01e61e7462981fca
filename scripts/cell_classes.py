#!/usr/bin/env python3
"""Count a routed netlist's cells by class."""
import argparse
import re
import sys

# instance name prefixes that the flow and the clock scripts give
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "clkpad_", "sram_clock_buffer", "stage_clock_", "strip_clock_", "clone_")
REPAIR_PREFIXES = ("place", "rebuffer", "wire", "detour_", "input", "output", "split", "clone", "max_cap", "max_length", "load_slew")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")


def classify(master, name):
    name = name.lstrip("\\")
    if PHYSICAL.match(master):
        return "physical"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(CLOCK_PREFIXES) and not name.startswith("clone_") or re.match(r"clone_\d+_strip_clock_root", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if master.startswith("SDF"):
        return "scan flops"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", help="count this module only")
    args = parser.parse_args()

    counts = {}
    module = None
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if args.module and module != args.module:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master, name = match.groups()
            if not master.endswith(("_L", "_SL", "_R")) and master not in ("fakeregfile_128x64", "hht_stage"):
                continue
            kind = "macros" if master in ("fakeregfile_128x64", "hht_stage") else classify(master, name)
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        sys.exit(f"FAIL: no cells read from {args.netlist}")
    total = sum(value for key, value in counts.items() if key not in ("physical", "macros"))
    for kind in ("logic", "scan flops", "clock gates", "clock tree", "hold buffers", "repair buffers", "macros", "physical"):
        print(f"{kind:16s} {counts.get(kind, 0):7d}")
    print(f"{'cells':16s} {total:7d}  (without macros and physical cells)")


if __name__ == "__main__":
    main()
