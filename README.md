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

Both levels of the base revision are routed, filled and streamed to GDS,
and each has had a whole `signoff run`. The design is **not signed off**.
The partition's run ends SIGNOFF OPEN with every miss in `signoff/pending`.
The top's whole run found 23 checks passing (DRC, LVS, equivalence, RTL
match, gate simulation and mutants among them) and misses in crossings, ir,
slack, clocks and electrical. Those rows were written into `signoff/pending`
while that run went on, so it ends SIGNOFF FAIL; a run of those five checks
alone (`--only`) afterwards finds each of them OPEN. The RTL is frozen (see the
specification, RTL freeze).

## Targets and results

The partition figures come from the routed partition of commit 9a823d7
(`make stage-cts stage-route stage-finish stage-abstract`, 8 threads) and
its whole `signoff run` at commit 5bf249d. The top figures come from the top
routed at commit 95c930b on that partition's views (`make top-place top-cts
top-route top-finish`, 6 threads), its whole `signoff run` with the
configuration of commit 5bf249d, and the runs named in the table.
Commits after 9a823d7 changed the partition's clock tree, grid and margins
(the second pass in `runs/`, stopped in detailed routing), so a rebuild from
this checkout gives a different partition. The run table and records are in
`runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps | `hht_stage` −8.7 ps on 30 endpoints (lane inputs); `hht` −207.3 ps on 345 endpoints (port to gated ingress registers) | whole `signoff run` of each level |
| Hold at FF | no violation | `hht_stage` −2.9 ps on 8 lane inputs; `hht` −15.9 ps on 1 endpoint | as above |
| Flat timing across the hierarchy | no violation, lane hops included | func at SS: setup −238.5 ps on 346 endpoints, hold +18.6 ps; func at FF: hold −13.1 ps on 1 endpoint; lane hops setup at least +415.4 ps (SS), hold at least +43.5 ps (FF); export hop setup −99.2 ps (SS) | `make flat-timing` |
| Bank loop slack at SS | at least 100 ps | 106.1 ps (SRAM read to write-back register), 103.4 ps (forwarding), the flow's extraction | `make stage-timing REPORT_ODB=…/6_final.odb` |
| Clock insertion and skew at SS with derate, flat | at most 595 ps, 100 ps | 731.0 ps, 213.8 ps (`clk`); partition clock ports within 25.7 ps (budget 20); `reg_clk` 156.5 ps, 5.9 ps | `make clock-tree` |
| Static IR drop | 0.5% partition, 2.5% top | `hht_stage` 1.04% VDD, 1.21% VSS; `hht` 7.59% VDD, VSS within its limit | whole `signoff run` |
| DRC, LVS, equivalence, RTL match, gate simulation | clean | `hht_stage` all pass; `hht` all pass | whole `signoff run` |
| Scan chains | every flop on a chain of one clock | `hht_stage` 4 chains of 1,280 to 1,281; `hht` 28 chains, 33,009 flops, all flushed on the routed netlists | `make scan-sim-stage`, `make scan-sim-top` |
| Control outputs after reset | never unknown | known for 2,000 cycles with data inputs unknown | `make xprop-sim` |
| Throughput | 4 updates per cycle | 4.0 | bench in each `signoff run` |
| Latency, lone descriptor | at most 6 × stages + 6 = 42 cycles | 40 | bench in each `signoff run` |
| Stage count | 6 to 8, nearest 170,000 placed cells | 6; 35,397 cells a partition and 18,605 at the top, about 231,000 routed without fill | `make check-layout-stage`, `make check-layout-top` |
| Partition utilization | 44% at sizing | 43.8% at the first synthesis, 52.0% of the core routed (cells and SRAMs) | `make check-layout-stage` |
| Die | about 2:1, channels at most 12 um | 524.88 × 248.4 um (130,380 um², 2.11:1), channels 10.8 um | `make check-layout-top` |
| SLVT share | at most 28% of cells | `hht_stage` 1.3%, `hht` 7.2% | `make check-layout-stage`, `make check-layout-top` |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified; routing clean at both levels | whole `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht_stage` 29 and 18, `hht` 29 and 17 | `signoff run`, `make ci` |
| Coverage | 90% of lines and branches | lines 100%, branches 99.4% (`hht`), 98.2% (`hht_stage`), in CI | `make ci` |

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
