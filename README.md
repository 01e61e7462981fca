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

**Base revision: both levels signed off in a clean build.** From an empty
`build/` in a fresh clone, the partition `hht_stage` and the top `hht` were
built to GDS and each whole `signoff run` ends **SIGNOFF PASS**: `hht_stage`
with 28 checks, `hht` with 28 checks (the runs with `--record`, which wrote
`runs/signoff.csv`). `signoff/pending` holds no row of
either level. The project's own checks of that build are in the table
below: scan shift on both routed netlists, the four-state run, the layout
checks and flat timing in both modes at SS and FF pass. The flat clock check
meets insertion (543.6 ps against 595) and skew (83.4 ps against 100) but
misses its windows and 10 ps groups, which stay open in `signoff/pending`
with their causes.

How the clean build ran, plainly: the partition was built by `make stage` at
commit 185b668, and its slew ECO step (`make stage-eco`, added after its
first sign-off run missed the slew limit by 3.1 ps on one net) ran at
commits 85737d4 and 43d8687; the top was built by `make top` at commit
792d5f1, whose top scripts are the final ones, and its VT ECO step ran again
at 6284ea3; sign-off, the own checks and the views ran at commit 3449b33.
Synthesis to GDS ran on 8 threads, the partition's ECO and views, the own
checks and the hand-off views on 4. It is one clean build folder carried
across those commits, not one `make signoff` from start to end. The records
are runs/stage_route_4.rst and runs/top_route_4.rst. Whether a second clean
build of one commit repeats this layout exactly was not tested, and the
rebuild differs from the third pass's partition in layout (same synthesized
netlist), so it is not yet shown that the base rebuilds unchanged.

**Aging revision: the partition is signed off, the top is not.** The aging
partition ends SIGNOFF PASS (29 checks, `frozen` among them) in the base's
outline and pins (flow of commit cd2c4f3). The aging top, rebuilt with the current top flow on the
aging partition's views, ends SIGNOFF FAIL: 28 checks pass, DRC, LVS,
`frozen`, gate simulation and IR drop among them; it misses setup by 4.4 ps
on 3 endpoints of the export hop and slew on one pin (342.6 ps against 320),
each open under a row of `signoff/pending` with its cause, and its `record`
check fails because `runs/signoff.csv` has no row of the aging top (no
`--record` run of it was made). The aging figures come from step-by-step
runs with `REVISION=aging` in a working build folder, not from a clean build.

**Release 1.0 is not declared**: the aging top is not signed off, the flat
clock windows and groups are open, and `signoff run --release` was run on the base levels only: under the
release bars `hht_stage` ends SIGNOFF PASS (28 checks) and `hht` ends
SIGNOFF PASS (29 checks, `record` among them), at commit bce28fe's record.

## Targets and results

Base: the clean build (runs/stage_route_4.rst, runs/top_route_4.rst). Aging:
the `REVISION=aging` runs (runs/aging_stage_1.rst, runs/top_route_4.rst).
"Whole `signoff run`" is each level's run in `build/signoff/REVISION/LEVEL`.

