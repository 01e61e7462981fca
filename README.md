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

**Release build 6 is commit 82a6160, built from an empty `build/` with that
commit's files alone by one `make signoff`** (runs/release_6.rst; base on 8
flow threads, aging on 6, sign-off on 8). Every level of both revisions
ends SIGNOFF PASS. **In the base revision every own check passes**, the
flat clock check's tight groups included. In the aging revision every own
check passes but one tight group of the flat clock check (stage 6 with
export, 12.1 ps against 10). The figures below are release build 6's.

**Release build 8 (runs/release_8.rst) is the first whole build of the
flow that stitches the scan chains on the built clock tree**, started by
one `make signoff` at commit 64da162 on an empty `build/`. It did not end
in a release. Its base partition's sign-off ended SIGNOFF FAIL on hold (−21.1 ps on lane
3's input port paths, whose registers are clocked 41 ps after the port
budgets' reference at FF) and on the new power goal (68.598 mW against
68.57), and its base top stopped in global routing (RSZ-3006 on a detour
chain). The fixes since: power recovery by VT swaps in a step of its own
(`stage-power-eco`), a routed hold ECO with delay cells in `make stage`
(`stage-hold-eco`), detour chains that start beside their drivers, and an
ECO reroute whose pin-access retry runs. Resumed on the build's routed
partitions from the balancing step, the aging partition's sign-off at
b3acc39 passed every check but hold (−7.85 ps on three lane 3 input
registers, after an ECO that had read +2.0 ps), both goals met; **at
316e1b0 it ends SIGNOFF PASS** (28 checks; setup +1.8 ps, hold +0.9 ps,
68.638 mW, 5,289.2 um², 37,431 cells, 2,791 hold buffers against release
build 6's 4,484). The base
partition's hold ECO could not be rerouted in that build (DRT-1231 on one
register's pin in every attempt).

**Release build 9 (runs/release_9.rst) is one `make signoff` at commit
eec18a4**, stopped in the base partition's hold ECO. There the ECO left 11
lane 3 input registers at +2.6 to +4.6 ps of hold, under its 5 ps margin:
their setup slack (28.7 to 38.1 ps) was too small for the smallest HB
cell, and the ECO judges the endpoints that it repairs on estimated wires,
before its own reroute. A whole `make signoff` of eec18a4 signs the base
partition off at SIGNOFF FAIL on hold at FF (−4.8 ps, 4 endpoints, lane 3's
input port paths). The hold ECO now starts its delay cell list with SLVT
and LVT BUFx2 cells, steps a new cell down while its endpoint is short of
setup, and runs a final round on sign-off's extraction of the finished
partition (`stage-hold-eco-final`, a87bc1f). On release build 9's aging
partition, resumed at a87bc1f after its power recovery, the final round
read +0.5 ps on sign-off's extraction and placed one cell, and **its
`signoff run --record` ends SIGNOFF PASS** (28 checks; setup +2.3 ps, hold
+4.6 ps, 68.644 mW). On a copy of the base partition, resumed from the hold
ECO at a87bc1f, the first round left +5.0 ps in its view, the final round
read −4.1 ps on sign-off's extraction (14 endpoints under 5 ps) and placed
14 cells, and **its `signoff run --record` ends SIGNOFF PASS** (27 checks;
setup +2.7 ps, hold +4.3 ps, 68.438 mW against at most 68.57, 4,917.6 um²).
The aging run's first round was eec18a4's, so a build of a87bc1f repeats
neither run's aging partition exactly. No whole build of
the current commit has run, so **release 1.1 is not made**; release 1.0.1
(release build 6) stays the signed-off release.

| Level | `signoff run --record` | `signoff run --release` |
| --- | --- | --- |
| `hht_stage`, base | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks (`record` among them) |
| `hht`, base | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (`record` among them) |
| `hht_stage`, aging | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (`record` among them) |
| `hht`, aging | SIGNOFF PASS, 29 checks (`frozen` among them) | SIGNOFF PASS, 30 checks (`frozen` and `record` among them) |

- **Met in release build 6:** sign-off at both levels of both revisions;
  flat timing in `func` and `shift` at SS and FF in both revisions; scan
  shift on both routed netlists, the four-state run and both layout
  checks; in the base revision the whole flat clock check: partition pins
  241.9 to 247.2 ps (within 5.3 ps), partition sinks, the top's registers,
  insertion 535.8 ps, skew 30.7 ps, each partition's lane registers within
  7.7 to 8.4 ps, ingress with stage 1 within 8.8 ps, stage 6 with export
  9.5 ps, and the `desc_`, `exp_` and `scan_` port registers 5.0, 5.3 and
  6.4 ps off their means; the base bank loop (100.9 ps from the SRAM read,
  against the specification's 100 ps; the partition is release build 5's).
- What closed the base groups: the top's clock tree kept from the flow's
  repairs until global routing is done (the repairs had swapped the north
  strip's delay pads to SLVT), and in the top's balancing step the hop
  leaves aimed at their own partition's lane registers, the partition pins
  brought within 4 to 5 ps by the trunk's own cells, and 5 ps of setup kept
  by the ECO after it (runs/release_5.rst, runs/top_clock_5.rst).
- **Open** (`signoff/pending`): **the aging revision's stage 6 with export
  group**, 12.1 ps against 10 (17.4 ps in release build 5). The aging
  top's balancing step put every export leaf's mean inside its window,
  but it judges a leaf by its mean, and 20 export registers on leaves near
  the window's low end, whose own sinks spread up to 4.5 ps below their
  mean, come up to 3.7 ps before it. Every other group of the aging revision is met (ingress with
  stage 1 8.0 ps, lanes 8.3 to 8.4 ps, port registers 3.3, 3.8 and 4.5 ps
  off their means, partition pins within 4.4 ps).
- **Views:** `make views` wrote both revisions' files with their
  manifests (24 files each).
- **Rebuild:** `make rebuild-compare` did not run. Both partitions' final
  netlists and DEFs are byte for byte release build 5's (compared with
  `cmp` on this machine).

## Releases

| Release | Commit | Build record | Sign-off | Open at release |
| --- | --- | --- | --- | --- |
| 1.0 | 50dc34f | release build 2, runs/release_2.rst | SIGNOFF PASS at both levels of both revisions with `--record` and `--release` | own flat checks missed (flat clock windows and groups, flat `func` setup at SS); `make signoff` stopped before the views, which were written by hand at the same commit |
| 1.0.1 | 82a6160 | release build 6, runs/release_6.rst | SIGNOFF PASS at both levels of both revisions with `--record` and `--release`; every own check of the base revision passes | aging revision's stage 6 with export group, 12.1 ps against 10 |
| 1.1 | not made | release build 7 at d448f48 stopped (runs/hold_recovery_1.rst); release build 8 at 64da162, partitions resumed at 316e1b0 (runs/release_8.rst); release build 9 at eec18a4, stopped in the base partition's hold ECO, partitions resumed at a87bc1f (runs/release_9.rst) | release build 7: base partition SIGNOFF FAIL (hold, clock slew); release build 8: base partition SIGNOFF FAIL (hold, power goal) at e673b8d, aging partition SIGNOFF FAIL (hold alone) resumed at b3acc39 and SIGNOFF PASS resumed at 316e1b0, neither top signed off; release build 9: both partitions SIGNOFF PASS resumed at a87bc1f (base from the hold ECO, aging from its final round), no top built | no whole build of the current commit; the tops not signed off; hold buffer target, see `signoff/pending` |

Release 1.0.1 has release 1.0's RTL with the clock closure. Release 1.1 is
to recover the hold and repair buffers and the power of both revisions.

## Targets and results

Release build 6 at commit 82a6160 (runs/release_6.rst). "Whole `signoff
run`" is each level's `--record` run in `build/signoff/REVISION/LEVEL`.

| Target | Specification | Base | Aging | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | `hht_stage` PASS (27 checks); `hht` PASS (28) | `hht_stage` PASS (28); `hht` PASS (29) | whole `signoff run` |
| Setup at SS, 5% OCV, 28 ps uncertainty, 943 ps | no violation | `hht_stage` +2.7 ps; `hht` +9.1 ps | `hht_stage` +2.0 ps; `hht` +9.8 ps | whole `signoff run` |
| Hold at FF | no violation | `hht_stage` +1.2 ps; `hht` +11.9 ps | `hht_stage` +7.4 ps; `hht` +12.5 ps | whole `signoff run` |
| Bank loop slack at SS | base at least 100 ps, aging closes | 100.9 ps (SRAM read), 132.5 ps (forwarding) | 2.6 ps, 17.9 ps | `make stage-timing` on the routed partition of release build 5, which release build 6 repeats byte for byte |
| Flat timing, lane hops included | no violation | met in `func` and `shift` at SS and FF; `func` at SS setup +7.2 ps, hold at FF +1.2 ps | met in `func` and `shift` at SS and FF; `func` at SS setup +4.5 ps, hold at FF +7.4 ps | `make flat-timing` |
| Clock insertion, flat, SS with derate | at most 595 ps | 535.8 ps | 535.6 ps | `make clock-tree` |
| Clock skew, flat | at most 100 ps | 30.7 ps | 27.8 ps | `make clock-tree` |
| Partition clock pins | 220 to 260 ps, within 20 ps | 241.9 to 247.2 ps, within 5.3 ps | 243.9 to 248.3 ps, within 4.4 ps | `make clock-tree` |
| Partition sinks after the pin | 250 to 300 ps | 263.2 to 288.8 ps | 263.6 to 287.9 ps | `make clock-tree` |
| Top's own registers | 470 to 560 ps | 512.1 to 526.8 ps | 515.5 to 528.9 ps | `make clock-tree` |
| Lane and port register groups | within 10 ps | lane registers within 7.7 to 8.4 ps in each partition; ingress with stage 1 8.8 ps, stage 6 with export 9.5 ps; port registers 5.0, 5.3 and 6.4 ps off their means (all met) | lane registers within 8.3 to 8.4 ps; ingress with stage 1 8.0 ps; port registers 3.3, 3.8 and 4.5 ps off their means; stage 6 with export 12.1 ps (missed) | `make clock-tree` |
| Port skew (signoff) | within 47.2 ps of the mean | `hht_stage` 11.5 ps, `hht` 34.1 ps | `hht_stage` 12.1 ps, `hht` 29.9 ps | whole `signoff run` |
| Clock slew at TT | at most 60 ps | `hht_stage` 49.6 ps, `hht` 23.2 ps | `hht_stage` 31.5 ps, `hht` 26.8 ps | whole `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | whole `signoff run` |
| Static IR drop | 1.5% at each level | `hht_stage` 1.05% at 68.6 mW; `hht` 0.56% at 415.0 mW | `hht_stage` 1.11% at 68.8 mW; `hht` 0.57% at 416.4 mW | whole `signoff run` |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean at both levels | whole `signoff run` |
| Equivalence, RTL match, gate simulation | pass | pass at each level | pass at each level | whole `signoff run` |
| Scan chains | every flop on a chain of one clock | all flushed on both routed netlists (`SCAN PASS`) | all flushed (`SCAN PASS`) | `make scan-sim-stage`, `make scan-sim-top` |
| Control outputs after reset | never unknown | known for 2,000 cycles | known for 2,000 cycles | `make xprop-sim` |
| Throughput, latency | 4 updates a cycle, at most 42 cycles | 4.0, 40 | 4.0, 40 | bench in each `signoff run` |
| Count saturation | 2^24 − 1 base, 2^22 − 1 aging | reached and held | reached and held | `make bench-preload`, `make bench-preload REVISION=aging` at commit 969bca9, on an earlier machine |
| Mutants caught | 26 of 30, 14 of 20 in control | `hht_stage` 29 and 18, `hht` 29 and 17 | `hht_stage` 27 and 18, `hht` 28 and 15 | whole `signoff run` |
| Coverage | 90% of lines and branches | lines 100%, branches 98.2% (`hht_stage`), lines 100%, branches 99.4% (`hht`) | lines 100%, branches 98.4% (`hht_stage`), 99.4% (`hht`) | whole `signoff run` |
| Utilization | about 44% sized, aging near 47% placed | 50.5% of the partition's core routed | 53.3% routed | whole `signoff run` |
| Outline | frozen at RTL freeze | 70.416 × 216 um partition, 524.88 × 248.4 um die | same, `frozen` passes at both levels | whole `signoff run` |
| SLVT share | at most 28% | `hht_stage` 3.8%, `hht` 6.1% | `hht_stage` 8.4%, `hht` 5.3% | `make check-layout-stage`, `make check-layout-top` |
| Cells | about 170,000 planned | 6 × 34,828 + 13,908 = 222,876 routed without fill (corrected plan about 192,000 as placed) | 6 × 39,132 + 14,356 = 249,148 | whole `signoff run` |
| Cells by class | logic, scan, clock, hold, repair | `hht_stage` 20,886 logic, 5,123 scan flops, 1,583 clock tree and gates, 3,888 hold buffers, 2,836 repair buffers; `hht` 7,040, 2,271, 648, 2,148, 1,694 | `hht_stage` 23,341, 5,170, 1,586, 4,484, 4,023; `hht` 7,368, 2,330, 639, 2,148, 1,776 | `scripts/cell_classes.py` on the routed netlists |
| Hold buffers, release 1.1 target | at most 1,550 (`hht_stage` base), 1,790 (aging), 850 (`hht`) | release build 6: `hht_stage` 3,888, `hht` 2,148; release build 8 (chains on the tree, 15 ps margin, HB cells at global routing): `hht_stage` 2,459 at global routing, and 102 delay cells in its unfinished hold ECO; `hht` 1,049 at global routing on a copy of its top (missed, open) | release build 6: 4,484, 2,148; release build 8 resumed at 316e1b0: 2,791 (2,727 at global routing and 64 delay cells of the hold ECO; missed, open) | `make buffer-causes`, runs/hold_recovery_1.rst, runs/release_8.rst |
| Cell area and power, release 1.1 goals | below release build 6's at each level | `hht_stage`: release build 8 4,907.9 um² (at most 5,041.4, met) and 68.598 mW (at most 68.57, missed); 68.43 mW with the power recovery on a copy; `hht` not built | `hht_stage` resumed at 316e1b0: 5,289.2 um² (at most 5,451.9, met) and 68.638 mW (at most 68.78, met); `hht` not built | `signoff run` goals, runs/release_8.rst |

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
| `make ci` | the test command: generated cases up to date, the rebuild comparison's failing case, the top balancing target's lane-mean reader and its failing case, the hold-gap reader's failing case, `signoff` lock, design, bench, coverage (90% of lines and branches) and mutants at both levels of both revisions, the aging sources and their bad inputs, the preload runs (count saturation) and their failing cases, the four-state RTL run and its failing cases, `hht_stage` through global placement with the flow checks and the floorplan check, and `signoff --early` on each level |
| `make signoff` | both revisions side by side (base with 8 flow threads, aging with 6), each with both levels from a clean checkout to GDS (each level with its VT-swap ECO step and its clock balancing step, the partition also with its hold ECO, power recovery and final hold ECO steps), the partition's views, a whole `signoff run --record` of `hht_stage` and then of `hht`, the own checks below and the hand-off views; it ends with an error naming each revision whose own checks missed, after the views; `make signoff-revision REVISION=...` builds one revision |
| `make release` | `signoff run --release` on the four configurations, after `make signoff` |
| `make all` | `make signoff`, then the routed levels' timing reports and pictures |
| `make stage`, `make top` | one level from synthesis to GDS (the partition with its views) |
| `make stage-eco`, `make top-vt-eco` | each level's ECO step on its routed database, part of `make stage` and `make top`: drivers of pins near the slew limit, cells of paths short of setup and the clock gate of a short enable (top), and clock pads above registers short of hold (top) swapped to their SLVT twins, and clock cells above a still-short endpoint swapped back to LVT (top), which moves no cell and no wire |
| `make top-eco` | an earlier ECO on the routed top (clock leaves padded on the extracted parasitics, touched nets rerouted), not part of `make top`: its detailed routing did not converge |
| `make stage-balance`, `make top-balance` | each level's clock balancing step, part of `make stage` and `make top` after the ECO step: sign-off's extraction of the routed level (`signoff run --only parasitics`), its clock leaves (the partition's, and the top's own registers) brought toward their windows by SLVT, LVT and RVT swaps of clock cells (the partition to `STAGE_BALANCE_TARGET`, 278 ps; the top to the mean of the partitions' lane registers that the flat clock check reads, its partition pins first shifted and brought within 4 to 5 ps by the trunk's own cells, and the leaves of the ingress registers on the stage 1 hop and the export registers on the stage 6 hop into windows from those partitions' own lane registers), the ECO step again (the top's with 5 ps of setup margin), and the final report and GDS written again |
| `make top-balance-target`, `make top-leaf-pad`, `make top-balance-vt` | the parts of `make top-balance`: the flat clock check's target for the top's leaves (with the trunk shift and the two hop partitions' lanes), the routed leaf pad step (`flow/hht/leaf_pad.tcl`: early leaves padded on the routed top and their nets rerouted; part of `make top-balance` only with `TOP_LEAF_PAD=1`, which is off), and the VT swaps with the ECO step again |
| `make hold-gap LEVEL=...` | FF hold slack of every register and SRAM data pin of a routed, balanced level with the global routing estimate, the flow's extraction and sign-off's, compared endpoint by endpoint by pin class (`hold-gap-case` fails its reader on a bad listing) |
| `make buffer-causes` | each routed level's hold buffers by their load and its repair and port buffers by cause |
| `make stage-hold-eco`, `make stage-power-eco`, `make stage-hold-eco-final` | steps of `make stage` after the balancing step: the routed hold ECO on sign-off's extraction of the balanced partition (repair_timing, then a delay cell in front of each endpoint under 5 ps, from SLVT and LVT BUFx2 up to HB4 as its setup slack allows, new cells legalized and their nets rerouted), then power recovery (LVT cells with 150 ps of setup slack to RVT, no cell moved), then the hold ECO again on sign-off's extraction of the finished partition |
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
