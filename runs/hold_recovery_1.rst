Hold buffer recovery, first pass
================================

Release 1.1 is to recover the hold buffers that release build 6 (release
1.0.1, commit 82a6160) carried on its shift paths, keeping its results.
Release build 6's routed base partition held 3,888 hold buffers and 2,836
repair and port buffers among 34,828 cells. This record covers the trials
on copies of that partition, the hold margin measurement, the buffers by
cause, and release build 7 at commit d448f48, whose base partition met the
hold buffer target and missed hold at sign-off.

What changed
------------

- **Scan chains on the built tree** (``flow/common/scan_restitch.tcl``,
  commit 0f8e310). In the clock tree step, after the tree is built and
  balanced and before hold repair, every scan flop of a clock is grouped by
  its leaf, the leaves are ordered by the position of the cell that drives
  them along a closed curve that starts and ends at the scan pins, and each
  leaf goes whole to the chain that is furthest behind on that curve. The
  partition uses a closed Hilbert (Moore) curve from the middle of its south
  edge, and the top the angle round the die from its scan pins, since its
  flops lie in the strips round the partition row. Chain lengths are then
  evened to within one flop. The scan_in and scan_out buffers are moved
  onto the line between the pin and the chain's new end flop, so each of
  the top's chains starts and ends beside its pins.
- **Hold margin 5 ps** (was 15, and 15 again from commit 32499c2, after
  release build 7) and **HB delay cells at global routing** (commit
  d448f48, kept). The clock tree step already freed the HB cells for hold
  repair. The global routing step sets the dont-use list again before its
  repair, so with the platform's ``*xp*`` pattern it repaired hold with
  BUFx2 cells. It now gets a list that names every other xp cell.
- **Hop leaves judged by their extent** (commit ff7c14e). The top's
  balancing step judges each leaf of the ingress and export hop registers by
  its earliest and latest hop register against its window, not by its mean.
- **Goals**: the sign-off configurations hold each level's cell area and
  power below release build 6's (commit 4542871).

Trials on copies of release build 6's partition
-----------------------------------------------

Release build 6's base partition was built again at commit 6ed86dc with 8
threads. Its final netlist has release build 6's cells by class exactly
(20,886 logic, 5,123 scan flops, 1,583 clock cells, 3,888 hold buffers and
2,836 repair buffers). Copies of its placed database then ran the clock tree
step and global routing with the chains stitched on the tree. Hold buffers
are counted on the global-routed database by ``make buffer-causes``'s
script; routing and the later steps add none.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold margin
     - Global routing's hold cells
     - Hold buffers
     - On SI pins
   * - Release build 6 (chains by location)
     - 15 ps
     - BUFx2
     - 3,888
     - 1,353
   * - trA
     - 15 ps
     - BUFx2
     - 2,837
     - 241
   * - trB
     - 5 ps
     - BUFx2
     - 1,620
     - 122
   * - trC
     - 3 ps
     - BUFx2
     - 1,681
     - 115
   * - trD
     - 5 ps
     - HB4xp67
     - 1,529
     - 122
   * - trF, the flow from commit 32499c2
     - 15 ps
     - HB4xp67
     - 2,459
     - 241

On the copy, the chains changed leaf 815 to 979 times each before and 149
to 160 times after, for 2,148 to 2,535 um of hops before and 4,829 to
4,997 um after (``FLW-0855`` and ``FLW-0857`` lines). A scan shift
simulation of trA's clock tree database (``make scan-sim-stage`` on its
netlist and new listing) passed all four chains. Before repair, on the
placement estimate at FF, 2,138 SI pins of release build 6's tree lay under
15 ps of hold slack, against 317 with the chains on the tree.

The stitching alone took a third of the hold buffers away. Most of the rest
serve functional paths that any stitching leaves: the SRAM write ports,
which need about 50 ps of hold and are reached from the bank's write
registers through an inverter, and the ``lane_in`` ports, whose budget
allows the data 20 ps before the clock. Those are why the margin matters.
At 3 ps the clock tree step left more for global routing, which repaired
them with BUFx2 cells, so trC ended above trB.

Hold margin measurement
-----------------------

