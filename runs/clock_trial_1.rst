Clock leaves balanced by VT swaps on the routed levels: a trial
===============================================================

A further attempt on the flat clock rows (``flat:clock-tree:partition-sinks``,
``top-registers`` and ``groups`` in ``signoff/pending``) and on flat timing
(``flat:timing``, ``flat.aging:timing``). It works on the routed databases
of a build, after ``make signoff``, and is not part of ``make signoff``:
``make clock-trial`` (``mk/trial.mk``, ``scripts/leaf_vt_trial.tcl``,
``scripts/lane_mean.py``) writes its results to the flow revision
``REVISION_trial`` beside the build's own.

Why on the routed databases
---------------------------

Both trees are balanced at the tree step on placement estimates, and
routing moves the leaves: in the partition the routed leaves came 6 to 39 ps
before the estimate, most on the long leaf nets where the lane registers sit
(runs/stage_clock_2.rst); at the top, global routing's repair sped up the
north strip's clock pads (runs/release_1.rst). A swap between a clock cell's
SLVT, LVT and RVT twins keeps its footprint and pins, so it moves no cell
and no wire, and the extraction of the build stays valid.

What the trial does
-------------------

1. Partition: every clock leaf's mean arrival at SS, with the constraints'
   derate, counted from the cells that the ``clk`` net drives first (where
   the flat check reads the partition's pin), is brought toward
   ``TRIAL_STAGE_TARGET``: an early leaf slows the highest clock cell above
   it whose latest leaf is not after the target, a late leaf speeds up the
   highest cell whose earliest leaf is not before it, one VT step a round,
   each cell at most three steps, tolerance 3 ps. The partition is read with
   sign-off's extraction at SS and FF, on its own constraints.
2. The ECO step (``flow/common/vt_eco.tcl``, as at the top: setup and hold
   margins of 2 ps) mends what the later clocks cost.
3. The partition's timing views are written again, one corner a session.
4. The flat clock check on the trial's partition with the build's top reads
   the mean of the six partitions' lane registers; that is the top's target.
5. Top, on the new views: the same balancing for the top's own registers
   only (the 23 clock cells above the partitions' pins are left alone),
   tolerance 4 ps; a setup guard then takes back the slowing step nearest
   the launching register of any path that misses setup; then the ECO step.
6. The flat clock check and flat timing (``func`` at SS and FF) on the two
   netlists with the build's flow extraction, and ``signoff run --only
   slack,clocks,electrical`` on each level (sign-off extracts again).

RVT is on the ladder: the flow builds with LVT and SLVT only, so the trial's
sessions and its flat checks load the RVT libraries too (``CHECK_VTS``).

Runs
----

First run, base, on release build 1's databases (runs/release_1.rst), at
commit 5bd7801 with a partition target of 275 ps and a top target of 517 ps
set by hand from the flat check. The flat design then read the partitions'
sinks at 261.4 to 288.6 ps and the lane registers within 20.3 ps, while the
partition alone had read them within 10.5 ps; the aging partition at 275 ps
read its earliest sink 3.7 ps earlier flat than alone, 1 ps under the
window. So the target became 278 ps, and the top's target is now read by
the flat check (commit 69b45c6). The first run repeated exactly on release
build 2's databases, which equal release build 1's.

Final runs: ``make clock-trial`` and ``make clock-trial REVISION=aging`` at
commit 69b45c6 on release build 2's databases (runs/release_2.rst), one
thread a session, sign-off with 3 cores.

- Partition, base: 5,139 sinks from 239.9 to 283.6 ps to 270.8 to 290.2 ps
  alone, lane registers from a 41.0 ps spread to 8.8 ps; the ECO step
  swapped 23 cells to SLVT and left one scan input at −0.4 ps of hold on
  the flow's reading (sign-off reads +1.2 ps). Top target 521.1 ps; the
  guard took back 5 steps; the ECO step swapped 1 cell.
- Partition, aging: 5,186 sinks from 242.3 to 291.7 ps to 266.2 to 288.6 ps
  alone, lane registers from 33.1 ps to 8.4 ps; the ECO step swapped 96
  cells to SLVT and put 8 clock cells back to LVT. Top target 526.2 ps; no
  guard step; the ECO step swapped nothing.

.. list-table:: Release build 2 against the trial (flat checks on the flow's extraction)
   :header-rows: 1

   * - Figure
     - Limit
     - Base, release
     - Base, trial
     - Aging, release
     - Aging, trial
   * - Partition sinks after the pin
     - 250 to 300 ps
     - 236.4 to 282.0
     - 261.3 to 288.6 (met)
     - 238.5 to 289.3
     - 263.8 to 287.5 (met)
   * - Top's own registers
     - 470 to 560 ps
     - 445.3 to 505.4
     - 491.5 to 525.8 (met)
     - 471.6 to 526.0 (met)
     - 519.7 to 531.9 (met)
   * - Insertion, skew
     - 595, 100 ps
     - 533.3, 88.0
     - 539.3, 47.9
     - 543.2, 71.6
     - 541.1, 35.3
   * - Lane registers of a partition
     - 10 ps
     - 42.8
     - 17.8
     - 33.1
     - 8.3 (met)
   * - Ingress with stage 1
     - 10 ps
     - 61.0
     - 18.0
     - 62.0
     - 10.1
   * - Stage 6 with export
     - 10 ps
     - 34.5
     - 12.7
     - 40.0
     - 15.0
   * - ``desc_``, ``exp_``, ``scan_`` registers off their mean
     - 10 ps
     - 19.2, 55.8, 53.1
     - 27.0, 28.7, 28.4
     - 14.0, 7.5, 40.8
     - 3.5, 3.6, 8.7 (met)
   * - Flat timing, ``func`` at SS
     - no violation
     - setup −27.7 on 1 endpoint
     - met: setup +4.0, hold +7.0
     - setup −9.6 on 2 endpoints
     - setup −0.7 on 1 endpoint, hold +12.6
   * - Flat timing, ``func`` at FF
     - no violation
     - met
     - met
     - met
     - met
   * - ``signoff --only slack,clocks,electrical``, ``hht_stage``
     - pass
     - (whole run) setup +10.1, hold +4.3
     - pass: setup +3.0, hold +1.2, port skew 13.9
     - (whole run) setup +0.3, hold +6.5
     - pass: setup +2.0, hold +7.4, port skew 12.1
   * - the same, ``hht``
     - pass
     - (whole run) setup +4.4, hold +13.2
     - pass: setup +3.0, hold +3.1, port skew 28.9
     - (whole run) setup +1.7, hold +13.2
     - pass: setup +0.1, hold +6.3, port skew 30.4

Reading
-------

- The partitions' window and the tops' register window are met in both
  revisions on the routed levels, without moving a wire, and sign-off's
  timing groups pass at both levels of both revisions. Flat timing in
  ``func`` at SS is met in the base revision and misses by 0.7 ps in the
  aging one, since the tops' reference registers and the flattened design's
  are now nearly the same. The cost is margin: the base top's hold falls
  from +13.2 to +3.1 ps and the partition's from +4.3 to +1.2 ps.
- The aging revision meets every group but two (ingress with stage 1 by
  0.1 ps, stage 6 with export by 5.0 ps). The base's lane registers read
  8.8 ps after the balancing step and 17.8 ps in the flat design. Traced
  (a probe, not kept, printing each lane register's arrival on the
  partition alone and in the flat design, after the trial's ECO step): the
  two readings agree within 1.6 to 5.3 ps register by register, and the
  spread comes from the ECO step. To mend setup on ``lane_in_valid[1]`` to
  the enable of ``g_lane_in[1].u_input_gate.u_icg`` (−9.8 to +27.0 ps) it
  swapped that clock gate to SLVT, which moved lane 1's 65 input registers
  to 263.0 to 276.3 ps while the other lane registers stay at 273.5 to
  282.3 ps. The aging partition's ECO step swapped no lane input gate. The
  extraction is not the cause either: sign-off's SPEF of the partition has
  the size of the flow's, and the flat check gives the same figures with
  either (both read on release build 1 and on the first trial). Mending
  that enable path by its data cells, or balancing the leaves again after
  the ECO step, was not run.
- In the base top the guard took back five slowing steps on the ports'
  registers, so the port groups stay 27 to 29 ps off their mean, worse
  than the first run's 15 to 26 ps.

Weakness of the flat clock check found on the way
-------------------------------------------------

The flat check reads a partition's clock pin at the cells that the
partition's ``clk`` net drives first, since the flattened netlist has no
timing point at a hierarchical pin. The wire of that net from the pin to
those cells therefore counts to the trunk, not to the partition. On release
build 1 the top alone (with the partitions' views) reads the pins at 230.1
to 241.5 ps, the flat check 239.9 to 251.3 ps: about 10 ps of the
partition's own wire moves from the partition's window to the trunk's. With
the pins read at the pin, the trial's partition sinks would lie about 10 ps
later (about 271 to 299 ps base) and the pins about 10 ps earlier (230 to
242 ps), both still inside their windows. The check is unchanged; the
design review's table lists it.

Not done
--------

- The trial's databases have no new GDS and no whole ``signoff run``;
  DRC, LVS and the rest were not run on them.
- The trial is not in ``make signoff``; bringing it in needs a whole
  rebuild of both revisions at one commit and their sign-off, which was
  not run.

Taken into the flow
-------------------

At commit ab577d2 the trial became a step of ``make stage`` and ``make
top`` (``stage-balance`` and ``top-balance`` in ``mk/balance.mk``, the
script now ``flow/common/leaf_balance.tcl``), so ``make signoff`` builds,
signs off and writes views of the balanced databases, with a new GDS. The
step reads sign-off's extraction from a ``signoff run --only parasitics``
of the level before it, and the ECO step after it tries a clock gate's own
swap last (``ECO_GATE_LAST``), so that a short enable is mended by its data
cells first.

Rehearsal on release build 2's base databases (a scratch clone at ab577d2,
2 threads a session, results copied from release build 2):

- Partition: the same balancing as the trial (5,139 sinks to 270.8 to
  290.2 ps alone, lane registers within 8.8 ps). The ECO step now mends
  ``g_lane_in[1].u_input_gate.u_icg/ENA`` by its input buffer ``input821``
  (setup −9.8 to +2.0 ps) and leaves lane 1's gate alone; it swapped 22
  cells to SLVT and left the same scan input at −0.4 ps of hold on the
  flow's reading.
- Top: target 522.6 ps; 12 rounds, the guard took back 4 slowing steps;
  the ECO step swapped ``detour_64`` for ``scan_out[25]`` (setup −0.9 to
  +6.8 ps).
- Flat checks on the flow's extraction: partition sinks 269.0 to 288.6 ps,
  top's registers 499.1 to 530.1 ps, insertion 539.3 ps, skew 40.2 ps;
  lane registers within 8.2 to 8.4 ps in each partition and ingress with
  stage 1 within 8.5 ps (met); stage 6 with export 12.6 ps, and the
  ``desc_``, ``exp_`` and ``scan_`` port registers 19.4, 21.1 and 21.1 ps
  off their means (missed). Flat timing in ``func`` passes at SS (setup
  +2.1 ps, hold +7.3 ps) and at FF.
- A second top run with 30 rounds in place of 12 (``BALANCE_ROUNDS``)
  brought the ``desc_`` and ``exp_`` port registers to 15.2 and 16.9 ps
  off their means, ``scan_`` unchanged at 21.1 ps: the guard still takes
  back the slowing steps above the registers that launch the tightest
  port paths, so more rounds were not taken into the flow.
