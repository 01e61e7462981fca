# Piedmont-HHT

The flow heavy-hitter table of a switch ASIC's telemetry slice, in ASAP7 at
1.06 GHz (943 ps). Four packet pipes present one 104-bit flow key each per
cycle. The ingress folds each key into a CRC-40 digest, and six identical
hardened stage partitions (`hht_stage`) keep 6,144 entries of digest and
24-bit count in 48 SRAM macros. Entries displaced from the last stage above a
threshold leave on a 64-bit valid/ready stream. A request/acknowledge
register port on its own clock sets the keys and the threshold and reads the
table and the counters.

![Routed top, six partitions in a row](runs/hht.png)
![Routed partition, two columns of four SRAMs](runs/hht_stage.png)

Both levels of the base revision are routed, filled and streamed to GDS, and
each has had a whole `signoff run`. The design is **not signed off**: both
runs end SIGNOFF OPEN, and every miss is listed in `signoff/pending` with its
figure and cause. The RTL is frozen (see the specification, RTL freeze).

## Targets and results

The partition figures come from the routed partition of commit 9a823d7
(`make stage-cts stage-route stage-finish stage-abstract`, 8 threads) and
its whole `signoff run` at commit 5bf249d. The top figures come from the
top routed at commit TOPCOMMIT on that partition's views and its whole
`signoff run`. Commits after 9a823d7 changed the partition's clock tree,
grid and margins (the second pass in `runs/`), so a rebuild from this
checkout gives a different partition. The run table and records are in
`runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
TOPTABLE

Open items, weaknesses and mutants that survive are listed in
`signoff/pending`, the design review document (Weaknesses found since) and
`runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, `patch` and Python 3. Only SIGNOFF
PASS is signed off. No kit file is kept here.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: generated cases up to date, `signoff` lock, design, bench, coverage (90% of lines and branches) and mutants at both levels, the four-state RTL run and its failing cases, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, a whole `signoff run` of `hht_stage` and then of `hht`, and the own checks below |
| `make all` | `make signoff`, then the routed levels' timing reports and pictures |
| `make stage`, `make top` | one level from synthesis to GDS (the partition with its views) |
| `make own-checks` | scan shift simulation of both routed netlists, the four-state RTL run, layout targets of both levels, flat clock insertion and skew, flat timing |
| `make scan-sim-cases`, `make xprop-case`, `make layout-cases`, `make clock-case`, `make flat-case`, `make flow-cases` | each own check run on its bad inputs, passing only when the check fails |
| `python3 model/gen_cases.py --out tests/cases` | the bench's cases from the reference model |

`REVISION=name` builds and judges another flow revision. Results land in
`build/`, which should be a link to a scratch folder.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM's simulation model |
| `tb/`, `model/`, `tests/cases/` | testbench, scan and four-state benches, cell models written here, Python reference model and case generator, generated cases and the own checks' bad inputs |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | setup, floorplan, pin, grid, scan, clock and ECO scripts for each level |
| `scripts/`, `mk/` | the project's own checks and reports, and their make targets |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | run table, run records, the sign-off figures and layout pictures |
