#!/usr/bin/env python3
"""Routed minus estimated arrival of the top's clock leaves, by strip.

Reads the two files that scripts/clock_leaves.tcl writes (estimate first)
and prints, for each group of leaves under one strip root or clock gate, the
spread of (routed - estimated) mean arrival. Fails when a leaf is in only one
file or a line does not parse.
"""
import collections
import re
import sys


def load(path):
    leaves = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL: {path}:{number} does not parse: {line.strip()}")
            port, net, registers, mean, head = fields
            leaves[net] = (port, int(registers), float(mean))
    if not leaves:
        sys.exit(f"FAIL: {path} lists no leaves")
    return leaves


def group(net):
    name = re.sub(r"^(clknet|clonenet)_([0-9]+_)*(_?leaf_([0-9]+_)?)?", "", net)
    return re.sub(r"\\?\[[0-9]+\\?\]", "[]", name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_leaves.py ESTIMATE ROUTED")
    estimate, routed = load(sys.argv[1]), load(sys.argv[2])
    if set(estimate) != set(routed):
        missing = sorted(set(estimate) ^ set(routed))
        sys.exit(f"FAIL: {len(missing)} leaves in only one file, first {missing[0]}")
    groups = collections.defaultdict(list)
    for net, (port, registers, mean) in estimate.items():
        groups[(port, group(net))].append((routed[net][2] - mean, routed[net][2]))
    print(f"{'port':8} {'leaf group':52} {'leaves':>6} {'routed-estimate ps':>20} {'routed ps':>16}")
    for (port, name), values in sorted(groups.items(), key=lambda item: min(v[0] for v in item[1])):
        deltas = [v[0] for v in values]
        arrivals = [v[1] for v in values]
        print(f"{port:8} {name:52} {len(values):6d} {min(deltas):9.1f} to {max(deltas):6.1f} "
              f"{min(arrivals):7.1f} to {max(arrivals):6.1f}")
    for port in sorted({p for p, _ in groups}):
        arrivals = [routed[n][2] for n in routed if routed[n][0] == port]
        deltas = [routed[n][2] - estimate[n][2] for n in routed if routed[n][0] == port]
        print(f"{port}: {len(arrivals)} leaves routed {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
              f"routed minus estimate {min(deltas):.1f} to {max(deltas):.1f} ps")


if __name__ == "__main__":
    main()
