Release build 4
===============

A fresh clone of main at commit 969bca9 with an empty ``build/`` (a link to
an empty scratch folder), built with that commit's files alone by one
``make signoff`` on a machine that had none of the earlier builds' folders:
both revisions side by side, the base with 8 flow threads and the aging
revision with 6, each ``signoff run`` with ``--record`` and 8 cores. The
checkout did not move during the build. Commit 969bca9 turns on the two
settings of the balancing step that met their rows as trials on copies of
release build 3's base databases (runs/release_3.rst, "Third attempts"):
``TOP_TRUNK_FLAT_TARGET = 245`` (the trunk shift) and ``STAGE_BALANCE_LOOP
= 1`` (the loop guard). Everything else is as in release build 3.

Timeline (UTC, 2026-12-22): ``make signoff`` started at 16:47. The base
partition was balanced at 18:27 and signed off at 18:45, the aging one at
19:22. The base top was balanced at 19:29 and signed off at 20:09, the
aging top balanced at 20:12.
The aging top's ``--record`` run failed at about 21:05, and ``make signoff``
stopped there with an error, before the aging revision's own checks and
views. The aging own checks were then run by hand (``make -k own-checks
REVISION=aging`` in the same folder). The base top's ``--release`` run was
still running when the machine was replaced, and its result is lost.

The release bars (``signoff run --release``) ran on each configuration
after its ``--record`` run, through the targets that ``make release`` calls
(``make signoff-stage`` and ``make signoff-top`` with
``SIGNOFF_FLAGS=--release SIGNOFF_OUT_SUFFIX=.release``), with 3 cores each.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record`` run
     - ``--release`` run
   * - ``hht_stage``, base
     - SIGNOFF PASS, 27 checks; setup +2.7 ps, hold +1.2 ps
     - SIGNOFF PASS, 28 checks
   * - ``hht``, base
     - SIGNOFF PASS, 28 checks; setup +3.5 ps, hold +4.6 ps
     - not finished: the machine was replaced while it ran
   * - ``hht_stage``, aging
     - SIGNOFF PASS, 28 checks (``frozen`` among them); setup +2.3 ps,
       hold +7.4 ps
     - SIGNOFF PASS, 29 checks
   * - ``hht``, aging
     - SIGNOFF FAIL, 27 of 29 checks passed: ``slack``
       (output_setup at SS -7.1 ps on 1 of 126 endpoints,
       ``u_export.export_sent_count[28]`` to ``scan_out[25]``) and
       ``electrical`` (slew 330.6 ps against 320 at ``_17167_/B2``, driven
       by ``place3651``, a BUFx2 already in SLVT)
     - not run: the ``--record`` run failed

The ``--record`` runs wrote their figures to ``runs/signoff.csv``.

The balancing steps
-------------------

From the flow's logs (``6_3_balance.log``, ``6_4_balance_eco.log`` of each
level), sign-off's extraction at SS with the derate:

.. list-table::
   :header-rows: 1

   * - Level
     - Before the step
     - After it
     - Setup guard
   * - ``hht_stage``, base
     - sinks 239.9 to 283.6 ps, lane registers within 41.0 ps
     - sinks 268.7 to 290.2 ps, lane registers within 8.9 ps
     - 2 slowing steps taken back (the loop guard); the ECO step then
       mended setup (2.0 ps worst)
   * - ``hht_stage``, aging
     - sinks 242.3 to 291.7 ps, lane registers within 33.1 ps
     - sinks 250.5 to 288.6 ps, lane registers within **17.9 ps**
     - 7 slowing steps taken back (the capture guard)
   * - ``hht``, base (leaf target 523.9 ps)
     - own registers 76.3 to 521.8 ps (``reg_clk`` ones included), port
       registers within 53.9 ps
     - trunk: pins' mean 237.8 to 233.2 ps (asked 235.3), 1 swap, target
       519.3 ps; port registers 497.0 to 525.1 ps (28.1 ps)
     - 4 slowing steps taken back
   * - ``hht``, aging (leaf target 531.2 ps)
     - port registers within 41.6 ps
     - trunk: 240.8 to 231.5 ps (asked 232.2), 2 swaps, target 521.9 ps;
       port registers 511.7 to 526.6 ps (15.0 ps)
     - 2 slowing steps taken back

The partitions start from the same figures as in release build 3: the flow
up to the balancing step repeats exactly. The base partition's step repeats
the loop guard's trial. The aging partition's does not repeat release build
3's (lane registers within 8.4 ps there): with ``STAGE_BALANCE_LOOP = 1``
the capture guard also ran in the aging revision, walked up to 200 missing
paths after the rounds, and took back 7 slowing steps. With the guard as
release build 3 ran it (the worst path alone), the same partition takes
back 1 (see below). The loop guard was run as a trial on the base
partition only; its effect on the aging partition was not tried before
this build.

