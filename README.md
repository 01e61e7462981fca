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

**Release 1.0 is commit 50dc34f, built from an empty `build/` with that
commit's files alone** (release build 2, runs/release_2.rst; base on 8
flow threads, aging on 6, sign-off on 8), and then judged by `signoff run
--release` on each configuration. One `make signoff` ran every build and
sign-off step of both revisions, and
stopped at the base revision's own checks, whose known misses failed it,
before the base views and the aging revision's own checks and views; those
three steps then ran by hand with the same make targets at 50dc34f (`make
signoff` now goes on past an own-check miss and fails at its end). Every
level of both revisions ends **SIGNOFF PASS** under the release bars. The
commits after 50dc34f add a clock trial that is not part of
`make signoff` (`make clock-trial`, below) and change records, the
pending list and documents; the figures below are release build 2's.

The release is not complete against the specification: the project's own
flat checks over both levels miss the clock windows of the partitions'
sinks and (base) of the top's registers, the 10 ps groups, and flat timing
in `func` at SS. They stay open in `signoff/pending` with their causes and
attempts.

| Level | `signoff run --record` | `signoff run --release` |
| --- | --- | --- |
| `hht_stage`, base | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `hht`, base | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (`record` among them) |
| `hht_stage`, aging | SIGNOFF PASS, 28 checks (`frozen` among them) | SIGNOFF PASS, 29 checks |
| `hht`, aging | SIGNOFF PASS, 29 checks (`frozen` among them) | SIGNOFF PASS, 30 checks (`frozen` and `record` among them) |

- **Both levels rebuild unchanged.** Release build 2 has the same
  synthesized and final netlists, layout and sign-off figures (110 for the
  partition, 119 for the top) as release build 1 (runs/release_1.rst),
  whose steps had run partly at three commits with the same flow files, at
  both levels of the base revision. The aging revision's final netlists, layouts and sign-off figures equal release build 1's too, except the aging top's verdict (release build 1's `--record` run of it failed on two stale pending rows) and the source paths in the synthesized netlists, which name the scratch folder that `build/` links to. The base partition has now
  been built three times to the same results, the first before the aging
  work landed.
- **Own checks** (the same reports as release build 1): scan shift on both
  routed netlists, the four-state run and both layout checks pass in both
  revisions; flat timing passes in `func` at FF and in `shift` at SS and
  FF, and misses `func` at SS (base −27.7 ps on 1 endpoint, aging −9.6 ps on
  2: port paths timed against the flattened design's reference register).
  The flat clock check meets insertion, skew and the partition-pin window
  in both revisions and the aging top's register window, and misses the
  partitions' sink window, the base top's register window and the 10 ps
  groups.
- **Views:** `make views` wrote 24 files with a manifest for each revision.
- **Clock trial** (runs/clock_trial_1.rst): `make clock-trial` balances the
  routed levels' clock leaves by VT swaps (no cell moves, no wire changes)
  and mends timing with the ECO step. On release build 2's databases it
  meets the partitions' sink window and the top's register window in both
  revisions, and flat timing in `func` at SS in the base revision (the aging one misses by 0.7 ps); of the 10 ps groups the aging revision meets all but two, the base none. Signoff's slack, clocks and electrical groups
  pass on the trial's databases at both levels. It is not yet a step of
  `make signoff`: taking it in needs a whole build of both revisions and
  their sign-off, which was not run, so the released databases keep the
  misses above.

## Targets and results

Release build 2 at commit 50dc34f (runs/release_2.rst); every figure
equals release build 1's (runs/release_1.rst), and the partitions' equal
the clean build's before it (runs/stage_route_4.rst,
runs/aging_stage_1.rst). "Whole `signoff run`" is each level's `--record`
run in `build/signoff/REVISION/LEVEL`. The clock trial's figures are in
runs/clock_trial_1.rst, not in this table.

