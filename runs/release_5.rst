Release build 5
===============

A fresh clone of main at commit e8876d0 with an empty ``build/`` (a link to
an empty scratch folder), on a machine that had none of the earlier
builds' folders, built with that commit's files alone by one ``make
signoff``: both revisions side by side, the base with 8 flow threads and the
aging revision with 6, each ``signoff run`` with ``--record`` and 8 cores.
The checkout did not move during the build. Commit e8876d0 is release build
4's commit (969bca9) with the loop guard's settings confined to the base
revision (runs/release_4.rst).

Timeline (UTC): ``make signoff`` started at 21:40 on 2026-12-22. The base
partition was balanced at 22:51 and signed off at 23:05, the aging one at
23:20 and 23:36. The base top was balanced at 23:42 and signed off at
00:14, the aging top at 00:16 and 00:50. The own checks and the views of
both revisions followed, and ``make signoff`` ended at 01:06 with the error
that names both revisions for their own checks (the flat clock check
alone).

The release bars (``signoff run --release``) then ran in the same folder:
the base revision's two by ``make release SIGNOFF_JOBS=6``, and the aging
revision's side by side through the targets that ``make release`` calls
(``make signoff-stage`` and ``make signoff-top`` with
``SIGNOFF_FLAGS=--release SIGNOFF_OUT_SUFFIX=.release``), with 4 cores
each.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record`` run
     - ``--release`` run
   * - ``hht_stage``, base
     - SIGNOFF PASS, 27 checks; setup +2.7 ps, hold +1.2 ps
     - SIGNOFF PASS, 28 checks (``record`` among them)
   * - ``hht``, base
     - SIGNOFF PASS, 28 checks; setup +3.5 ps, hold +4.6 ps
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht_stage``, aging
     - SIGNOFF PASS, 28 checks; setup +2.0 ps, hold +7.4 ps
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht``, aging
     - SIGNOFF PASS, 29 checks (``frozen`` among them); setup +3.2 ps,
       hold +12.4 ps
     - SIGNOFF PASS, 30 checks (``frozen`` and ``record`` among them)

The ``--record`` runs wrote their figures to ``runs/signoff.csv``. The base
revision repeats release build 4's figures exactly (the same commit for
everything it builds), and the aging partition repeats release build 3's
(the balancing step as release build 3 ran it there). The aging top is new:
it passes, where release build 4's missed output setup by 7.1 ps and one
pin's slew by 10.6 ps.

The balancing steps
-------------------

From the flow's logs (``6_3_balance.log`` of each level), sign-off's
extraction at SS with the derate:

.. list-table::
   :header-rows: 1

   * - Level
     - Before the step
     - After it
     - Setup guard
   * - ``hht_stage``, base
     - sinks 239.9 to 283.6 ps, lane registers within 41.0 ps
     - sinks 268.7 to 290.2 ps, lane registers within 8.9 ps
     - 2 slowing steps taken back
   * - ``hht_stage``, aging
     - sinks 242.3 to 291.7 ps, lane registers within 33.1 ps
     - sinks 266.2 to 288.6 ps, lane registers within 8.4 ps
     - 1 slowing step taken back
   * - ``hht``, base (leaf target 523.9 ps)
     - port registers 457.0 to 511.0 ps (53.9 ps)
     - trunk: pins' mean 237.8 to 233.2 ps, target 519.3 ps; port
       registers 497.0 to 525.1 ps (28.1 ps)
     - 4 slowing steps taken back
   * - ``hht``, aging (leaf target 536.4 ps)
     - port registers 495.9 to 525.8 ps (29.9 ps)
     - trunk: pins' mean 246.5 to 231.9 ps (3 swaps), target 521.9 ps;
       port registers 517.4 to 528.9 ps (11.4 ps)
     - none taken back

Own checks
----------

Both revisions (``make -k own-checks`` inside ``make signoff``): scan shift
on the routed netlists PASS at both levels, the four-state run PASS, the
layout targets PASS at both levels, and flat timing PASS in ``func`` and
``shift`` at SS and FF. The flat clock check fails:

