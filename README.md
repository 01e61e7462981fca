# Piedmont-HHT

The flow heavy-hitter table of a switch ASIC's telemetry slice, in ASAP7 at
1.06 GHz (943 ps). Four packet pipes present one 104-bit flow key each per
cycle. The ingress folds each key into a CRC-40 digest, and six identical
hardened stage partitions (`hht_stage`) keep 6,144 entries of digest and
24-bit count in 48 SRAM macros. Entries displaced from the last stage above a
threshold leave on a 64-bit valid/ready stream. A request/acknowledge
register port on its own clock sets the keys and the threshold and reads the
table and the counters. The aging revision, the final RTL drop, stamps each
entry with a 2-bit epoch and halves old counts inside the bank loop. It is
built from the same sources with the patches in `eco/`, in the same outline.

![Routed top by unit, with the six partitions and the clock trunk](runs/hht_units.png)

## Status

The base revision's partition, `hht_stage`, is **signed off**: its whole
`signoff run` ends SIGNOFF PASS (28 checks). So is the aging revision's
partition, in the base's frozen outline and pins (SIGNOFF PASS, 29 checks,
`frozen` among them). The top, `hht`, is **not signed off** in either
revision. The base top of the third pass ends SIGNOFF OPEN: it passes 26 checks, LVS,
routing, equivalence, gate simulation, crossings, IR drop, hold, port skew and
clocks among them, and misses setup by 22.8 ps on the export hop, the slew limit on four pins and
DRC by four markers on its clock trunk. The aging top, routed on the aging
partition's views, passes `frozen`, LVS, routing, IR drop and clocks and
misses setup by 29.5 ps on the same hop and slew on four pins; its DRC had
not finished when this was written. A scripted ECO on the routed top (`make top-eco`) rebalances the clock
leaves and repairs those misses, but its detailed routing did not converge
(241 violations), so it was set aside. Release 1.0 is not declared. Every
miss stands in `signoff/pending` with its figure and cause.

The figures below come from the flow of commit cd2c4f3 run as `REVISION=pass3`
(base) and `REVISION=aging`, on 8 threads (6 and 4 for the aging levels),
step by step with the Makefile's targets, and from the sign-off runs recorded
in `runs/signoff.csv`. Synthesis of the base partition and top was taken from
the first pass, since the RTL and its settings had not changed. A clean `make
signoff` from an empty `build/` has not been run end to end with this flow,
so the README quotes these runs instead. The run table and the records are in
`runs/`, with the worst paths of each level in `runs/worst_paths.rst`.

## Targets and results

| Target | Specification | Base | Aging | Run |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty, 943 ps | no violation | `hht_stage` +3.4 ps; `hht` −22.8 ps on 199 endpoints, the export hop | `hht_stage` +0.3 ps; `hht` −29.5 ps on 15 endpoints, the export hop | whole `signoff run` |
| Hold at FF | no violation | `hht_stage` +3.9 ps; `hht` +5.6 ps | `hht_stage` +6.5 ps | whole `signoff run` |
| Bank loop slack at SS | base at least 100 ps, aging closes | 101.5 ps (SRAM read), 154.4 ps (forwarding) | 1.9 ps, 11.5 ps | `make stage-timing` on the routed partition, flow's extraction |
| Flat timing, lane hops included | no violation | func at SS: setup −23.1 ps on 204 endpoints, all on the export hop; hops setup at least +451.9 ps; func at FF and shift clean | not run | `make flat-timing` |
| Clock insertion, flat, SS with derate | at most 595 ps | 530.0 ps | 543.8 ps | `make clock-tree` |
| Clock skew, flat | at most 100 ps | 100.2 ps | 106.9 ps | `make clock-tree` |
| Partition clock pins | 220 to 260 ps, within 20 ps | 224.5 to 243.6 ps, within 19.1 ps | 232.4 to 254.5 ps, within 22.1 ps | `make clock-tree` |
| Partition sinks after the pin | 250 to 300 ps | 251.1 to 286.4 ps | 238.6 to 289.3 ps | `make clock-tree` |
| Top's own registers | 470 to 560 ps | 429.8 to 500.1 ps | 436.9 to 516.4 ps | `make clock-tree` |
| Lane and port register groups | within 10 ps | lane registers 17.0 ps in each partition, ingress with stage 1 61.8 ps, export with stage 6 57.7 ps, `desc_` port registers 55.1 ps from their mean | lane registers 33.1 ps, ingress with stage 1 68.4 ps, export with stage 6 63.1 ps | `make clock-tree` |
| Port skew (signoff) | within 47.2 ps of the mean | `hht_stage` 12.8 ps, `hht` 33.5 ps | `hht_stage` 27.3 ps | whole `signoff run` |
| Clock slew at TT | at most 60 ps | `hht_stage` 35.4 ps, `hht` 22.9 ps | `hht_stage` 30.2 ps | whole `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC limits | `hht_stage` clean; `hht` 4 pins up to 528.9 ps against 320 ps | `hht_stage` clean; `hht` 4 pins up to 542.2 ps | whole `signoff run` |
| Static IR drop | 1.5% at each level | `hht_stage` 1.05%; `hht` 0.57% at 415.6 mW | `hht_stage` 1.11% | whole `signoff run` |
| DRC, LVS, routing, antennas | clean | `hht_stage` clean; `hht` LVS and routing clean, DRC 4 markers of M7.W.3 on the clock trunk | `hht_stage` clean | whole `signoff run` |
| Equivalence, RTL match, gate simulation | pass | pass at each level | pass | whole `signoff run` |
| Scan chains | every flop on a chain of one clock | 28 chains, 33,009 flops, all flushed on the routed netlists | not run | `make scan-sim-stage`, `make scan-sim-top` |
| Control outputs after reset | never unknown | known for 2,000 cycles | | `make xprop-sim` |
| Throughput, latency | 4 updates a cycle, at most 42 cycles | 4.0, 40 | 4.0, 40 | bench in each `signoff run` |
| Count saturation | 2^24 − 1 base, 2^22 − 1 aging | reached and held | reached and held | `make bench-preload`, `make bench-preload REVISION=aging` |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht_stage` 29 and 18, `hht` 29 and 17 | 27 and 18 (`hht_stage`) | whole `signoff run` |
| Coverage | 90% of lines and branches | lines 100%, branches 98.2% (`hht_stage`), 99.4% (`hht`) | lines 100%, branches 98.4% | whole `signoff run` |
| Utilization | about 44% sized, aging near 47% placed | 50.6% of the partition's core routed | 48% placed, 53.3% routed | `make check-layout-stage` |
| Outline | frozen at RTL freeze | 70.416 × 216 um partition, 524.88 × 248.4 um die | same, `frozen` passes | whole `signoff run` |
| SLVT share | at most 28% | `hht_stage` 3.9%, `hht` 5.2% | `hht_stage` 8.3% | `make check-layout-stage`, `make check-layout-top` |
| Cells | about 170,000 planned | 6 × 34,955 + 13,641 = 223,400 routed without fill (corrected plan about 192,000 as placed) | 39,132 a partition | `scripts/cell_classes.py`, `make check-layout-*` |
| Hold buffers | few | `hht_stage` 4,047 (4,760 in the first pass), `hht` 2,088 (6,479) | | `scripts/cell_classes.py` |

