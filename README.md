# Piedmont-HHT

The flow heavy-hitter table of a switch ASIC's telemetry slice, in ASAP7 at
1.06 GHz (943 ps). Four packet pipes present one 104-bit flow key each per
cycle. The ingress folds each key into a CRC-40 digest, and six identical
hardened stage partitions (`hht_stage`) keep 6,144 entries of digest and
24-bit count in 48 SRAM macros. Entries displaced from the last stage above a
threshold leave on a 64-bit valid/ready stream. A request/acknowledge
register port on its own clock sets the keys and the threshold and reads the
table and the counters.

![Placed top, six partitions in a row](runs/hht_place.png)
![Placed partition, two columns of four SRAMs](runs/hht_stage_place.png)

The trial netlist is placed at both levels. The design is **not signed off**:
the clock trees, scan chains, routing, GDS and the whole `signoff run` are
not made yet.

## Targets and results

Unless a row says otherwise, the figures come from one `make all` on a clean
clone of commit fb9f6bc (8 threads). Figures at placement use ideal clocks
and estimated parasitics, and the SRAM has a typical-only view derated by
10%, so they are estimates. The run table and records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 28 ps uncertainty | 943 ps | `hht_stage` +63.2 ps WNS, `hht` +1.0 ps WNS, TNS 0 at both, placed | `make stage-timing`, `make top-timing` |
| Trial placement goal | WNS no worse than −47 ps | met at both levels | as above |
| Bank loop slack at SS | at least 100 ps | 132.1 ps (SRAM read to write-back register), 209.7 ps (forwarding) | `make stage-timing` |
| Hold at FF | no violation after the clock tree | before the tree: `hht_stage` −20.5 ps on 541 lane inputs, which carry the lane-hop margin; `hht` −0.5 ps on 29 endpoints. Hold is repaired with the tree, not yet built | `make stage-timing`, `make top-timing` |
| Throughput | 4 updates per cycle | 4.0 (`FIGURE updates_per_cycle`) | `make ci` on fb9f6bc |
| Latency, lone descriptor | at most 6 × stages + 6 = 42 cycles | 40 (`FIGURE latency_cycles`) | `make ci` on fb9f6bc |
| Stage count | 6 to 8, nearest 170,000 placed cells | 6, about 192,400 placed cells | `runs/README.rst` |
| Partition cells | estimate 26,000 | 28,455 at synthesis, 30,265 placed | `make stage` |
| Top cells of its own | estimate 14,000 | 10,798 placed | `make top` |
| Partition utilization | 44% at the start | 42.6% at synthesis, 46.2% placed, in 70.416 × 216 um | `make check-floorplan` |
| Die | about 2:1, channels at most 12 um | 524.88 × 248.4 um (2.11:1), channels 10.8 um | `make check-floorplan-top` |
| SLVT share | at most 28% of cells | 0 at both levels, placed | `make check-floorplan`, `make check-floorplan-top` |
| Global-route overflow | none before detailed routing | 0 at both levels (usage 28.1% and 5.2%) | `make stage-congestion`, `make top-congestion` |
| Clock insertion and skew | at most 595 ps, 100 ps | not run (no clock tree yet) | |
| Static IR drop | 3% (0.5% partition, 2.5% top) | not run | |
| Routing layers | M6 partition, M7 top, M8 and M9 power | set in the flow and held by the floorplan checks, not routed yet | `make check-floorplan` |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht` 29 and 17, `hht_stage` 29 and 18 | `make ci` on fb9f6bc |
| Coverage | 90% of lines and branches | lines 100%, branches 99.4% (`hht`, 154 of 155), 98.2% (`hht_stage`, 54 of 55) | `make ci` on fb9f6bc |

Open items, weaknesses and mutants that survive are listed in the design
review document (Weaknesses found since) and in `runs/bench_mutants.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout
and Python 3. Only SIGNOFF PASS is signed off. No kit file is kept here.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: generated cases up to date, `signoff` lock, design, bench, coverage and mutants at both levels, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make all` | both levels synthesized and placed, their timing, power, pictures, floorplan checks and `--early` runs |
| `make stage`, `make top` | one level through placement, with the partition's abstract |
| `python3 model/gen_cases.py --out tests/cases` | the bench's cases from the reference model |

Results land in `build/`, which should be a link to a scratch folder.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM's simulation model |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and case generator, generated cases and the flow's bad inputs |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | setup, floorplan, pin, grid, clock and ECO scripts for each level |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records and layout pictures |
