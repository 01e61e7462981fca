#!/usr/bin/env python3
"""Hold slack of a routed level's data pins with the flow's parasitics against
sign-off's, endpoint by endpoint, by pin class (make hold-gap)."""
import argparse
import sys

CLASSES = ("SI", "D", "SE", "SRAM")


def read(path):
    slacks = {}
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"FAIL: {path}: first line is not the comment line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: cannot read '{line[:80]}'")
    if not slacks:
        sys.exit(f"FAIL: {path}: no pins")
    return slacks


def pin_class(name):
    pin = name.rsplit("/", 1)[-1]
    if pin in ("SI", "D", "SE"):
        return pin
    return "SRAM"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="listing with sign-off's extraction")
    parser.add_argument("--flow", action="append", required=True, help="NAME=listing with a flow source")
    parser.add_argument("--near", type=float, default=30.0,
                        help="pins whose sign-off slack lies under this many ps are listed apart")
    args = parser.parse_args()
    signoff = read(args.signoff)
    # the listings are in the design's time unit, ps for this platform
    print(f"hold slack at FF, flow source less sign-off, ps; 'near' = sign-off slack under {args.near:g} ps")
    print(f"{'source':8s} {'class':5s} {'pins':>6s} {'mean':>6s} {'p99':>6s} {'max':>6s}"
          f" {'near':>5s} {'n.max':>6s} {'worst pin'}")
    failed = False
    for spec in args.flow:
        name, _, path = spec.partition("=")
        if not path:
            sys.exit(f"FAIL: --flow {spec} is not NAME=listing")
        flow = read(path)
        missing = sorted(set(signoff) - set(flow))
        if missing:
            print(f"FAIL: {name}: {len(missing)} pins timed with sign-off's extraction are missing, first {missing[0]}")
            failed = True
        by_class = {kind: [] for kind in CLASSES}
        for pin, slack in signoff.items():
            if pin in flow:
                by_class[pin_class(pin)].append((flow[pin] - slack, slack, pin))
        for kind in CLASSES:
            rows = by_class[kind]
            if not rows:
                print(f"{name:8s} {kind:5s} {0:6d}")
                continue
            gaps = [row[0] for row in rows]
            near = [row for row in rows if row[1] < args.near]
            worst = max(near) if near else max(rows)
            print(f"{name:8s} {kind:5s} {len(rows):6d} {sum(gaps) / len(gaps):6.1f} {quantile(gaps, 0.99):6.1f}"
                  f" {max(gaps):6.1f} {len(near):5d} {max(near)[0] if near else float('nan'):6.1f} {worst[2]}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
