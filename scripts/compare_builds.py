#!/usr/bin/env python3
"""Compare two builds of one level: netlists, layout and sign-off figures.

Each build is an ORFS results folder. The synthesized and final netlists are
compared line by line (comment lines left out), the final DEF by its cells
(master, place and orientation), its nets (each net's text) and its supply
nets, and, when both sign-off reports are given, every figure of the two
runs except run times. Any difference, or a missing file, fails.
"""
import argparse
import hashlib
import json
import os
import re
import sys

NETLISTS = ("1_2_yosys.v", "6_final.v")
LAYOUT = "6_final.def"


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_lines(path):
    return [line.rstrip() for line in read(path).splitlines()
            if line.strip() and not line.lstrip().startswith("//")]


def def_sections(path):
    """Cells, nets and supply nets of a DEF, each keyed by name."""
    text = read(path)
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        entries = {}
        for item in match.group(1).split(";"):
            item = " ".join(item.split())
            if not item.startswith("- "):
                continue
            key = item.split()[1]
            entries[key] = hashlib.sha256(item.encode()).hexdigest()
        sections[name] = entries
    return sections


def compare_maps(label, before, after):
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(key for key in set(before) & set(after) if before[key] != after[key])
    if added or removed or changed:
        example = (changed or added or removed)[0]
        print(f"DIFFERENT {label}: {len(changed)} changed, {len(added)} added, "
              f"{len(removed)} removed of {len(before)} (first: {example})")
        return False
    print(f"SAME {label}: {len(before)} entries")
    return True


def figures(path):
    report = json.loads(read(path))
    if "figures" not in report or "verdict" not in report:
        raise ValueError(f"{path}: no figures or verdict")
    values = {key: value for key, value in report["figures"].items()
              if not key.endswith("_s") and "seconds" not in key}
    values["verdict"] = report["verdict"]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="results folder of the earlier build")
    parser.add_argument("--after", required=True, help="results folder of the rebuild")
    parser.add_argument("--before-report", help="sign-off report.json of the earlier build")
    parser.add_argument("--after-report", help="sign-off report.json of the rebuild")
    args = parser.parse_args()

    same = True
    try:
        for name in NETLISTS:
            before = netlist_lines(os.path.join(args.before, name))
            after = netlist_lines(os.path.join(args.after, name))
            if before == after:
                print(f"SAME netlist {name}: {len(before)} lines")
            else:
                only_before = len(set(before) - set(after))
                only_after = len(set(after) - set(before))
                print(f"DIFFERENT netlist {name}: {only_before} lines only before, {only_after} only after")
                same = False
        before = def_sections(os.path.join(args.before, LAYOUT))
        after = def_sections(os.path.join(args.after, LAYOUT))
        for section in before:
            same &= compare_maps(f"layout {section.lower()}", before[section], after[section])
        if bool(args.before_report) != bool(args.after_report):
            print("FAIL: give both sign-off reports or neither")
            return 1
        if args.before_report:
            same &= compare_maps("sign-off figures",
                                 {key: repr(value) for key, value in figures(args.before_report).items()},
                                 {key: repr(value) for key, value in figures(args.after_report).items()})
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    print("PASS: the builds are the same" if same else "FAIL: the builds differ")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
