Release build 8
===============

Release build 8 is the first whole build of the flow that stitches the scan
chains on the built clock tree. It started as one ``make signoff`` at commit
64da162, on a clone with an empty ``build/`` linked to a scratch folder, on a
15-core machine (base with 8 flow threads, aging with 6, sign-off with 8).
This machine ran the partition from synthesis to its views in 1 hour 17
minutes (release build 7's machine: 1 hour 39 minutes for detailed routing
alone).

Commit e673b8d (the balancing step's clock slew guard) was pulled into the
clone before either partition reached its balancing step; the earlier steps
have the same inputs at both commits.

First sign-off of the base partition (e673b8d)
----------------------------------------------

``signoff run signoff/hht_stage.toml --record`` on the base partition ended
SIGNOFF FAIL (25 passed; failed: slack, goals):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build 6
     - Release build 8 (e673b8d)
   * - Hold buffers (global routing, ``make buffer-causes``'s script)
     - 3,888
     - 2,459
   * - Cells placed (sign-off)
     - 34,828
     - 33,419
   * - Cell area
     - 5,041.5 um²
     - 4,907.9 um²
   * - Power
     - 68.58 mW
     - **68.598 mW** (goal: at most 68.57)
   * - Setup at SS, ``func``
     - +2.7 ps
     - +4.0 ps (``lane_in_digest[83]`` to lane 2's input register)
   * - Hold at FF, ``func``
     - +1.2 ps
     - **−21.1 ps**, 73 of 10,964 endpoints, all lane input port paths
       (``lane_in_digest[122]`` to ``g_lane_in[3].input_digest[2]``); TT
       −3.6 ps, ``shift`` FF −1.1 ps on the same path
   * - Clock slew at TT
     - 49.6 ps
     - 46.8 ps (the slew guard took back no step: slowest leaf pin 52.5 ps
       at SS against its 70 ps bound)
   * - IR drop
     - 1.05%
     - 1.05%

Sign-off's worst hold path puts the lane 3 input register's clock at
215.0 ps at FF, 41.3 ps after the register that the port budgets count
from (``g_bank[4].u_bank.address_digest[2]``, 173.7 ps), and the FF mean
at 186.0 ps.

Why the lane registers stayed apart
-----------------------------------

The balancing step read the base partition's lane registers from 241.3 to
295.2 ps at SS before its swaps (53.8 ps; release build 6's partition: 41.0
ps) and from 261.8 to 291.0 ps after them (29.2 ps; release build 6: 8.9
ps). The latest leaves hang under one level-1 branch
(``clkbuf_1_0_0_clk``) whose every cell is SLVT after the rounds, so no VT
step can make them earlier, and their cells are shared with early leaves.

The tree step pads each leaf to its target on placement estimates
(``set_wire_rc -clock -layer M5``). On this partition, the estimate of each
leaf's arrival, taken on the routed database's placement, lies from 9.4 ps
before to 37.5 ps after the routed arrival at SS (median 16.5 ps after).
Grouped by the level-3 clock buffer, the error is from −7.8 to +32.6 ps
between groups and 3 to 12 ps within one. The tree step therefore leaves
whole branches early or late after routing. The top's fitted clock values
(``flow/hht/clock_rc.tcl``) did not narrow it: −44.5 to −3.4 ps. The
routed balancing step can slow an early leaf by VT steps but cannot speed
a late one past SLVT.

A trial on a copy of the partition's routed database raised the balancing
target, after the rounds, to the latest lane leaf less the tolerance (from
278 to 287.6 ps) and ran the rounds again. The lane registers then spread
20.8 ps, 64 sinks went past the 300 ps window, and hold read −18.9 ps.
The change was not kept.

Power by class
--------------

From sign-off's ``power/instances.tsv`` of the first run (the logic alone,
the SRAMs aside):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power
   * - Clock buffers
     - 1,259
     - 2.276 mW
   * - Scan flops
     - 5,123
     - 1.740 mW
   * - Logic
     - (with taps and fill) 74,071
     - 0.784 mW
   * - Repair buffers
     - 2,856
     - 0.673 mW
   * - Tree step's pads
     - 246
     - 0.282 mW
   * - Hold buffers
     - 2,459
     - 0.068 mW
   * - Clock gates
     - 78
     - 0.060 mW

The hold buffers burn little in functional mode; the clock tree and the
registers burn most of the logic's power. By VT, the clock network's SLVT
cells carry 2.352 mW and the data path's LVT cells 3.259 mW. In the kit's
TT Liberty an RVT cell's mean internal energy is 0.80 to 0.85 of its LVT
twin's (BUFx2, BUFx8, SDFHx1).

Power recovery (b3acc39). The partition's ECO step after balancing swaps
every LVT cell off the clock network with at least 150 ps of setup slack on
every signal pin (a register also needs 10 ps of hold slack at its inputs)
to its RVT twin, then takes the swaps back on the worst paths while setup
lies under its margin. On a copy of the balanced base partition it swapped
25,622 cells, read setup −49.6 ps, took 220 back and kept 25,402 with setup
+4.6 ps in the flow's view. ``signoff run --only power`` on that copy read
68.43 mW against 68.598.

The lane input hold
-------------------

The routed hold ECO (``flow/common/hold_eco.tcl``) ran as a trial on the
balanced copy. ``repair_timing -hold`` added no cell for the 76 endpoints
under 2 ps (the worst −21.1 ps, all lane input port paths). Since
b3acc39 the ECO then puts a delay cell in front of each endpoint still
under the margin, the smallest HB cell whose delay at FF covers the
shortfall where the pin's setup slack allows that cell's delay at SS with
10 ps to spare. Three rounds placed 100 cells and left hold at +1.6 ps in
the flow's view; the lane input register ``g_lane_in[3].input_digest[3]``
had 32.8 ps of setup slack and 2.0 ps of hold, and was left alone. The
step is now part of ``make stage``.

In the resumed build the ECO's detailed routing stopped with DRT-1231 (a
pin without access point, ``g_bank[4].u_bank.address_count[11]``'s SE),
and the retry in ``hht_eco::reroute`` never ran: the router raises only
the code, and names the pin in its output. The retry now reads that output
and reroutes the pin's net and its neighbours' (7071f93).

The base top's global routing
-----------------------------

The base top stopped in global routing's ``repair_design`` with RSZ-3006:
it tried to put a buffer ahead of a marked detour repeater
(``detour_14``) on net ``_02084_``, a scan hop from
``u_export.threshold_q[10]``'s QN that runs 58 um to the chain's first
repeater and also drives a functional load 5 um away. Marking the chains'
nets as well moved the stop to ``repair_timing`` (ODB-0372, a marked net).
Since 1731394 each chain starts with a repeater beside its driving cell:
on a copy of the top, the tree step then detoured 32 nets with 109
repeaters (77 before) and global routing passed, with 1,049 hold buffers
(416 on D pins, 155 on SI pins, 462 on other buffers).

Resumed from the balancing step
-------------------------------

Each fix was tried on the build's routed partitions, resumed from the
balancing step in the same clone (``make stage-balance`` and the steps
after it, then ``make signoff-stage``), since the flow before that step is
the same at every commit below.

.. list-table::
   :header-rows: 1

   * - Commit
     - Base partition
     - Aging partition
   * - b3acc39 (power recovery in the balancing step's ECO, the hold ECO
       with delay cells at a 2 ps margin)
     - 100 delay cells; the ECO's detailed routing stopped with DRT-1231
       on ``g_bank[4].u_bank.address_count[11]``'s SE pin, and the retry
       did not run
     - 41 delay cells, +2.0 ps in the flow's view; SIGNOFF FAIL on hold
       alone: −7.85 ps at FF on three lane 3 input registers
       (``lane_in_digest[126]`` to ``g_lane_in[3].input_digest[6]``); power
       68.638 mW (goal at most 68.78), cell area 5,287.9 um² (at most
       5,451.9), 37,408 cells, clock slew at TT 44.4 ps
   * - 7071f93 (the retry reads the router's output)
     - the retry ran, rerouting the pin's net and 181 around it, and the
       router stopped on the same pin
     - not run
   * - fdbc043 (the ECO on sign-off's extraction of its input, 5 ps
       margin, new cells a site apart, neighbouring clock nets kept)
     - 85 endpoints under 5 ps; the router stopped on the same pin again.
       That register had been swapped to RVT (``SDFHx1_ASAP7_75t_R``) by
       the power recovery, and no new cell lies within 3 um of it (read
       on the ECO's placed database), so the power recovery was moved
       after the hold ECO
     - on the first ECO's result: 19 more cells, +5.1 ps in the flow's
       view; stopped to free the machine
   * - 316e1b0 (power recovery in a step of its own, after the hold ECO)
     - 102 delay cells in three rounds (24 checks left alone for want of
       setup slack, 11 endpoints left under 5 ps), hold +2.6 ps and setup
       −1.5 ps in the flow's view; the reroute of 1,630 nets stopped with
       DRT-1231 on the same pin at the router's third pass, with every
       register LVT, so the RVT swap was not the cause. The retry
       (1,344 nets) was stopped to free the machine
     - 64 delay cells in two rounds (hold +5.4 ps and setup +2.1 ps in
       the flow's view), a clean reroute, and power recovery (21,727 cells
       to RVT, setup +2.1 ps after the ECO's setup swaps). **SIGNOFF PASS**,
       28 checks: setup at SS +1.8 ps (``lane_in_digest[124]`` to lane 3's
       input register), hold at FF +0.9 ps (``lane_in_digest[153]``), shift
       hold +12.7 ps, clock slew at TT 44.3 ps, power 68.638 mW (at most
       68.78), cell area 5,289.2 um² (at most 5,451.9), 52.2%, 37,431
       cells; by ``scripts/cell_classes.py`` 23,341 logic, 5,170 scan
       flops, 1,586 clock cells and gates, 2,791 hold buffers (release
       build 6: 4,484) and 4,015 repair buffers (4,023)

The aging top, built on the partition of the b3acc39 row, passed its tree
step (28 nets detoured with 98 repeaters) and global routing
(``repair_design`` and ``repair_timing``), and was stopped in detailed
routing to free the machine. No top of this build was signed off.

Open
----

- **The base partition's lane inputs.** Lane 3's input registers are
  clocked about 41 ps after the register that the port budgets count from,
  so their port paths need delay for hold while the tightest keep only 28
  to 37 ps of setup slack: the hold ECO's delay cells took the flow's view
  of setup to −1.5 ps. The cause is the tree step's padding on an estimate
  that misses the routed arrival by branch (above). Next: pad the tree on
  global routing's parasitics, or on clock wire values fitted to the
  partition's own routed clock nets, before hold repair.
- **The ECO reroute on one pin.** The router stops with DRT-1231 on
  ``g_bank[4].u_bank.address_count[11]``'s SE pin in every reroute of the
  base partition's hold ECO, its retry included. Next: a retry that drops
  every wire and keeps the guides, which served once on another block.
- **The aging partition passes, but on a thin margin**: setup +1.8 ps and
  hold +0.9 ps, both on lane 3's input port paths.
- **No whole build of the current commit**, so release 1.1 is not made.
  Neither top was signed off; the own checks, the views, the rebuild
  comparison and the release bars did not run on this build. The aging
  export group (hop leaves judged by their extent) did not run.
- **Hold buffers** stay above the targets (``signoff/pending``).
- The ``--record`` runs wrote ``runs/signoff.csv`` in the build's clone
  only; main keeps release build 6's rows.