![Routed partition by unit, with its eight SRAMs](runs/hht_stage_units.png)

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, `patch` and Python 3. Only SIGNOFF
PASS is signed off. No kit file is kept here.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: generated cases up to date, `signoff` lock, design, bench, coverage (90% of lines and branches) and mutants at both levels of both revisions, the aging sources and their bad inputs, the preload runs (count saturation) and their failing cases, the four-state RTL run and its failing cases, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make signoff` | both revisions, each with both levels from a clean checkout to GDS (the top with its ECO), the partition's views, a whole `signoff run` of `hht_stage` and then of `hht`, the own checks below and the hand-off views |
| `make all` | `make signoff`, then the routed levels' timing reports and pictures |
| `make stage`, `make top` | one level from synthesis to GDS (the partition with its views) |
| `make top-eco` | the top's scripted ECO on its routed database: clock leaves rebalanced on the extracted parasitics, slew and setup repaired, touched nets rerouted |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode of each level, with a manifest, into `build/views/REVISION` |
| `make aging-src`, `make aging-lint`, `make aging-cases` | the aging revision's sources (the base sources with `eco/*.patch` applied to a copy), their lint and their bench cases |
| `make bench-preload` | the bench runs that preload SRAM rows (count saturation, and the aging runs with `REVISION=aging`) |
| `make unit-images`, `make layout-images` | pictures of both routed levels, by unit and by layer |
| `make own-checks` | scan shift simulation of both routed netlists, the four-state RTL run, layout targets of both levels, flat clock insertion and skew, flat timing |
| `make scan-sim-cases`, `make xprop-case`, `make layout-cases`, `make clock-case`, `make flat-case`, `make flow-cases`, `make views-cases`, `make aging-src-cases`, `make bench-preload-case` | each own check run on its bad inputs, passing only when the check fails |
| `python3 model/gen_cases.py --out tests/cases` | the bench's cases from the reference model |

`REVISION=name` builds and judges another flow revision; `REVISION=aging` builds the aging revision with its own sign-off configurations. Results land in
`build/`, which should be a link to a scratch folder.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM's simulation model |
| `tb/`, `model/`, `tests/cases/` | testbench, scan and four-state benches, cell models written here, Python reference model and case generator, generated cases and the own checks' bad inputs |
| `eco/` | the aging revision's RTL, model and bench changes as patches on the base sources |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | setup, floorplan, pin, grid, scan and clock scripts for each level, and the top's ECO |
| `scripts/`, `mk/` | the project's own checks and reports, and their make targets |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | run table, run records, the sign-off figures and layout pictures |