- base, 5 limits, as in release build 4: ingress with stage 1 within 12.7
  ps, stage 6 with export 13.5 ps, and the ``desc_``, ``exp_`` and
  ``scan_`` port registers 21.7, 24.0 and 23.0 ps off their means (10 ps
  each). Met: partition pins 235.7 to 247.3 ps, sinks 263.2 to 288.6 ps
  after their pins, the top's registers, insertion 535.9 ps, skew 42.0 ps,
  each partition's lane registers within 8.2 to 8.4 ps;
- aging, 1 limit: stage 6 with export within 17.4 ps (export registers
  517.7 to 535.1 ps, stage 6's lane registers 519.3 to 527.6 ps). Met:
  ingress with stage 1 (10.0 ps), the port groups (5.9, 5.1 and 9.5 ps off
  their means), the lanes (8.3 ps), insertion 539.2 ps, skew 36.5 ps,
  partition pins within 12.7 ps.

The views of both revisions were written (24 files each, with their
manifests).

Cells by class (``scripts/cell_classes.py`` on the routed netlists): base
as in release build 4; aging partition 23,341 logic, 5,170 scan flops,
1,586 clock tree and gates, 4,484 hold buffers, 4,023 repair buffers; aging
top 7,368, 2,330, 639, 2,148, 1,776.

Bank loop
---------

``make stage-timing`` with ``REPORT_ODB`` on each routed partition, in the
same folder after the build: base 100.9 ps from the SRAM read (the
specification's 100 ps: met) and 132.5 ps from the forwarding registers;
aging 2.6 and 17.9 ps (it closes), as in release build 3.

Why the base top's port registers spread
----------------------------------------

The top's tree step balances its own leaves on placement estimates. In this
build it ended with them 502.4 to 520.2 ps toward 517.4 ps
(``4_1_cts.log``, ``FLW-0572``); routed and extracted they came out 454.7
to 521.8 ps, the earliest 48 ps before their estimate. The earliest leaves
are the north strip's, whose root is delayed by a chain of twelve BUFx4
pads (``clkpad_37`` to ``clkpad_48``). Those pads are LVT in the tree
step's database (``4_cts.odb``) and SLVT from the global route step's
database on (``5_1_grt.odb``): the global route step's repairs swapped
them (its log shows ``repair_design`` resizing 35 cells and ``repair_timing``,
whose move sequence includes ``VTSwapSpeed``, with 134 VT swaps; which of the
two swapped the pads was not traced), and no other clock cell changed
between the two databases (12 of 455 cells driving clock nets, compared by
a throwaway OpenROAD session on both databases). The north strip's registers were thus clocked about 45 ps
earlier than the tree step built them, and the balancing step's VT swaps
could not bring them back: its earliest leaves after the step are still
the north strip's, 494.1 ps and later, under those pads (``FLW-0804``).

Fourth attempts on the port groups, on copies of this build's base top
----------------------------------------------------------------------

All ran on the same machine, during and after the build, each in its own
clone and build folder, on copies of this build's base partition and top.

**Routed leaf pads (t10, t10c).** A new step (``flow/hht/leaf_pad.tcl``,
``TOP_LEAF_PAD = 1``) reads the routed top before its balancing step with
sign-off's extraction and pads each of its own clock leaves that lies more
than 8 ps before the balancing target (less the trunk shift asked for) at
the highest clock cell whose leaves all lie that early, with the pad master
whose delay, read across the pad in place, comes nearest that distance. It
legalizes the pads with every other cell locked and reroutes the nets on
them and on their neighbours within 2 um (``flow/common/eco_route.tcl``).
The first version (t10) timed the pads from the leaves' arrivals again
after each pad; those readings came out early (leaves read earlier after
pads that can only delay them, apparently because a net whose pins change
loses its extracted parasitics in the timer), and its later rounds chose
wrongly. The second (t10c) reads each pad's delay across the pad and
carries each leaf's mean forward, and offers strong SLVT buffers as pads.
Both rerouted clean (0 violations, no pin access stop).

**The tree kept from the repairs (t12).** ``flow/common/post_cts.tcl`` marks
the top's clock buffers and inverters dont-touch once its tree is built, and
``flow/hht/post_grt.tcl`` releases them after global routing's repair. t12
rebuilt the base top from its tree step (``make top-cts top-route
top-finish top-vt-eco top-balance``, 8 threads) on copies of this build's
placed top and base partition: the tree step repeated this build's figures
(429 clock buffers kept), and the north strip's pads stayed LVT.

**Both (t13).** The leaf pad step of t10c on t12's routed top before its
balancing step.

.. list-table::
   :header-rows: 1

   * - Run
     - Port registers before / after the balancing step
     - Flat clock check, groups of 10 ps
     - Flat timing
   * - release build 5
     - 457.0 to 511.0 / 497.0 to 525.1 ps (28.1 ps)
     - ingress with stage 1 12.7 ps, stage 6 with export 13.5 ps; desc,
       exp, scan 21.7, 24.0, 23.0 ps off their means
     - PASS, 4 runs
   * - t10 (pads, first version: 5 pads)
     - 500.2 to 528.7 / 500.1 to 526.2 ps (26.1 ps)
     - 17.3, 16.7; 19.7, 23.8, 18.0 off
     - PASS, 4 runs
   * - t10c (pads: 4)
     - 497.0 to 517.2 / 507.1 to 524.0 ps (16.9 ps)
     - 14.4, 10.6; 12.1, 15.7, 13.7 off
     - PASS, 4 runs
   * - t12 (tree kept)
     - 480.2 to 510.9 / 515.5 to 525.1 ps (9.6 ps)
     - 12.7, 13.5; **6.2, 2.8, 9.8 off (met)**
     - PASS, 4 runs
   * - t13 (tree kept, then pads: 4)
     - 497.6 to 519.0 / 517.3 to 523.7 ps (6.4 ps)
     - 16.6, 12.4; 3.8, 4.4 (met), 10.5 off
     - PASS, 4 runs

t12's top was then signed off whole in its copy (``make signoff-top
REVISION=base SIGNOFF_FLAGS=``, not recorded, 8 cores): SIGNOFF PASS, 29 checks; setup +4.4 ps, hold +9.2 ps, port skew 34.1 ps, clock slew at TT 23.2 ps, IR drop 0.56% at 415.0 mW, 13,908 cells.

The tree kept from the repairs meets the three port groups; it is on in
the flow from commit 72efb20. The leaf pad step stays off
(``TOP_LEAF_PAD`` empty): on top of the kept tree it narrowed the port
registers further but left the scan ports 10.5 ps off their mean and the
ingress hop wider (16.6 ps), since it moves the trunk's clock port load and
so the partitions' pins. Neither has run in a whole ``make signoff``.

The two hop groups are left as they were. Their cause is the partition
pins' spread (11.7 ps, within the specification's 20): each partition's
lane registers take their own pin's offset, so the six lane means lie
512.1 to 523.8 ps apart in t12, while the top's own registers are brought
to the mean of all six (519.3 ps after the trunk shift). Stage 1's lanes
(512.8 to 521.1 ps) and the ingress registers (up to 525.5 ps) then span
12.7 ps, and stage 6's lanes (518.1 to 526.2 ps) with the export registers
(513.7 to 527.2 ps, themselves over 13.5 ps) span 13.5 ps. Aiming the
export leaves at stage 6's own lane mean was tried on release build 3
(13.4 ps, runs/release_3.rst).

Checks of the new code
----------------------

- The balancing step's script was restructured (shared procedures for the
  leaves' chains, the cells above the partition pins and a pad's removal).
  Run again on this build's base partition with its own inputs
  (``6_eco.odb`` and the step's extraction), its log lines (``FLW-080*``)
  were identical to the build's.
- The tree step's log in t12 repeats this build's up to the new message.

Not done
--------

- ``make rebuild-compare`` did not run: no earlier build folder was on
  this machine.
- No whole ``make signoff`` has run with the tree kept from the repairs.
