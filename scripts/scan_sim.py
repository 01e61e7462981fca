#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist."""
import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = 6
STAGE_CHAINS = 4
TOP_CHAINS = {24: "clk", 25: "clk", 26: "clk", 27: "reg_clk"}
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_sim: {text}", flush=True)


def plain(name):
    """Instance name as the database writes it, without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_listing(path, bits):
    if not os.path.isfile(path):
        raise CheckError(f"no chain listing {path}")
    chains = {}
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: first line is not the comment line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
        bit, clock, length, names = int(fields[0]), fields[1], int(fields[2]), fields[3:]
        if len(names) != length:
            raise CheckError(f"{path}:{number}: chain {bit} lists {len(names)} flops but a length of {length}")
        if bit in chains:
            raise CheckError(f"{path}:{number}: chain {bit} listed twice")
        chains[bit] = {"clock": clock, "flops": [plain(name) for name in names]}
    if bits is not None and sorted(chains) != sorted(bits):
        raise CheckError(f"{path}: chains {sorted(chains)} listed, {sorted(bits)} expected")
    every = [name for chain in chains.values() for name in chain["flops"]]
    if len(set(every)) != len(every):
        raise CheckError(f"{path}: a flop is listed more than once")
    return chains


def read_netlist(path):
    """Scan flops and hht_stage instances of each module."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = plain(found.group(1))
                if current in modules:
                    raise CheckError(f"{path}: module {current} defined twice")
                modules[current] = {"flops": set(), "stages": []}
                continue
            if current is None:
                continue
            found = SCAN_FLOP.match(line)
            if found:
                modules[current]["flops"].add(plain(found.group(2)))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) == "hht_stage":
                modules[current]["stages"].append(plain(found.group(2)))
    return modules


def check_flops(level, module, chains):
    """The listing must name exactly the scan flops of the module."""
    listed = {name for chain in chains.values() for name in chain["flops"]}
    netlist = module["flops"]
    missing = sorted(listed - netlist)
    unlisted = sorted(netlist - listed)
    say(f"{level}: {len(netlist)} scan flops in the netlist, {sum(len(c['flops']) for c in chains.values())} in the listing")
    if missing:
        raise CheckError(f"{level}: {len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
    if unlisted:
        raise CheckError(f"{level}: {len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")


def open_pin(source, target, instance, pin):
    """Copy a netlist with one pin of one instance left unconnected."""
    with open(source) as netlist:
        lines = netlist.readlines()
    inside = False
    opened = False
    for index, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found and plain(found.group(2)) == instance:
            inside = True
        if inside:
            lines[index], count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}()", line)
            if count:
                opened = True
                break
            if ");" in line:
                break
    if not opened:
        raise CheckError(f"instance {instance} or its {pin} pin not found in {source}")
    with open(target, "w") as netlist:
        netlist.writelines(lines)


def build_icarus(work, sources, defines):
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", os.path.join(work, "scan_tb.vvp")]
    command += [f"-D{define}" for define in defines] + sources
    say("compiling with Icarus")
    run(command, work, "iverilog.log", 1800)
    return ["vvp", "-n", os.path.join(work, "scan_tb.vvp")]


def build_verilator(work, sources, defines, threads):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_tb",
               "--Mdir", objects, "-o", "scan_tb", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-CFLAGS", "-O1"]
    command += [f"-D{define}" for define in defines] + sources
    say(f"compiling with Verilator on {threads} threads")
    run(command, work, "verilator.log", 3600)
    return [os.path.join(objects, "scan_tb")]


def run(command, work, log_name, limit):
    log_path = os.path.join(work, log_name)
    start = time.time()
    try:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")

    # pass the testbench's progress on, and stop a run that hangs
    timer = threading.Timer(limit, process.kill)
    timer.start()
    tail = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            tail = (tail + [line.rstrip()])[-5:]
            if line.startswith("scan_tb:"):
                print(line.rstrip(), flush=True)
    process.wait()
    timer.cancel()
    if time.time() - start >= limit:
        raise CheckError(f"{command[0]} timed out after {limit} s, see {log_path}")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log_path}: " + " | ".join(tail))
    say(f"{os.path.basename(command[0])} took {time.time() - start:.0f} s")
    return log_path


def read_trace(path, cycles, width):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no trace {path}")
    with open(path) as trace:
        rows = trace.read().split()
    if len(rows) != cycles:
        raise CheckError(f"trace {path} has {len(rows)} of {cycles} cycles")
    for row in rows:
        if len(row) != width or set(row) - set("01xzXZ"):
            raise CheckError(f"trace {path}: cannot read '{row}'")
    return ["".join(row[width - 1 - bit].lower() for row in rows) for bit in range(width)]


def measure(sent, seen, window):
    """Delay at which scan_out repeats scan_in, with one inversion a flop."""
    inverted = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(seen) - window + 1):
        reference = inverted if delay % 2 else sent
        if seen[delay:] == reference[:len(seen) - delay]:
            return delay, False
        other = sent if delay % 2 else inverted
        if seen[delay:] == other[:len(seen) - delay]:
            return delay, True
    return None, False


