Release build 6
===============

A fresh clone of main at commit 82a6160 with an empty ``build/`` (a link to
an empty scratch folder), built with that commit's files alone by one ``make
signoff``: both revisions side by side, the base with 8 flow threads and the
aging revision with 6, each ``signoff run`` with ``--record`` and 8 cores.
The checkout did not move during the build. Commit 82a6160 is release build
5's commit with the top's clock tree kept from the repairs until global
routing is done (72efb20, runs/release_5.rst) and the balancing step's hop
windows, trunk tightening and 5 ps ECO setup margin (runs/top_clock_5.rst).

A build of commit 724ab0a (the kept tree alone) had been started at 03:48
on 2026-12-23 and was stopped at 05:14, in the base partition's final
report, once t16 had met every group; it left no figure.

Timeline (UTC, 2026-12-23): ``make signoff`` started at 05:15. The base
partition was balanced at 06:33 and signed off at 06:50, the aging one at
07:03 and 07:20. The base top was balanced at 07:31 and signed off at
08:02; its own checks ended at 08:14. The aging top was balanced at 08:01 and signed
off at 08:30, and ``make signoff`` ended at 08:44, after both revisions'
views, with the error that names the aging revision for its own checks
(the flat clock check alone).

The release bars (``signoff run --release``) then ran in the same folder,
each level through the targets that ``make release`` calls (``make
signoff-stage`` and ``make signoff-top`` with ``SIGNOFF_FLAGS=--release
SIGNOFF_OUT_SUFFIX=.release``) with 4 cores: the base revision's from
08:20, after its views, and the aging revision's two side by side from
08:47.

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
     - SIGNOFF PASS, 28 checks; setup +9.1 ps, hold +11.9 ps
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht_stage``, aging
     - SIGNOFF PASS, 28 checks; setup +2.0 ps, hold +7.4 ps
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht``, aging
     - SIGNOFF PASS, 29 checks (``frozen`` among them); setup +9.8 ps,
       hold +12.5 ps
     - SIGNOFF PASS, 30 checks (``frozen`` and ``record`` among them)

The ``--record`` runs wrote their figures to ``runs/signoff.csv``. Both
partitions repeat release build 5's (the base partition's final netlist and
DEF are byte for byte release build 5's, and its balancing step's log lines
are the same). The base top's port skew (34.1 ps), clock slew at TT (23.2
ps), IR drop (0.56% at 415.0 mW) and cell count (13,908) are release build
5's; its setup and hold rose from +3.5 and +4.6 ps. The aging top's setup
and hold rose from +3.2 and +12.4 ps to +9.8 and +12.5 ps, its clock slew
at TT from 26.0 to 26.8 ps; its port skew (29.9 ps), IR drop (0.57% at
416.4 mW) and cell count (14,356) are release build 5's.

The balancing steps
-------------------

From the flow's logs (``6_3_balance.log`` of each level), sign-off's
extraction at SS with the derate:

.. list-table::
   :header-rows: 1

   * - Level
     - Before the step
     - After it
   * - ``hht_stage``, base
     - sinks 239.9 to 283.6 ps, lane registers within 41.0 ps
     - sinks 268.7 to 290.2 ps, lane registers within 8.9 ps; 2 slowing
       steps taken back
   * - ``hht_stage``, aging
     - sinks 242.3 to 291.7 ps, lane registers within 33.1 ps
     - sinks 266.2 to 288.6 ps, lane registers within 8.4 ps; 1 taken back
   * - ``hht``, base (leaf target 523.9 ps)
     - port registers 480.2 to 510.9 ps; hop registers: ingress 481.6 to
       490.2 ps, export 501.7 to 518.7 ps
     - trunk: pins' mean 237.7 to 236.1 ps, spread 5.2 ps (1 shift swap,
       3 tightening swaps), target 522.2 ps; port registers 516.2 to 526.5
       ps; ingress 512.1 to 520.7 ps in its window of 512.7 to 521.4 ps,
       export 517.3 to 526.8 ps in 517.9 to 526.7 ps; the trim kept no
       step
   * - ``hht``, aging (leaf target 536.4 ps)
     - port registers 495.9 to 525.8 ps; ingress 499.4 to 507.3 ps,
       export 517.8 to 535.2 ps
     - trunk: pins' mean 246.5 to 233.4 ps, spread 4.0 ps (3 shift swaps,
       3 tightening swaps), target 523.3 ps; port registers 519.2 to 528.9
       ps; ingress 520.4 to 526.0 ps in 520.1 to 528.7 ps, export 515.5 to
       527.3 ps in 519.2 to 527.9 ps; the trim kept 4 steps