``make hold-gap`` times every register and SRAM data pin of a routed level
at FF three times, on the final netlist with each source of parasitics, and
compares each pin's hold slack with the one on sign-off's extraction (the
balancing step's ``signoff run --only parasitics``). It ran on the rebuilt
release build 6 partition. The flow's own extraction of the routed level
(``6_final.spef``) gave the same slack as sign-off's on every one of its
16,009 timed pins, to 0.1 ps. The global routing estimate, which the flow's
last hold repair sees, differs:

.. list-table::
   :header-rows: 1

   * - Pins
     - Timed
     - Estimate above sign-off, median
     - 99th percentile
     - Largest
   * - SI, estimate under 20 ps
     - 1,192
     - 0.5 ps
     - 2.5 ps
     - 4.2 ps
   * - D, estimate under 20 ps
     - 472
     - −0.1 ps
     - 7.3 ps
     - 11.5 ps
   * - SRAM, estimate under 20 ps
     - 52
     - −2.1 ps
     - 5.4 ps
     - 6.8 ps

A pin under 20 ps on the estimate is one that the repair may leave near its
margin. The same measurement on release build 7's routed base partition
(below), built with a 5 ps margin, gave:

.. list-table::
   :header-rows: 1

   * - Pins
     - Timed
     - Estimate above sign-off, median
     - 99th percentile
     - Largest
   * - SI, estimate under 20 ps
     - 2,188
     - 0.4 ps
     - 1.8 ps
     - 8.0 ps
   * - D, estimate under 20 ps
     - 933
     - 0.0 ps
     - 8.5 ps
     - 15.4 ps
   * - SRAM, estimate under 20 ps
     - 328
     - −1.8 ps
     - 5.0 ps
     - 7.9 ps

Again the flow's extraction equalled sign-off's on every pin. On the shift
paths a 5 ps margin would nearly cover the estimate's error (4 of 2,188 SI
pins lie more than 5 ps above sign-off, none more than 8). On the
functional paths it does not: the largest errors are on the D pins of the
lane input registers of lane 3 (``g_lane_in[3].input_count[22]``, 15.4 ps),
which take ``lane_in`` data whose budget starts 20 ps before the clock.
Repair has one margin for both kinds of path, so the functional paths set
it. The flow keeps 15 ps (commit 32499c2), with which release build 6
signed off hold at every level.

Buffers by cause in release build 6
-----------------------------------

From ``scripts/buffer_causes.tcl`` on the rebuilt release build 6
partition. A repair buffer's cause is the step and rule that its name
records, and its head is the cell at the start of its buffer chain.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Cause
     - Count
   * - ``place*``
     - slew and capacitance in timing-driven global placement, on chains
       from flops (1,321), logic (612) and the input ports (160)
     - 2,093
   * - ``input*``, ``output*``
     - port buffers
     - 636
   * - ``wire*``
     - long wires, repair_design
     - 87
   * - ``load_slew*``
     - slew, repair_design
     - 15
   * - ``rebuffer*``, ``clone*``
     - setup, repair_timing
     - 5

Of the 1,321 placement buffers headed by a flop, 562 fan out the lane input
registers (``g_lane_in``) to the eight banks and 561 the banks' own
registers. Fanout itself is not a cause here: the platform sets no fanout
limit that repair met. The stitching does not touch these buffers, since
they carry functional nets before the clock tree exists.

Release build 7
---------------

A fresh clone at commit d448f48 (the chains on the tree, the 5 ps margin,
HB cells at global routing, the hop leaves judged by their extent and the
goals) with an empty ``build/`` ran ``make signoff`` from 20:14 UTC on
2026-12-23, base on 8 threads and aging on 6. Detailed routing of the base
partition took 1 hour 39 minutes on this machine (20:40 to 22:19), and of the aging one
longer. The base partition's ``signoff run --record`` ended SIGNOFF FAIL on
two checks, and the build was stopped at 23:22, with the base top in global
routing and the aging partition in detailed routing. No level of release
build 7 is signed off and no own check ran.

.. list-table::
   :header-rows: 1

   * - ``hht_stage``, base
     - Release build 6
     - Release build 7
   * - Hold buffers
     - 3,888
     - 1,529
   * - Repair and port buffers
     - 2,836
     - 2,859
   * - Cells, with taps and end caps
     - 34,828
     - 32,492
   * - Cell area
     - 5,041.5 um²
     - 4,813.6 um²
   * - Power
     - 68.58 mW
     - 68.55 mW
   * - Setup at SS
     - +2.7 ps
     - +6.4 ps
   * - Hold at FF, ``func``
     - +1.2 ps
     - −9.3 ps, 44 endpoints
   * - Hold at FF, ``shift``
     - met
     - −6.2 ps, 15 endpoints
   * - Clock slew at TT
     - 49.6 ps
     - 61.1 ps on ``u_config.g_key[11]``'s leaf, 4 pins over 60 ps
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, clocks)