def read_case(path):
    """cut, move or drop a hop of a chain, or open the test enable of a clock gate"""
    if not os.path.isfile(path):
        raise SystemExit(f"scan_sim: no case file {path}")
    with open(path) as case_file:
        text = " ".join(word for line in case_file for word in line.split("#")[0].split())
    patterns = {
        "cut": r"cut chain (\d+) hop (\d+)",
        "move": r"move chain (\d+) hop (\d+) to chain (\d+)",
        "drop": r"drop chain (\d+) hop (\d+)",
    }
    found = re.fullmatch(r"open test enable of (\S+)", text)
    if found:
        # some chain must stop behind a gate whose test enable floats
        return {"kind": "open", "text": f"'{text}'", "gate": found.group(1), "expect": r"^chain \d+\b"}
    for kind, pattern in patterns.items():
        found = re.fullmatch(pattern, text)
        if found:
            numbers = [int(value) for value in found.groups()]
            case = {"kind": kind, "text": f"'{text}'", "chain": numbers[0], "hop": numbers[1]}
            if kind == "move":
                case["target"] = numbers[2]
            # a dropped flop is on no chain, the others fail their own chain
            case["expect"] = "on no chain" if kind == "drop" else rf"^chain {numbers[0]}\b"
            return case
    raise SystemExit(f"scan_sim: cannot read case {path}: '{text}'")


def edit_listing(source, target, case):
    """Copy a chain listing with one flop moved or dropped."""
    chains = read_listing(source, None)
    if case["chain"] not in chains:
        raise CheckError(f"no chain {case['chain']} in {source}")
    flops = chains[case["chain"]]["flops"]
    if not 1 <= case["hop"] <= len(flops):
        raise CheckError(f"hop {case['hop']} outside 1 to {len(flops)}")
    flop = flops.pop(case["hop"] - 1)
    if case["kind"] == "move":
        if case["target"] not in chains:
            raise CheckError(f"no chain {case['target']} in {source}")
        chains[case["target"]]["flops"].append(flop)
    with open(source) as listing:
        header = listing.readline()
    with open(target, "w") as listing:
        listing.write(header)
        for bit in sorted(chains):
            names = chains[bit]["flops"]
            listing.write(f"{bit} {chains[bit]['clock']} {len(names)} {' '.join(names)}\n")
    say(f"{case['kind']} {flop}, hop {case['hop']} of chain {case['chain']}, in the listing copy {target}")


