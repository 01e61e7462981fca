Clock leaves balanced by VT swaps on the routed levels: a trial
===============================================================

A further attempt on the flat clock rows (``flat:clock-tree:partition-sinks``,
``top-registers`` and ``groups`` in ``signoff/pending``) and on flat timing
(``flat:timing``). It works on the routed databases of a build, after
``make signoff``, and is not part of ``make signoff``: ``make clock-trial``
(``mk/trial.mk``, ``scripts/leaf_vt_trial.tcl``) writes its results to the
flow revision ``base_trial`` beside the build's own.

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
   the flat check reads the partition's pin), is brought toward 275 ps, the
   middle of the 250 to 300 ps window: an early leaf slows the highest
   clock cell above it whose latest leaf is not after the target, a late
   leaf speeds up the highest cell whose earliest leaf is not before it,
   one VT step a round, each cell at most three steps, tolerance 3 ps. The
   partition is read with sign-off's extraction at SS and FF.
2. The ECO step (``flow/common/vt_eco.tcl``, as at the top: setup and hold
   margins of 2 ps) mends what the later clocks cost.
3. The partition's timing views are written again, one corner a session.
4. Top, on those views: the same balancing for the top's own registers only
   (the 23 clock cells above the partitions' pins are left alone), toward
   517 ps, the mean of the balanced partitions' lane registers in the flat
   design read on the partition alone; tolerance 4 ps. A setup guard then
   takes back the slowing step nearest the launching register of any path
   that misses setup, then the ECO step.
5. The flat clock check and flat timing (``func`` at SS and FF) on the two
   netlists with the build's flow extraction, and ``signoff run --only
   slack,clocks,electrical`` on each level (sign-off extracts again).

RVT is on the ladder: the flow builds with LVT and SLVT only, so the trial's
sessions and its flat checks load the RVT libraries too (``CHECK_VTS``).

Run
---

On the release build's databases (the build of runs/release_1.rst, commit
b20a245's flow), base revision, one thread a session.

Partition balancing: 5,139 sinks from 239.9 to 283.6 ps before, 269.7 to
290.2 ps after, the 520 lane registers from a 41.0 ps spread to 10.5 ps
(272.8 to 283.3 ps), read on the partition alone. The ECO step then swapped
34 cells to SLVT (lane input paths and one lane input clock gate) and left
one scan input at −0.4 ps of hold on the flow's reading.

Top balancing: the top's own ``clk`` registers from 445.3 to 505.4 ps to all
inside 470 to 560 ps; the setup guard took back 4 steps; the ECO step
swapped nothing (worst setup +2.2 ps on the flow's reading).

.. list-table:: Release build against the trial (flat checks on the flow's extraction)
   :header-rows: 1

   * - Figure
     - Limit
     - Release build
     - Trial
   * - Partition sinks after the pin
     - 250 to 300 ps
     - 236.4 to 282.0 ps
     - 261.4 to 288.6 ps in each partition (met)
   * - Top's own registers
     - 470 to 560 ps
     - 445.3 to 505.4 ps
     - 491.5 to 523.8 ps (met)
   * - Partition pins
     - 220 to 260 ps, within 20
     - 239.9 to 251.3 ps
     - the same (the trunk is not touched)
   * - Insertion, skew
     - 595 ps, 100 ps
     - 533.3 ps, 88.0 ps
     - 539.4 ps, 47.9 ps
   * - Lane registers of a partition
     - within 10 ps
     - 42.8 ps
     - 20.3 ps
   * - Ingress with stage 1, stage 6 with export
     - within 10 ps
     - 61.0 ps, 34.5 ps
     - 16.5 ps, 19.1 ps
   * - ``desc_``, ``exp_``, ``scan_`` port registers off their mean
     - within 10 ps
     - 19.2, 55.8, 53.1 ps
     - 15.2, 21.6, 25.7 ps
   * - Flat timing, ``func`` at SS
     - no violation
     - setup −27.7 ps on 1 endpoint
     - setup −2.4 ps on 1 endpoint, hold +3.9 ps
   * - Flat timing, ``func`` at FF
     - no violation
     - met
     - met
   * - ``signoff --only slack,clocks,electrical``, ``hht_stage``
     - pass
     - (whole run) setup +10.1 ps, hold +4.3 ps, port skew 22.8 ps
     - pass: setup +3.9 ps, hold +1.3 ps, port skew 13.5 ps
   * - the same, ``hht``
     - pass
     - (whole run) setup +4.4 ps, hold +13.2 ps, port skew 30.8 ps
     - pass: setup +0.9 ps, hold +1.1 ps, port skew 28.9 ps

Reading
-------

- The partition window and the top's register window are met on the
  routed levels without moving a wire, and sign-off's timing groups pass
  at both levels; flat timing at SS falls from −27.7 ps to −2.4 ps, since
  the top's reference register and the flattened design's are now nearly
  the same. The cost is margin: hold +1.1 ps at the top and +1.3 ps in the
  partition, against +13.2 and +4.3.
- The lane group is not met. On the partition alone its registers spread
  10.5 ps; in the flat design the same registers spread 20.3 ps. The flat
  design drives the partition's ``clk`` net from the trunk's branch buffer
  where the partition's constraints give the port a driving cell. The
  extraction is not the cause: sign-off's SPEF of the partition has the
  size of the flow's, and the flat check gives the same figures with
  either (both read, release build and trial). The trial balanced on the
  partition alone; balancing on the flat design was not run, and the cause
  of the difference was not traced further.
- The port groups improve but stay over 10 ps: the setup guard kept some
  of the ports' registers early.

Weakness of the flat clock check found on the way
-------------------------------------------------

The flat check reads a partition's clock pin at the cells that the
partition's ``clk`` net drives first, since the flattened netlist has no
timing point at a hierarchical pin. The wire of that net from the pin to
those cells therefore counts to the trunk, not to the partition. On the
release build the top alone (with the partitions' views) reads the pins at
230.1 to 241.5 ps, the flat check 239.9 to 251.3 ps: about 10 ps of the
partition's own wire moves from the partition's window to the trunk's. With
the pins read at the pin, the trial's partition sinks would lie about 10 ps
later (about 271 to 299 ps) and the pins about 10 ps earlier (230 to 242
ps), both still inside their windows. The check is unchanged.

Not done
--------

- The trial's databases have no new GDS and no whole ``signoff run``;
  DRC, LVS and the rest were not run on them.
- The trial is not in ``make signoff``; bringing it in needs a whole
  rebuild of both revisions at one commit and their sign-off.
- The aging revision was not tried.
