#!/usr/bin/env python3
"""Print a design's RTL files as absolute paths, for the flow's configuration."""
import argparse
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def files(design):
    return json.load(open(os.path.join(ROOT, "designs", design + ".json")))["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--without", help="leave out this design's files")
    parser.add_argument("--keep", nargs="*", default=[], help="files to keep all the same")
    args = parser.parse_args()
    left_out = set(files(args.without)) - set(args.keep) if args.without else set()
    print(" ".join(os.path.join(ROOT, name) for name in files(args.design) if name not in left_out))


if __name__ == "__main__":
    main()