def simulate(args, case):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("trace.txt", "trace_1.txt", "trace_2.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # edit a copy of the level's listing for a bad-input case
    if case and case["kind"] in ("move", "drop"):
        copy = os.path.join(work, "case_" + os.path.basename(args.listing))
        edit_listing(args.listing, copy, case)
        args.listing = copy

    # read the listings and count the scan flops
    netlist = os.path.abspath(args.netlist)
    if args.top == "hht_stage":
        chains = read_listing(args.listing, range(STAGE_CHAINS))
        modules = read_netlist(netlist)
        if "hht_stage" not in modules:
            raise CheckError(f"{netlist} has no module hht_stage")
        check_flops("hht_stage", modules["hht_stage"], chains)
        expected = {bit: (chains[bit]["clock"], len(chains[bit]["flops"]), f"chain {bit}") for bit in chains}
        sources = [netlist]
        stage_netlist = netlist
        stage_chains = chains
    else:
        if not args.stage_netlist or not args.stage_listing:
            raise CheckError("the top needs --stage-netlist and --stage-listing")
        stage_netlist = os.path.abspath(args.stage_netlist)
        stage_chains = read_listing(args.stage_listing, range(STAGE_CHAINS))
        stage_modules = read_netlist(stage_netlist)
        if "hht_stage" not in stage_modules:
            raise CheckError(f"{stage_netlist} has no module hht_stage")
        check_flops("hht_stage", stage_modules["hht_stage"], stage_chains)
        chains = read_listing(args.listing, TOP_CHAINS)
        for bit, clock in TOP_CHAINS.items():
            if chains[bit]["clock"] != clock:
                raise CheckError(f"chain {bit} is listed on {chains[bit]['clock']}, not {clock}")
        modules = read_netlist(netlist)
        if "hht" not in modules:
            raise CheckError(f"{netlist} has no module hht")
        if "hht_stage" in modules:
            raise CheckError(f"{netlist} defines hht_stage itself")
        stages = sorted(modules["hht"]["stages"])
        if stages != [f"u_stage{index}" for index in range(1, STAGES + 1)]:
            raise CheckError(f"hht instantiates hht_stage as {stages}")
        check_flops("hht", modules["hht"], chains)
        expected = {}
        for index in range(STAGES):
            for chain in range(STAGE_CHAINS):
                bit = index * STAGE_CHAINS + chain
                expected[bit] = ("clk", len(stage_chains[chain]["flops"]), f"chain {bit} (u_stage{index + 1} chain {chain})")
        for bit in TOP_CHAINS:
            expected[bit] = (chains[bit]["clock"], len(chains[bit]["flops"]), f"chain {bit}")
        sources = [netlist, stage_netlist]
    total = sum(length for _, length, _ in expected.values())
    say(f"{len(expected)} chains, {total} scan flops")

    # open one pin of a copy for the bad-input case
    if case and case["kind"] in ("cut", "open"):
        if case["kind"] == "cut":
            if case["chain"] not in chains:
                raise CheckError(f"no chain {case['chain']} in the {args.top} listing")
            flops = chains[case["chain"]]["flops"]
            if not 1 <= case["hop"] <= len(flops):
                raise CheckError(f"hop {case['hop']} outside 1 to {len(flops)}")
            instance, pin = flops[case["hop"] - 1], "SI"
        else:
            instance, pin = case["gate"], "SE"
        copy = os.path.join(work, "case_" + os.path.basename(netlist))
        open_pin(netlist, copy, instance, pin)
        sources = [copy if source == netlist else source for source in sources]
        say(f"left {pin} of {instance} open in {copy}")

    # write the pattern
    width = STAGE_CHAINS if args.top == "hht_stage" else len(expected)
    longest = max(length for _, length, _ in expected.values())
    cycles = 2 * longest + args.window
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(pattern[bit][cycle]) for bit in reversed(range(width))) + "\n")
    say(f"shifting {cycles} cycles, twice the longest chain of {longest} and {args.window} more")

    # build and run the simulation
    defines = ["ASAP7_ICG_UNKNOWN_CLOSED"] + (["SCAN_TOP"] if args.top == "hht" else [])
    tb_sources = [os.path.abspath(model) for model in args.models] + sources + [os.path.join(ROOT, "tb/scan/scan_tb.sv")]
    for source in tb_sources:
        if not os.path.isfile(source):
            raise CheckError(f"no source {source}")
    if args.simulator == "icarus":
        binary = build_icarus(work, tb_sources, defines)
        run(binary + [f"+cycles={cycles}", f"+pattern={pattern_path}", f"+trace={os.path.join(work, 'trace.txt')}"],
            work, "sim.log", 3600)
        traces = read_trace(os.path.join(work, "trace.txt"), cycles, width)
    else:
        # Verilator has two states, so run from two random starts and take a
        # bit that differs between them as unknown.
        binary = build_verilator(work, tb_sources, defines, args.threads)
        runs = []
        for seed in (1, 2):
            trace = os.path.join(work, f"trace_{seed}.txt")
            run(binary + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+cycles={cycles}",
                          f"+pattern={pattern_path}", f"+trace={trace}"], work, f"sim_{seed}.log", 3600)
            runs.append(read_trace(trace, cycles, width))
        traces = ["".join(a if a == b else "x" for a, b in zip(first, second)) for first, second in zip(*runs)]

    # compare each chain with its listing
    verdicts = []
    failures = []
    lengths = {}
    for bit in sorted(expected):
        clock, length, name = expected[bit]
        sent = "".join(str(value) for value in pattern[bit])
        seen = traces[bit]
        unknown = [cycle for cycle in range(length, cycles) if seen[cycle] in "xz"]
        delay, inverted = measure(sent, seen, args.window)
        if delay is not None and not inverted and delay == length:
            verdicts.append(f"ok   {name} on {clock}: {length} flops, measured {delay}")
            lengths[bit] = delay
        elif delay is not None and inverted:
            failures.append(f"{name} on {clock}: scan_out follows scan_in after {delay} cycles with the wrong polarity")
        elif delay is not None:
            failures.append(f"{name} on {clock}: measured length {delay}, listed {length}")
        elif unknown:
            failures.append(f"{name} on {clock}: scan_out unknown in {len(unknown)} of the {cycles - length} "
                            f"cycles after the listed length of {length}, first at shift cycle {unknown[0]}")
        else:
            failures.append(f"{name} on {clock}: broken, scan_out does not follow scan_in at any length "
                            f"up to {cycles - args.window}")
    return verdicts, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", choices=["hht_stage", "hht"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--listing", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--stage-netlist", help="hht_stage netlist, for the top")
    parser.add_argument("--stage-listing", help="hht_stage scan_chains.txt, for the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=int, default=256, help="shift cycles checked after the longest chain")
    parser.add_argument("--case", help="bad-input case: the run then passes only if the check fails as the case expects")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    label = args.top
    case = read_case(args.case) if args.case else None
    try:
        verdict_lines, failures = simulate(args, case)
    except CheckError as error:
        failures = [str(error)]
        verdict_lines = []

    for line in verdict_lines:
        print(line, flush=True)
    if case:
        matched = [failure for failure in failures if re.search(case["expect"], failure)]
        for failure in failures:
            say(f"failure: {failure}")
        if matched:
            print(f"SCAN CASE PASS {label}: {case['text']} failed the check as expected")
            return 0
        print(f"SCAN CASE FAIL {label}: {case['text']} did not fail the check as expected")
        return 1
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", flush=True)
        print(f"SCAN FAIL {label}: {len(failures)} failures")
        return 1
    print(f"SCAN PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
