#!/usr/bin/env python3
"""Floorplan, layout and scan checks of a placed or routed database"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The floorplan's targets. The partition was sized at 44% of its first
# synthesis, and the aging revision must fit near 47%, so a synthesis that
# leaves the band means the outline needs another look.
STAGE_SIZING_UTILIZATION = (0.40, 0.47)
PLACED_UTILIZATION_MAX = 0.55
TOP_STRIP_UTILIZATION_MAX = 0.65
SLVT_SHARE_MAX = 0.28
CHANNEL_MAX_UM = 12.0
TOP_ASPECT = (1.8, 2.3)
PIN_SIDES = {
    "hht_stage": [("lane_in_", "west"), ("lane_out_", "east"), ("cfg_", "north"), ("clk", "north"),
                  ("rst_n", "north"), ("epoch", "north"), ("stage_first", "north"), ("scan_", "south")],
    "hht": [("desc_", "west"), ("exp_", "east"), ("reg_", "north"), ("clk", "north"),
            ("rst_n", "north"), ("scan_", "south")],
}
SIGNAL_PIN_LAYERS = {"hht_stage": {"M4", "M5"}, "hht": {"M4", "M5", "M6", "M7"}}
SUPPLY_PIN_LAYER = {"hht_stage": "M6", "hht": "M9"}
TOP_ROUTING_LAYER = {"hht_stage": "M6", "hht": "M7"}


class Checker:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_facts(odb, settings):
    with tempfile.TemporaryDirectory() as scratch:
        facts = os.path.join(scratch, "facts.json")
        env = dict(os.environ, FACTS_ODB=odb, FACTS_JSON=facts,
                   FACTS_HALO_X=settings.get("MACRO_ROWS_HALO_X", "0"),
                   FACTS_HALO_Y=settings.get("MACRO_ROWS_HALO_Y", "0"))
        script = os.path.join(ROOT, "scripts", "floorplan_facts.tcl")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True)
        if result.returncode or not os.path.exists(facts):
            sys.exit(f"{result.stdout}\n{result.stderr}\nFAIL: reading {odb} failed")
        return json.load(open(facts))


def synthesized_cell_area(path):
    """Standard-cell area of a synthesis, macros taken out by their Liberty area."""
    text = open(path).read()
    total = float(re.findall(r"Chip area for (?:top )?module \S+:\s+([\d.]+)", text)[-1])
    macros = 0.0
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(fakeregfile_\w+)\s*$", text, re.M):
        liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", name + ".lib")
        macros += int(count) * float(re.search(r"area\s*:\s*([\d.]+)", open(liberty).read()).group(1))
    return total - macros


def side_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + 1e-3:
        return "west"
    if x1 >= die[2] - 1e-3:
        return "east"
    if y1 >= die[3] - 1e-3:
        return "north"
    if y0 <= die[1] + 1e-3:
        return "south"
    return "inside"


def check_pins(check, facts, level):
    die = facts["die"]
    signal = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    wrong_side = []
    for pin in signal:
        for prefix, side in PIN_SIDES[level]:
            if pin["name"].startswith(prefix):
                if side_of(pin["box"], die) != side:
                    wrong_side.append(pin["name"])
                break
    check.expect(not wrong_side, f"every signal pin on its edge ({len(wrong_side)} not: {wrong_side[:5]})")
    layers = {pin["layer"] for pin in signal}
    check.expect(layers <= SIGNAL_PIN_LAYERS[level], f"signal pins on {sorted(layers)}")
    supply = {pin["layer"] for pin in facts["pins"] if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply == {SUPPLY_PIN_LAYER[level]}, f"supply pins on {sorted(supply)}")

    clock = [pin for pin in signal if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    check.expect(len(clock) == 1 and abs((clock[0]["box"][0] + clock[0]["box"][2]) / 2 - middle) < 0.05,
                 "clk at the middle of the north edge")
    if level == "hht_stage":
        height = {}
        for pin in signal:
            match = re.match(r"lane_(in|out)_(\w+)", pin["name"])
            if match:
                height.setdefault(match.group(2), {})[match.group(1)] = (pin["box"][1] + pin["box"][3]) / 2
        skewed = [name for name, sides in height.items() if abs(sides.get("in", -1) - sides.get("out", -2)) > 1e-3]
        check.expect(not skewed, f"lane_in_ and lane_out_ bits at matching heights ({len(skewed)} not)")


def check_stage_macros(check, facts):
    banks = {}
    for macro in facts["macros"]:
        match = re.search(r"bank[^0-9]*(\d+)", macro["name"])
        if match:
            banks[int(match.group(1))] = macro
    check.expect(sorted(banks) == list(range(8)), f"eight bank SRAMs ({sorted(banks)})")
    if len(banks) != 8:
        return
    die = facts["die"]
    middle = (die[0] + die[2]) / 2
    for bank, macro in sorted(banks.items()):
        x0, y0, x1, y1 = macro["box"]
        expected = "R0" if bank < 4 else "MY"
        west = x1 <= middle + 0.5
        check.expect(macro["orient"] == expected and west == (bank < 4) and macro["status"] in ("FIRM", "LOCKED"),
                     f"bank {bank} {macro['orient']} {macro['status']} {'west' if west else 'east'} of the middle")
    west_edge = max(banks[b]["box"][2] for b in range(4))
    east_edge = min(banks[b]["box"][0] for b in range(4, 8))
    check.expect(0 <= east_edge - west_edge < 1.0, f"columns back to back ({east_edge - west_edge:.3f} um apart)")


def check_top_macros(check, facts):
    stages = sorted((m for m in facts["macros"] if m["master"] == "hht_stage"), key=lambda m: m["name"])
    check.expect(len(stages) >= 6, f"{len(stages)} stage partitions")
    order = sorted(stages, key=lambda m: int(re.search(r"(\d+)", m["name"]).group(1)))
    xs = [m["box"][0] for m in order]
    check.expect(xs == sorted(xs), "partitions west to east in stage order")
    ys = {round(m["box"][1], 3) for m in order}
    check.expect(len(ys) == 1, "partitions in one row")
    channels = [order[i + 1]["box"][0] - order[i]["box"][2] for i in range(len(order) - 1)]
    check.expect(all(0 < c <= CHANNEL_MAX_UM + 1e-3 for c in channels),
                 f"channels {[round(c, 2) for c in channels]} um, at most {CHANNEL_MAX_UM}")
    check.expect(all(m["orient"] == "R0" and m["status"] in ("FIRM", "LOCKED") for m in order),
                 "partitions fixed and unmirrored")
    die = facts["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"die aspect {aspect:.2f}, long side east-west")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's flow config.mk")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--synth-stat", help="Yosys statistics of the first synthesis")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"FAIL: no database at {args.odb}")
    settings = read_settings(args.config)
    level = settings["DESIGN_NAME"]
    print(f"Checking {args.odb} against {args.config}")
    facts = read_facts(args.odb, settings)
    check = Checker()

    print("outline and utilization")
    die, core = facts["die"], facts["core"]
    check.expect(" ".join(settings["DIE_AREA"].split()) == " ".join(f"{v:g}" for v in die),
                 f"die {die} as set")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = facts["area"]
    if level == "hht_stage" and args.synth_stat:
        sizing = (synthesized_cell_area(args.synth_stat) + area["macro"]) / core_area
        low, high = STAGE_SIZING_UTILIZATION
        check.expect(low <= sizing <= high, f"synthesis at {sizing:.1%} of the core, within {low:.0%} to {high:.0%}")
    cell_area = area["logic"] + area["flop"] + area["physical"]
    if level == "hht_stage":
        utilization = (cell_area + area["macro"]) / core_area
        check.expect(utilization <= PLACED_UTILIZATION_MAX,
                     f"utilization {utilization:.1%} of the core, at most {PLACED_UTILIZATION_MAX:.0%}")
        print(f"  info  utilization is cells and SRAMs over the core: ({cell_area:.0f} + {area['macro']:.0f}) / {core_area:.0f} um2")
        print(f"  info  cells alone fill {cell_area / facts['row_area']:.1%} of the {facts['row_area']:.0f} um2 of rows"
              " (the core less SRAMs and keep-outs)")
    else:
        utilization = cell_area / facts["row_area"]
        check.expect(utilization <= TOP_STRIP_UTILIZATION_MAX,
                     f"strip utilization {utilization:.1%} of {facts['row_area']:.0f} um2 of rows, at most {TOP_STRIP_UTILIZATION_MAX:.0%}")
    if facts["count"]["fill"]:
        print(f"  info  {facts['count']['fill']} filler and decap cells ({area['fill']:.0f} um2) left out")
    check.expect(facts["count"]["unplaced"] == 0, f"{facts['count']['unplaced']} unplaced cells")

    print("macros and keep-outs")
    if level == "hht_stage":
        check_stage_macros(check, facts)
    else:
        check_top_macros(check, facts)
    check.expect(facts["rows_in_halo"] == 0, f"{facts['rows_in_halo']} rows reach into a macro keep-out")
    if args.global_placement:
        print(f"  note  {facts['in_halo_count']} cells in a keep-out before legalization")
    else:
        check.expect(facts["in_halo_count"] == 0,
                     f"{facts['in_halo_count']} cells in a macro keep-out {facts['in_halo'][:3]}")

    print("pins and layers")
    check_pins(check, facts, level)
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER[level],
                 f"signals routed up to {settings.get('MAX_ROUTING_LAYER')}")

    print("scan and threshold voltage")
    count = facts["count"]
    check.expect(count["plain_flop"] == 0 and count["scan_flop"] > 0,
                 f"{count['scan_flop']} scan flops, {count['plain_flop']} without scan")
    check.expect(facts["scan_enable_open"] == 0, f"{facts['scan_enable_open']} scan flops with SE open")
    cells = count["logic"] + count["flop"]
    check.expect(count["slvt"] <= SLVT_SHARE_MAX * cells,
                 f"SLVT {count['slvt']} of {cells} cells ({count['slvt'] / max(cells, 1):.1%}), at most {SLVT_SHARE_MAX:.0%}")
    if facts["scan_in_unstitched"]:
        print(f"  note  {facts['scan_in_unstitched']} scan flops not yet on a chain (SI on its own QN or D)")

    if check.failures:
        print(f"FAIL: {check.failures} of {check.count} checks failed on {args.odb}")
    else:
        print(f"PASS: {check.count} checks on {args.odb}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
