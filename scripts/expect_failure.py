#!/usr/bin/env python3
"""Bad-input case of a check"""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="case name")
    parser.add_argument("--expect", required=True, help="regular expression of the failing line")
    parser.add_argument("--log", required=True, help="file for the check's output")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the check, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"FAIL: case {args.name}, no command given")

    print(f"case {args.name}: running {' '.join(command)}", flush=True)
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: case {args.name}, the check ran past {args.timeout:.0f} s (log {args.log})")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL: case {args.name}, the check could not start: {error}")
        sys.exit(1)

    text = open(args.log, errors="replace").read()
    match = re.search(args.expect, text, re.M)
    if result.returncode == 0:
        print(f"FAIL: case {args.name}, the check passed on the bad input (log {args.log})")
        sys.exit(1)
    if not match:
        print("\n".join(text.splitlines()[-15:]))
        print(f"FAIL: case {args.name}, the check failed (exit {result.returncode}) but without /{args.expect}/ (log {args.log})")
        sys.exit(1)
    line = text[text.rfind("\n", 0, match.start()) + 1:].splitlines()[0].strip()
    print(f"PASS: case {args.name} failed as expected: {line}")


if __name__ == "__main__":
    main()