| Target | Specification | Base | Aging | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | `hht_stage` PASS (28 checks, release); `hht` PASS (29, release) | `hht_stage` PASS (29, release); `hht` PASS (30, release) | whole `signoff run --release` |
| Setup at SS, 5% OCV, 28 ps uncertainty, 943 ps | no violation | `hht_stage` +10.1 ps; `hht` +4.4 ps (`scan_out[25]`) | `hht_stage` +0.3 ps; `hht` +1.7 ps (`scan_out[25]`), +3.8 ps on the export hop | whole `signoff run` |
| Hold at FF | no violation | `hht_stage` +4.3 ps; `hht` +13.2 ps | `hht_stage` +6.5 ps; `hht` +13.2 ps | whole `signoff run` |
| Bank loop slack at SS | base at least 100 ps, aging closes | 107.5 ps (SRAM read), 143.7 ps (forwarding) | 1.9 ps, 11.5 ps | `make stage-timing` on the routed partition |
| Flat timing, lane hops included | no violation | `func` at SS setup −27.7 ps on 1 endpoint (`scan_in[26]` to a scan input); met at FF and in `shift`; lane hops setup at least +473.3 ps | `func` at SS setup −9.6 ps on 2 endpoints; met at FF and in `shift` | `make flat-timing` |
| Clock insertion, flat, SS with derate | at most 595 ps | 533.3 ps | 543.2 ps | `make clock-tree` |
| Clock skew, flat | at most 100 ps | 88.0 ps | 71.6 ps | `make clock-tree` |
| Partition clock pins | 220 to 260 ps, within 20 ps | 239.9 to 251.3 ps, within 11.4 ps | 242.3 to 253.9 ps, within 11.6 ps | `make clock-tree` |
| Partition sinks after the pin | 250 to 300 ps | 236.4 to 282.0 ps | 238.5 to 289.3 ps | `make clock-tree` |
| Top's own registers | 470 to 560 ps | 445.3 to 505.4 ps | 471.6 to 526.0 ps | `make clock-tree` |
| Lane and port register groups | within 10 ps | lane registers 42.8 ps in each partition, ingress with stage 1 61.0 ps, export with stage 6 34.5 ps, port registers up to 55.8 ps off their mean | lane registers 33.1 ps, ingress with stage 1 62.0 ps, export with stage 6 40.0 ps, `exp_` ports 7.5 ps (met), `desc_` and `scan_` 14.0 and 40.8 ps off | `make clock-tree` |
| Port skew (signoff) | within 47.2 ps of the mean | `hht_stage` 22.8 ps, `hht` 30.8 ps | `hht_stage` 27.3 ps, `hht` 30.4 ps | whole `signoff run` |
| Clock slew at TT | at most 60 ps | `hht_stage` 49.6 ps, `hht` 23.4 ps | `hht_stage` 30.2 ps, `hht` 30.2 ps | whole `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | whole `signoff run` |
| Static IR drop | 1.5% at each level | `hht_stage` 1.05% at 68.6 mW; `hht` 0.57% at 415.4 mW | `hht_stage` 1.11% at 68.9 mW; `hht` 0.57% at 416.8 mW | whole `signoff run` |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean at both levels | whole `signoff run` |
| Equivalence, RTL match, gate simulation | pass | pass at each level | pass at each level | whole `signoff run` |
| Scan chains | every flop on a chain of one clock | 28 chains, 33,009 flops, all flushed on the routed netlists | 28 chains, 33,350 flops, all flushed | `make scan-sim-stage`, `make scan-sim-top` |
| Control outputs after reset | never unknown | known for 2,000 cycles | known for 2,000 cycles | `make xprop-sim` |
| Throughput, latency | 4 updates a cycle, at most 42 cycles | 4.0, 40 | 4.0, 40 | bench in each `signoff run` |
| Count saturation | 2^24 − 1 base, 2^22 − 1 aging | reached and held | reached and held | `make bench-preload`, `make bench-preload REVISION=aging` |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht_stage` 29 and 18, `hht` 29 and 17 | `hht_stage` 27 and 18, `hht` 28 and 15 | whole `signoff run` |
| Coverage | 90% of lines and branches | lines 100%, branches 98.2% (`hht_stage`), lines 100%, branches 99.4% (`hht`) | lines 100%, branches 98.4% (`hht_stage`), 99.4% (`hht`) | whole `signoff run` |
| Utilization | about 44% sized, aging near 47% placed | 50.5% of the partition's core routed | 48% placed, 53.3% routed | whole `signoff run`, `make check-layout-stage` |
| Outline | frozen at RTL freeze | 70.416 × 216 um partition, 524.88 × 248.4 um die | same, `frozen` passes at both levels | whole `signoff run` |
| SLVT share | at most 28% | `hht_stage` 4.0%, `hht` 5.2% | `hht_stage` 8.3%, `hht` 5.9% | `make check-layout-stage`, `make check-layout-top` |
| Cells | about 170,000 planned | 6 × 34,828 + 13,786 = 222,754 routed without fill (corrected plan about 192,000 as placed) | 6 × 39,132 + 14,334 = 249,126 | whole `signoff run` |
| Cells by class | logic, scan, clock, hold, repair | `hht_stage` 20,886 logic, 5,123 scan flops, 1,583 clock tree and gates, 3,888 hold buffers, 2,836 repair buffers; `hht` 7,040, 2,271, 617, 2,124, 1,627 | `hht_stage` 23,341, 5,170, 1,586, 4,484, 4,023; `hht` 7,368, 2,330, 625, 2,156, 1,760 | `scripts/cell_classes.py` on the routed netlists |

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
| `make ci` | the test command: generated cases up to date, the rebuild comparison's failing case, the clock trial's lane-mean reader and its failing case, `signoff` lock, design, bench, coverage (90% of lines and branches) and mutants at both levels of both revisions, the aging sources and their bad inputs, the preload runs (count saturation) and their failing cases, the four-state RTL run and its failing cases, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make signoff` | both revisions side by side (base with 8 flow threads, aging with 6), each with both levels from a clean checkout to GDS (each level with its VT-swap ECO step), the partition's views, a whole `signoff run --record` of `hht_stage` and then of `hht`, the own checks below and the hand-off views; it ends with an error naming each revision whose own checks missed, after the views; `make signoff-revision REVISION=...` builds one revision |
| `make release` | `signoff run --release` on the four configurations, after `make signoff` |
| `make all` | `make signoff`, then the routed levels' timing reports and pictures |
| `make stage`, `make top` | one level from synthesis to GDS (the partition with its views) |
| `make stage-eco`, `make top-vt-eco` | each level's ECO step on its routed database, part of `make stage` and `make top`: drivers of pins near the slew limit, cells of paths short of setup and the clock gate of a short enable (top), and clock pads above registers short of hold (top) swapped to their SLVT twins, and clock cells above a still-short endpoint swapped back to LVT (top), which moves no cell and no wire |
| `make top-eco` | an earlier ECO on the routed top (clock leaves padded on the extracted parasitics, touched nets rerouted), not part of `make top`: its detailed routing did not converge |
| `make clock-trial` | after `make signoff`: the clock leaves of the routed partition and of the top's own registers balanced by VT swaps toward their windows (`TRIAL_STAGE_TARGET`, `TRIAL_TOP_TARGET`), the ECO step after each, the partition's views again, then the flat clock check, flat timing in `func` and `signoff run --only slack,clocks,electrical` at both levels, into the revision `REVISION_trial`; not part of `make signoff` |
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