The tops differ from release build 3's from the tree step on, since they
are placed and routed on the new partitions' views. Before their balancing
steps their port registers spread over 53.9 ps (base) and 41.6 ps (aging),
against 16.2 and 29.9 ps in release build 3. The base top's rounds ended at the limit of 12, with one swap a round from
round 4 on; the earliest leaves were in the north strip
(``u_reg_core.table_entry`` and others, 494 ps, under the strip's chain of
twelve BUFx4 pads, ``clkpad_37`` to ``clkpad_48``). A run with more rounds
(below) ended before its limit with nothing left to swap, so the limit was
not what stopped the step.

Own checks
----------

Base revision (``make -k own-checks`` inside ``make signoff``):

- scan shift on the routed netlists: PASS at both levels; four-state run:
  PASS; layout targets: PASS (SLVT 3.8% of the partition's cells, 6.1% of
  the top's);
- flat timing, every lane hop: PASS in all four runs (func SS setup +0.8
  ps, func FF hold +1.2 ps, shift SS setup +379.4 ps, shift FF hold +10.5
  ps);
- clock tree: FAIL on 5 limits. Met: partition pins 235.7 to 247.3 ps
  (within 11.7 ps). Missed: sinks 263.2 to 288.6 ps and the top's own
  registers 493.9 to 527.2 ps as spreads inside the groups below;
  insertion 535.9 ps and skew 42.0 ps (met); each partition's lane
  registers within 8.2 to 8.4 ps (met); ingress with stage 1 within 12.7
  ps and stage 6 with export within 13.5 ps (missed, 10 ps); the
  ``desc_``, ``exp_`` and ``scan_`` port registers 21.7, 24.0 and 23.0 ps
  off their means (missed, 10 ps).

The base views were written (25 files).

Aging revision (run by hand after ``make signoff`` stopped): scan shift
PASS at both levels, four-state run PASS, layout targets PASS (SLVT 8.3%
and 5.5%); flat timing func SS -10.0 ps on 1 endpoint (the same path as the
sign-off miss), the other three runs PASS; clock tree FAIL on 15 limits
(partition pins 239.0 to 250.7 ps met; sinks 248.2 to 286.3 ps, lane
registers within 19.2 ps, every group, and insertion 537.0 ps missed).
The aging views were not written.

Bank loop
---------

``make stage-timing`` on the routed base partition: 100.9 ps from the SRAM
read (the specification's 100 ps: met) and 132.5 ps from the forwarding
registers, as in the trial.

The aging partition with the loop guard's settings confined to the base
------------------------------------------------------------------------

Commit e8876d0 gives the loop guard's settings (the capture guard and the
128 ps on the write-back registers) to the base revision alone. It was run
on a copy of this build's aging partition (``6_final.odb`` restored from
``6_eco.odb``, 3 flow threads), by ``make stage-balance stage-abstract
REVISION=aging``:

- The setup guard took back 1 slowing step. Sinks 266.2 to 288.6 ps, lane
  registers 275.7 to 284.1 ps (within 8.4 ps), as in release build 3.
- ``signoff run`` on the copy: setup +2.0 ps, hold +7.4 ps, port skew 12.1
  ps, clock slew 31.5 ps, every physical check passed. Its ``bench``,
  ``coverage``, ``mutants`` and ``gatesim`` checks failed only because the
  copy lacked the aging test cases (``make aging-cases`` was not run in
  it); they are not counted.

The aging top was then being built on that partition (``make top
REVISION=aging`` with 6 threads, then the clock-tree and flat-timing
checks) when the machine was replaced; it was in detailed routing and its
results are lost. Release build 5 builds commit e8876d0 whole.

A fourth attempt not counted
----------------------------

The base top's balancing step was run again on a copy with 30 rounds.
The copy's ``6_final.odb`` was restored from ``6_eco.odb`` but its
``6_final.v`` was not, so the step's flat clock check read the already
balanced netlist and asked the trunk and the leaves for other targets
(pins' mean 240.0 ps, leaf target 519.2 ps). Its rounds ended at round 9
with nothing left to swap, not at a limit, and the port registers came to
499.8 to 524.9 ps (25.1 ps) after the guard took back 4 steps. More rounds
therefore do not close the port groups on this tree; the run's other
results are not used.

Not done
--------

- ``make rebuild-compare`` did not run: release build 3's folder was not
  on this machine.
- The aging top was not rebuilt on the partition of commit e8876d0, and no
  whole ``make signoff`` ran at that commit.
- The cause of the tops' wider port-register spread before the balancing
  step was not traced past the balancing log.
