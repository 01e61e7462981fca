"""Mean clock arrival of the partitions' lane registers in a flat clock report.

Reads the report of scripts/clock_tree.tcl and prints the mean of the six
"clk group u_stageN lanes" means, in ps, for the top's clock balancing target (make top-balance).
A second argument, when given and not empty, is printed instead. Exits 1
when the report is missing or does not hold exactly one lane group for each
of the six partitions.

With --pins first, prints instead the mean of the six partitions' clock
port arrivals ("clk u_stageN clock port at X ps"), for the trunk's shift in
make top-balance (TOP_TRUNK_FLAT_TARGET), and exits 1 unless the report
gives each of the six once.

With --hops first, prints instead the earliest and latest lane registers of
u_stage1 and of u_stage6 ("lo1 hi1 lo6 hi6", ps), for the windows of the
top's hop leaves in make top-balance (TOP_BALANCE_HOPS), and exits 1 unless
the report gives both groups once.
"""
import re
import sys


def read_report(path):
    """The report's text, or None after saying why it could not be read."""
    try:
        return open(path).read()
    except OSError as error:
        print(f"lane_mean: no report: {error}", file=sys.stderr)
        return None


def pins(path):
    text = read_report(path)
    if text is None:
        return 1
    times = {}
    for stage, time in re.findall(r"^clk (u_stage\d) clock port at ([0-9.]+) ps,", text, re.M):
        if stage in times:
            print(f"lane_mean: {stage} clock port listed twice", file=sys.stderr)
            return 1
        times[stage] = float(time)
    if sorted(times) != [f"u_stage{n}" for n in range(1, 7)]:
        print(f"lane_mean: clock ports of {sorted(times)} found, not of u_stage1 to u_stage6", file=sys.stderr)
        return 1
    print(f"{sum(times.values()) / len(times):.1f}")
    return 0


def hops(path):
    text = read_report(path)
    if text is None:
        return 1
    bounds = {}
    pattern = r"^clk group (u_stage[16]) lanes, \d+ registers, ([0-9.]+) to ([0-9.]+) ps,"
    for stage, low, high in re.findall(pattern, text, re.M):
        if stage in bounds:
            print(f"lane_mean: {stage} lanes listed twice", file=sys.stderr)
            return 1
        bounds[stage] = (float(low), float(high))
    if sorted(bounds) != ["u_stage1", "u_stage6"]:
        print(f"lane_mean: lane groups of {sorted(bounds)} found, not of u_stage1 and u_stage6", file=sys.stderr)
        return 1
    print(" ".join(f"{value:.1f}" for stage in ("u_stage1", "u_stage6") for value in bounds[stage]))
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] in ("--pins", "--hops"):
        if len(sys.argv) != 3:
            print(f"lane_mean: {sys.argv[1]} takes one report", file=sys.stderr)
            return 1
        return (pins if sys.argv[1] == "--pins" else hops)(sys.argv[2])
    if len(sys.argv) > 2 and sys.argv[2].strip():
        print(float(sys.argv[2]))
        return 0
    try:
        text = open(sys.argv[1]).read()
    except (IndexError, OSError) as error:
        print(f"lane_mean: no report: {error}", file=sys.stderr)
        return 1
    means = {}
    for stage, mean in re.findall(r"^clk group (u_stage\d) lanes, \d+ registers, .*?, mean ([0-9.]+),", text, re.M):
        if stage in means:
            print(f"lane_mean: {stage} lanes listed twice", file=sys.stderr)
            return 1
        means[stage] = float(mean)
    if sorted(means) != [f"u_stage{n}" for n in range(1, 7)]:
        print(f"lane_mean: lane groups of {sorted(means)} found, not of u_stage1 to u_stage6", file=sys.stderr)
        return 1
    print(f"{sum(means.values()) / len(means):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