Sign-off's worst hold paths::

  hold/func/FF fail -0.00926 ns (at least 0), lane_in_count[75] to
    g_lane_in[3].input_count[3]$_DFF_P_/D; 44 of 10964 endpoints miss
  hold/shift/FF fail -0.006234 ns (at least 0), g_bank[1].u_bank.write_row[1]$_DFF_P_/QN
    to g_bank[1].u_bank.u_ram.u_macro/waddr_in[1]; 15 of 10964 endpoints miss

The balancing step read hold at −12.4 ps before its swaps and −11.5 ps
after, and its ECO mended 13 endpoints by clock pad swaps and left 69 under
0 ps (``6_4_balance_eco.log``). The lane 3 registers' clock reaches them at
197.5 ps at FF, 28.6 ps after the register that the port budget counts
from. The clock slew miss comes from the balancing step's slowing swaps on
one leaf. Both goals passed (cell area 4,813.6 against at most 5,041.4 um²,
power 68.554 against at most 68.57 mW), power by a small amount: the
chains on the tree carry about twice the hop length of the chains by
location.

The aging partition's global-routed database held 1,786 hold buffers
(release build 6: 4,484) and 4,001 repair and port buffers (4,023). The
base top's clock tree step stitched its own chains again (leaf changes 281
to 645 a chain before and 75 to 78 after; ``reg_clk``'s 47 to 9) and
removed 26 repeaters left driving nothing, and left 877 hold buffers after
that step.

The top's chain ends
--------------------

The top's chains now start and end at the flops nearest its scan pins
along the ring, 250 to 357 um from them, against 243 to 415 um before. No
register of the top lies nearer: the scan pins sit at the middle of the
south edge, under the partition row. The top's ``scan_out`` paths were not
timed in a routed build.

Routed hold ECO
---------------

``flow/common/hold_eco.tcl`` (``make stage-hold-eco``) was tried on a copy
of release build 7's balanced base partition. It read hold at −9.0 ps with
69 endpoints under its 2 ps margin on sign-off's extraction, added 29 delay
cells and left the lane 3 registers at −9.0 ps (``RSZ-0064``, unable to
repair). Rerouting 1,899 nets around the new cells had 1,321 violations at
half of its first pass after 15 minutes and was stopped, so no figure after
the ECO was read.

Buffers by cause
----------------

The aging partition's larger count of repair buffers in release build 6
(4,023 against 2,836) is the same in release build 7's global-routed
databases (4,001 against 2,859), by cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Base
     - Aging
   * - Placement slew and capacitance buffers on logic nets
     - 612
     - 1,585
   * - The same on flop, port and SRAM nets
     - 1,481
     - 1,462
   * - Setup (``rebuffer``, ``split``, ``clone``)
     - 5
     - 199
   * - Long wires and slew at repair (``wire``, ``load_slew``)
     - 125
     - 119
   * - Port buffers
     - 636
     - 636

The aging revision's epoch stamps and halving add logic inside the bank
loop, whose wide nets need about 970 more slew and capacitance buffers, and
its loop closes with 2.6 ps, so setup repair adds about 190. None of these
buffers comes from the scan stitching, and this pass removes none of them.

Open
----

- Hold buffers: with the 15 ps margin that hold at sign-off needs, the copy
  with the chains on the tree and HB cells at global routing (trF) kept
  2,459 in the base partition against the target of 1,550. The functional paths hold most of them (the SRAM write
  ports and the lane inputs).
- The top's chain ends lie 250 to 357 um from its scan pins.
- The hop leaves judged by their extent (the aging revision's stage 6 with
  export group) ran in no build.
- No whole build of the current flow has run. Two of release build 7's
  results bear on the next one: its base partition's power was 68.554 mW
  against the goal's 68.57, with 1,300 fewer hold buffers than the 15 ps
  margin leaves, and one leaf's clock slew at TT reached 61.1 ps after the
  balancing step's slowing swaps, against 60 ps.