The base top's step and ECO repeat t16b's (runs/top_clock_5.rst) line for
line: the ECO's 5 ps margin swapped ``detour_56`` and ``detour_57`` on the
``scan_in[26]`` path and two cells on ``u_ingress.count_q[0][0]/D``.

Own checks
----------

Base (``make -k own-checks`` inside ``make signoff``): **every own check
passes.** Scan shift on both routed netlists (``SCAN PASS``), the four-state
run (``XPROP PASS``), the layout targets of both levels (SLVT 3.8% and 6.1%),
flat timing in ``func`` and ``shift`` at SS and FF (``func`` at SS setup +7.2
ps, hold +13.4 ps; at FF hold +1.2 ps), and the flat clock check (``PASS:
clock tree, insertion, skew, windows and tight groups within limits over
33105 sinks``):

- insertion 535.8 ps, skew 30.7 ps; partition pins 241.9 to 247.2 ps (within
  5.3 ps); sinks 263.2 to 288.8 ps after their pins; the top's registers
  512.1 to 526.8 ps;
- each partition's lane registers within 7.7 to 8.4 ps; ingress with stage
  1 within 8.8 ps; stage 6 with export 9.5 ps;
- the ``desc_``, ``exp_`` and ``scan_`` port registers 5.0, 5.3 and 6.4 ps
  off their means.

Aging: scan shift on both routed netlists, the four-state run, the layout
targets (SLVT 8.4% and 5.3%) and flat timing in ``func`` and ``shift`` at SS
and FF (``func`` at SS setup +4.5 ps, hold +12.6 ps; at FF hold +7.4 ps)
pass. The flat clock check misses one limit (``FAIL: clock tree, 1 limits
missed over 33446 sinks``): **stage 6 with export within 12.1 ps** (17.4 ps
in release build 5), the export registers from 515.5 ps and stage 6's lane
registers up to 527.6 ps. Met: insertion 535.6 ps, skew 27.8 ps,
partition pins 243.9 to 248.3 ps (within 4.4 ps), sinks 263.6 to 287.9 ps
after their pins, the top's registers 515.5 to 528.9 ps, each partition's
lane registers within 8.3 to 8.4 ps, ingress with stage 1 8.0 ps, and the
port registers 3.3, 3.8 and 4.5 ps off their means.

In the aging top's balancing step every export leaf's mean lies inside its
window of 519.2 to 527.9 ps (the earliest leaves, ``FLW-0804``, at 519.5
ps, under ``u_export.g_entry[15]``'s gate), yet its hop line reads export
registers from 515.5 ps. A throwaway OpenROAD session (not kept) on the
aging top's final database with sign-off's SS extraction listed the 20
export registers on the stage 6 hop before 519.2 ps with their leaf nets:
each hangs on a leaf that the step counts, whose mean lies inside the
window but whose own sinks spread further than the step's 1.5 ps margin.
The earliest, ``u_export.g_entry[2].record[47]`` at 515.5 ps, sits on
``clknet_3_0_0_u_export.g_entry[2].entry_clk`` (12 sinks, mean 520.0 ps,
LVT leaf buffer); others are on entry 15's leaves (means 519.5 and 519.6
ps, earliest sinks 517.8 and 518.4 ps) and entries 1, 4 and 7's. The step
accepts a hop leaf whose mean lies within its tolerance (4 ps) of the
window's middle, so a leaf at the window's low end with its sinks 4.5 ps
below its mean leaves the window. The next attempt: judge each hop leaf by
its earliest and latest sink against the window, not by its mean.

The views of both revisions were written (24 files each, with their
manifests).

Cells by class (``scripts/cell_classes.py`` on the routed netlists), as in
release build 5: base partition 20,886 logic, 5,123 scan flops, 1,583 clock
tree and gates, 3,888 hold buffers, 2,836 repair buffers; base top 7,040,
2,271, 648, 2,148, 1,694; aging partition 23,341, 5,170, 1,586, 4,484,
4,023; aging top 7,368, 2,330, 639, 2,148, 1,776.

Not done
--------

- ``make rebuild-compare`` did not run against release build 5's folder.
- The bank loop (``make stage-timing``) was not run again: both partitions
  are release build 5's (base 100.9 ps from the SRAM read, aging 2.6 ps).