| Target | Specification | Base | Aging | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | `hht_stage` PASS (28 checks); `hht` PASS (28) | `hht_stage` PASS (29); `hht` FAIL: 28 checks pass; `slack` and `electrical` open, `record` not written | whole `signoff run` |
| Setup at SS, 5% OCV, 28 ps uncertainty, 943 ps | no violation | `hht_stage` +10.1 ps; `hht` +5.6 ps | `hht_stage` +0.3 ps; `hht` −4.4 ps on 3 endpoints, the export hop | whole `signoff run` |
| Hold at FF | no violation | `hht_stage` +4.3 ps; `hht` +13.8 ps | `hht_stage` +6.5 ps; `hht` met | whole `signoff run` |
| Bank loop slack at SS | base at least 100 ps, aging closes | 107.5 ps (SRAM read), 143.7 ps (forwarding) | 1.9 ps, 11.5 ps (third pass's flow) | `make stage-timing` on the routed partition |
| Flat timing, lane hops included | no violation | met in `func` and `shift` at SS and FF: `func` at SS setup +3.3 ps, hold +16.9 ps; lane hops setup at least +462.1 ps, hold at least +132.2 ps | `func` at SS setup −4.6 ps on 3 endpoints of the export hop | `make flat-timing` |
| Clock insertion, flat, SS with derate | at most 595 ps | 543.6 ps | 519.5 ps | `make clock-tree` |
| Clock skew, flat | at most 100 ps | 83.4 ps | 84.7 ps | `make clock-tree` |
| Partition clock pins | 220 to 260 ps, within 20 ps | 242.6 to 261.6 ps, within 18.9 ps; `u_stage3` and `u_stage4` over 260 ps | 209.3 to 230.3 ps, within 21.0 ps | `make clock-tree` |
| Partition sinks after the pin | 250 to 300 ps | 236.5 to 282.0 ps | 238.5 to 289.3 ps | `make clock-tree` |
| Top's own registers | 470 to 560 ps | 460.1 to 521.3 ps | 434.8 to 492.5 ps | `make clock-tree` |
| Lane and port register groups | within 10 ps | lane registers 42.8 ps in each partition, ingress with stage 1 50.3 ps, export with stage 6 34.6 ps, port registers up to 39.4 ps off their mean | lane registers 33.1 ps, ingress with stage 1 58.9 ps, export with stage 6 43.6 ps | `make clock-tree` |
| Port skew (signoff) | within 47.2 ps of the mean | `hht_stage` 22.8 ps, `hht` 31.8 ps | `hht_stage` 27.3 ps | whole `signoff run` |
| Clock slew at TT | at most 60 ps | `hht_stage` 49.6 ps, `hht` 21.2 ps | `hht_stage` 30.2 ps | whole `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | `hht_stage` met; `hht` 1 pin at 342.6 ps | whole `signoff run` |
| Static IR drop | 1.5% at each level | `hht_stage` 1.05% at 68.6 mW; `hht` 0.57% at 415.4 mW | `hht_stage` 1.11% | whole `signoff run` |
| DRC, LVS, routing, antennas | clean | clean at both levels | `hht_stage` clean; `hht` clean | whole `signoff run` |
| Equivalence, RTL match, gate simulation | pass | pass at each level | pass at each level | whole `signoff run` |
| Scan chains | every flop on a chain of one clock | 28 chains, 33,009 flops, all flushed on the routed netlists | not run | `make scan-sim-stage`, `make scan-sim-top` |
| Control outputs after reset | never unknown | known for 2,000 cycles | | `make xprop-sim` |
| Throughput, latency | 4 updates a cycle, at most 42 cycles | 4.0, 40 | 4.0, 40 | bench in each `signoff run` |
| Count saturation | 2^24 − 1 base, 2^22 − 1 aging | reached and held | reached and held | `make bench-preload`, `make bench-preload REVISION=aging` |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht_stage` 29 and 18, `hht` 29 and 17 | 27 and 18 (`hht_stage`) | whole `signoff run` |
| Coverage | 90% of lines and branches | lines 100%, branches 98.2% (`hht_stage`), lines 100%, branches 99.4% (`hht`) | lines 100%, branches 98.4% | whole `signoff run` |
| Utilization | about 44% sized, aging near 47% placed | 50.5% of the partition's core routed | 48% placed, 53.3% routed | whole `signoff run`, `make check-layout-stage` |
| Outline | frozen at RTL freeze | 70.416 × 216 um partition, 524.88 × 248.4 um die | same, `frozen` passes | whole `signoff run` |
| SLVT share | at most 28% | `hht_stage` 4.0%, `hht` 6.0% | `hht_stage` 8.3% | `make check-layout-stage`, `make check-layout-top` |
| Cells | about 170,000 planned | 6 × 34,828 + 13,777 = 222,745 routed without fill (corrected plan about 192,000 as placed) | 39,132 a partition | whole `signoff run` |
| Cells by class | logic, scan, clock, hold, repair | `hht_stage` 20,886 logic, 5,123 scan flops, 1,583 clock tree and gates, 3,888 hold buffers, 2,836 repair buffers; `hht` 7,040, 2,271, 765, 2,104, 1,490 | | `scripts/cell_classes.py` on the routed netlists |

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
| `make ci` | the test command: generated cases up to date, the rebuild comparison's failing case, `signoff` lock, design, bench, coverage (90% of lines and branches) and mutants at both levels of both revisions, the aging sources and their bad inputs, the preload runs (count saturation) and their failing cases, the four-state RTL run and its failing cases, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make signoff` | both revisions side by side (base with 8 flow threads, aging with 6), each with both levels from a clean checkout to GDS (each level with its VT-swap ECO step), the partition's views, a whole `signoff run --record` of `hht_stage` and then of `hht`, the own checks below and the hand-off views; `make signoff-revision REVISION=...` builds one revision |
| `make release` | `signoff run --release` on the four configurations, after `make signoff` |
| `make all` | `make signoff`, then the routed levels' timing reports and pictures |
| `make stage`, `make top` | one level from synthesis to GDS (the partition with its views) |
| `make stage-eco`, `make top-vt-eco` | each level's ECO step on its routed database, part of `make stage` and `make top`: drivers of pins near the slew limit, cells of paths short of setup and the clock gate of a short enable (top), and clock pads above registers short of hold (top) swapped to their SLVT twins, and clock cells above a still-short endpoint swapped back to LVT (top), which moves no cell and no wire |
| `make top-eco` | an earlier ECO on the routed top (clock leaves padded on the extracted parasitics, touched nets rerouted), not part of `make top`: its detailed routing did not converge |
| `make top-clock-leaves` | the top's clock leaves and partition clock pins on the tree step's wire estimate and routed, side by side by strip |
| `make rebuild-compare REBUILD_BEFORE=folder` | a build's netlists, layout and sign-off figures against an earlier build folder (`make rebuild-compare-case` fails it on a moved cell) |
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
