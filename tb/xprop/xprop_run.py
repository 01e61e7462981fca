#!/usr/bin/env python3
"""Four-state simulation of the RTL top after reset."""
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = ["tb/models/asap7_icg.sv", "rtl/models/fakeregfile_128x64.sv"]
BENCH = "tb/xprop/xprop_tb.sv"


class CheckError(Exception):
    pass


def say(text):
    print(f"xprop: {text}", flush=True)


def run(command, log_path, limit, echo=False):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        try:
            output, _ = process.communicate(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{command[0]} timed out after {limit} s")
        log.write(output)
    if echo:
        for line in output.splitlines():
            if line.startswith("xprop_tb:"):
                print(line, flush=True)
    if process.returncode != 0:
        tail = " | ".join(output.splitlines()[-5:])
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log_path}: {tail}")
    return output


def sources(work, patch):
    listing = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/sources.py"), "hht"],
                             capture_output=True, text=True)
    files = listing.stdout.split()
    if listing.returncode != 0 or not files:
        raise CheckError("scripts/sources.py gave no RTL files")
    if not patch:
        return files

    # patch a copy of the RTL, never the sources themselves
    copy = os.path.join(work, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    copied = []
    for path in files:
        relative = os.path.relpath(path, ROOT)
        target = os.path.join(copy, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        copied.append(target)
    with open(patch) as patch_file:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy], stdin=patch_file,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    say(f"applied {os.path.relpath(patch, ROOT)} to a copy in {copy}")
    return copied


def simulate(work, patch):
    os.makedirs(work, exist_ok=True)
    files = sources(work, patch)
    binary = os.path.join(work, "xprop_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "xprop_tb", "-o", binary]
    command += [os.path.join(ROOT, path) for path in MODELS] + files + [os.path.join(ROOT, BENCH)]
    say(f"compiling {len(files)} RTL files with Icarus")
    run(command, os.path.join(work, "iverilog.log"), 600)
    say("running")
    output = run(["vvp", "-n", binary], os.path.join(work, "sim.log"), 600, echo=True)
    verdicts = [line for line in output.splitlines() if line.startswith(("XPROP PASS", "XPROP FAIL"))]
    if len(verdicts) != 1:
        raise CheckError(f"the testbench gave {len(verdicts)} verdicts, see {os.path.join(work, 'sim.log')}")
    return verdicts[0], output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--patch", help="bad-input case: a patch to a copy of the RTL")
    parser.add_argument("--expect", help="with --patch, the control output that must be found unknown")
    args = parser.parse_args()
    if args.patch and not args.expect:
        parser.error("--patch needs --expect")

    try:
        verdict, output = simulate(os.path.abspath(args.work), args.patch)
    except CheckError as error:
        say(str(error))
        print("XPROP CASE FAIL: the check did not run" if args.patch else f"XPROP FAIL {error}")
        return 1

    if not args.patch:
        print(verdict)
        return 0 if verdict.startswith("XPROP PASS") else 1
    named = f": {args.expect} is "
    if verdict.startswith("XPROP FAIL") and any(named in line for line in output.splitlines()):
        say(f"the check reported: {verdict}")
        print(f"XPROP CASE PASS: {os.path.basename(args.patch)} left {args.expect} unknown, and the check failed")
        return 0
    say(f"the check reported: {verdict}")
    print(f"XPROP CASE FAIL: {os.path.basename(args.patch)} did not fail the check on {args.expect}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
