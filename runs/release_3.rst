Release build 3
===============

A fresh clone of main at commit ab577d2 with an empty ``build/`` (a link to
an empty scratch folder), built with that commit's files alone by one
``make signoff``: both revisions side by side, the base with 8 flow threads
and the aging revision with 6, each ``signoff run`` with ``--record`` and 8
cores. The checkout did not move during the build. Commit ab577d2 makes the
clock balancing on the routed levels a step of ``make stage`` and ``make
top`` (``mk/balance.mk``, runs/clock_trial_1.rst), so the partitions' views,
the tops, the GDS and the sign-off runs are those of the balanced
databases.

Timeline (UTC, 2026-12-22): ``make signoff`` started at 03:21. The base
partition was balanced and had its views at 04:40, the aging one at 05:07;
the partitions' sign-off runs ended at 04:52 and 05:16. The base top was
balanced at 05:21 and signed off at 05:49, the aging top at 05:50 and
06:15. The own checks ran in both revisions and missed only the flat clock
check; the views followed, and ``make signoff`` ended at 06:24 with the
error that names both revisions for their own checks.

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
     - SIGNOFF PASS, 27 checks; setup +1.9 ps, hold +1.2 ps
     - SIGNOFF PASS, 28 checks
   * - ``hht``, base
     - SIGNOFF PASS, 28 checks; setup +5.7 ps, hold +11.4 ps
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht_stage``, aging
     - SIGNOFF PASS, 28 checks; setup +2.0 ps, hold +7.4 ps
     - SIGNOFF PASS, 29 checks
   * - ``hht``, aging
     - SIGNOFF PASS, 29 checks (``frozen`` among them); setup +4.4 ps,
       hold +11.2 ps
     - SIGNOFF PASS, 30 checks (``frozen`` and ``record`` among them)

The ``--record`` runs wrote their figures to ``runs/signoff.csv``.

The balancing steps
-------------------

From the flow's logs (``6_3_balance.log``, ``6_4_balance_eco.log`` of each
level), sign-off's extraction at SS with the derate:

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks before
     - Sinks after
     - Lane or port registers
     - ECO step after it
   * - ``hht_stage``, base
     - 239.9 to 283.6 ps
     - 270.8 to 290.2 ps
     - lane registers within 41.0 ps, then 8.8 ps
     - 22 cells to SLVT; lane 1's gate enable mended by its input buffer
       (setup −9.8 to +2.0 ps)
   * - ``hht_stage``, aging
     - 242.3 to 291.7 ps
     - 266.2 to 288.6 ps
     - 33.1 ps, then 8.4 ps
     - 96 cells to SLVT, 8 clock cells back to LVT
   * - ``hht``, base (target 536.8 ps)
     - own registers to 528.0 ps
     - to 544.3 ps
     - port registers within 16.2 ps, then 8.9 ps
     - 2 detour repeaters to SLVT (setup −6.8 to +8.4 ps on a scan input)
   * - ``hht``, aging (target 536.4 ps)
     - to 535.1 ps
     - to 547.1 ps
     - 29.9 ps, then 7.3 ps
     - nothing to mend

Own checks
----------

Scan shift on both routed netlists (``SCAN PASS`` for ``hht_stage`` and
``hht``), the four-state run and both layout checks pass in both revisions.
Flat timing passes in ``func`` and ``shift`` at SS and FF in both (``func``
at SS: setup +4.8 ps base, +4.5 ps aging). The flat clock check::

  base:  clk u_stage1 clock port at 260.0 ps, window 220 to 260: FAIL
         clk u_stage3 clock port at 265.6 ps, window 220 to 260: FAIL
         clk u_stage4 clock port at 262.7 ps, window 220 to 260: FAIL
         clk u_stage6 clock port at 262.0 ps, window 220 to 260: FAIL
         clk top registers 532.9 to 544.3 ps, window 470 to 560: ok
         clk insertion 554.2 ps at u_stage3/u_config.g_key[5].word[9]$_DFF_P_/CLK, at most 595: ok
         clk skew 31.4 ps, earliest 522.8 ps at u_stage2/u_config.lane_requests[7]$_SDFF_PN0_/CLK, at most 100: ok
         clk group u_stage6 and export, 1301 registers, 533.9 to 544.3 ps, mean 538.9, spread 10.3, ... at most 10: FAIL
  aging: clk u_stage3 clock port at 263.6 ps, window 220 to 260: FAIL
         clk u_stage4 clock port at 260.8 ps, window 220 to 260: FAIL
         clk u_stage6 clock port at 262.6 ps, window 220 to 260: FAIL
         clk group u_stage6 and export, 1301 registers, 531.1 to 544.3 ps, mean 537.1, spread 13.2, ... at most 10: FAIL

Every partition's sinks lie 263.8 to 288.7 ps after its pin, and every
other group is met (lane registers within 8.1 to 8.4 ps, ingress with stage
1 within 9.2 and 8.0 ps, port registers 3.6 to 9.1 ps off their means).

The partition pins were met in release build 2 (239.9 to 251.3 ps base).
The tops are now built on the balanced partitions' views, and the routed
tops read the pins about 12 ps later for the same trunk estimate (aging:
240.5 ps on the tree step's estimate in both builds). The pins read the same before the top's
balancing step, which leaves the trunk alone, and on release build 2's top
with the balanced partition (239.4 to 250.8 ps in the rehearsal of
runs/clock_trial_1.rst). The aging top alone (``make top-clock-leaves``,
routed parasitics) reads its partition pins at 239.7 to 250.7 ps, against
229.4 to 241.0 ps in release build 2. Both tops have the same trunk: the
same 21 ``stage_clock_*`` cells and masters, the same two pads from the
``clk`` port to the trunk's root, and routed trunk nets of nearly the same
length. The arrivals along the trunk (an OpenSTA session on each aging top
with its routed parasitics, the ``u_stage1`` branch shown) differ from the
first pad on:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release build 2
     - Release build 3
   * - ``clkpad_8/A``, the first pad on the ``clk`` port's net
     - 27.5 ps
     - 34.1 ps
   * - ``stage_clock_root/A``
     - 86.0 ps
     - 95.6 ps
   * - ``u_stage1/clk``
     - 236.0 ps
     - 246.0 ps

The ``clk`` port's net drives four cells in each top. In release build 3
one of them is the west strip's first feed (``strip_clock_feed_west_1``,
BUFx16f); in release build 2 that feed hangs behind a pad (``clkpad_47``,
BUFx2) of the tree step's strip padding. The heavier port net was taken
as the likely cause of the later arrival at the first pad, and so of the
whole shift; the measurement in "The port net, measured" below puts 2.6
ps of the base top's shift there. The tree step pads the trunk on its own estimate before it pads the
strips' subtrees; how the port net's load at that moment compared with the
final one was not checked. The flat check reads each pin about 13 ps after
the top alone, the partition's own ``clk`` wire among it.

Bank loop
---------

``make stage-timing`` on the routed partitions (run with the RVT libraries
loaded, which the target did not yet pass): base 96.0 ps from the SRAM read
and 132.7 ps from the forwarding registers, aging 2.6 and 17.9 ps. The base
partition's database before the balancing step (``6_eco.odb`` with the same
extraction) reads 107.5 and 143.7 ps, as in release build 2. The step
brings the SRAMs' clock pins toward the same target as every other sink,
which launches the SRAM read later against the write-back registers, and
costs the base 11.5 ps of the specification's 100 ps margin.

Rebuild against release build 2
-------------------------------

``make rebuild-compare REBUILD_BEFORE=`` release build 2's folder::

  == hht_stage, base
  SAME netlist 1_2_yosys.v: 191840 lines
  DIFFERENT netlist 6_final.v: 195 lines only before, 195 only after
  DIFFERENT layout components: 195 changed, 0 added, 0 removed of 87472
  SAME layout nets: 35142 entries
  SAME layout pins: 649 entries
  == hht, base
  SAME netlist 1_2_yosys.v: 69739 lines
  DIFFERENT layout components: 15201 changed, 27667 added, 27571 removed of 94721
  == hht_stage, aging
  DIFFERENT netlist 1_2_yosys.v: 39 lines only before, 39 only after
  DIFFERENT layout components: 269 changed, 0 added, 0 removed of 92446
  SAME layout nets: 39445 entries

The aging synthesized netlists differ only in the source paths, which name
the scratch folder. Each partition is the same up to its balancing step;
the tops are placed and routed anew on the new views.

Trunk target trial
------------------

An attempt on the partition-pin window, not in ``make signoff``: the base
top built again on release build 3's base partition with
``HHT_TRUNK_TARGET=228`` on make's command line (12 ps under the flow's
240, for the shift above), 4 flow threads, then ``make clock-tree`` and
flat timing in ``func``. The tree step kept a pin mean of 228.3 ps on its
estimate, and the top's balancing target came to 516.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build 3
     - Trunk target 228 ps
   * - Partition clock pins (220 to 260 ps)
     - 253.6 to 265.6 ps
     - 233.7 to 245.6 ps (met)
   * - Top's own registers (470 to 560 ps)
     - 532.9 to 544.3 ps
     - 485.1 to 521.9 ps
   * - Ingress with stage 1, stage 6 with export (10 ps)
     - 9.2, 10.3 ps
     - 10.6, 10.0 ps
   * - ``desc_``, ``exp_``, ``scan_`` port registers off their means
     - 5.4, 3.6, 9.1 ps
     - 23.0, 23.4, 26.4 ps
   * - Flat ``func``, setup at SS, hold at FF
     - +4.8 ps, +1.2 ps
     - +1.2 ps, +1.2 ps

The pins come into their window, but the top's own registers then start
further from their target (460.2 to 497.0 ps before the balancing step,
against 501.8 to 518.0 ps), the setup guard takes back five slowing
steps, and the port groups miss by more than before. The trunk target was
left at 240 ps.

Two more balancing trials
-------------------------

Both on copies of release build 3's base databases, with the balancing
script changed in the copy only (not committed):

- Bank loop: SRAM leaves balanced to 10 ps before the partition's target
  (268 ps), the other leaves to 278 ps. The loop read 95.8 ps from the SRAM
  and 136.7 ps from the forwarding registers (96.0 and 132.7 ps in release
  build 3), and the lane registers spread to 16.0 ps (8.8 ps). The worst
  loop path's SRAM clock pin hangs on the SRAM subtree (``clk_regs``),
  whose cells above it are shared with other sinks, so the earlier SRAM target
  moved little there; the cause was not traced further.
- Export group: the top's export leaves balanced to stage 6's lane mean
  (539.0 ps) within 2 ps, the other registers as before. Stage 6 with the
  export registers spread to 13.4 ps (10.3 ps in release build 3): the
  export registers reached 547.3 ps, since one VT step moves a leaf by
  more than the 2 ps allowed. Flat ``func`` at SS stayed met (+5.1 ps).

Neither was taken into the flow.

The port net, measured
----------------------

An OpenSTA session on each base top (``6_final.odb`` with its routed
``6_final.spef``, SS) reads the ``clk`` port's net and the trunk:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build 2
     - Release build 3
   * - Port net's loads
     - ``clkpad_28`` (BUFx2 SL), ``clkpad_8`` (BUFx2), ``wire4129``
       (BUFx12f SL), ``strip_clock_feed_west_1`` (BUFx16f)
     - ``clkpad_8`` (BUFx4), ``wire4150`` (BUFx16f R),
       ``strip_clock_feed_west_1`` (BUFx16f R)
   * - Port net's wire capacitance
     - 12.65 fF
     - 15.49 fF
   * - ``clkpad_8/A``
     - 28.8 ps
     - 31.4 ps
   * - ``stage_clock_root/A``
     - 87.9 ps
     - 102.4 ps
   * - Partition pins (the top alone)
     - 230.1 to 241.5 ps
     - 243.8 to 255.8 ps

The port net accounts for 2.6 ps of the shift. The rest lies in the pads
that the tree step put between the port and the trunk's root (a BUFx4 at
``clkpad_8`` where release build 2 had a BUFx2). The step pads toward 240
ps on its wire estimate. Its estimate read the pins' mean at 245.3 ps in
release build 3 and 238.8 ps in release build 2. Routed, the same means
read 250.1 and 236.4 ps. The estimate's error thus changes sign between
builds, by about 7 ps, and the flat check reads the pins about 9.5 ps
after the top alone does. Keeping the strips' feeds off the port's net
would recover at most the 2.6 ps, so it was not tried. The third attempt
below corrects the trunk on the routed parasitics instead.

Third attempts: trial settings
------------------------------

Two settings of the balancing step, committed but off unless given on
make's command line (``mk/balance.mk``), were run on copies of release build
3's base databases. For each copy, the level's ``6_final.odb`` was first
restored from ``6_eco.odb``, its database before the step. Each ran at 4
flow threads.

- **Trunk shift** (``make top-balance TOP_TRUNK_FLAT_TARGET=245``, commit
  796e192, on release build 3's base partition):
  - The step's flat clock check read the pins' mean at 260.4 ps, so the
    step asked the trunk for −14.9 ps (``scripts/lane_mean.py --pins``).
  - Three trunk cells were swapped to SLVT, and the top alone then read
    the pins' mean at 233.7 ps (250.6 before). The pins' spread held at
    12.0 ps, and the top's leaf target moved from 536.3 to 519.4 ps.
  - The target of 245 ps lies 5 ps after the window's middle. A pin
    spread of 12 ps fits means from 226 to 254 ps, and this target asks
    the top's registers to move 15 ps rather than 20.

  .. list-table::
     :header-rows: 1

     * - Figure (base, ``make clock-tree`` and ``make flat-timing``)
       - Release build 3
       - Trunk shift
     * - Partition clock pins (220 to 260 ps)
       - 253.6 to 265.6 ps
       - 237.1 to 249.1 ps (met)
     * - Partition sinks after their pins (250 to 300 ps)
       - 269.0 to 288.7 ps
       - 269.0 to 288.7 ps
     * - Top's own registers (470 to 560 ps)
       - 532.9 to 544.3 ps
       - 514.5 to 525.3 ps
     * - Insertion, skew
       - 554.2, 31.4 ps
       - 537.6, 31.4 ps
     * - Ingress with stage 1, stage 6 with export (10 ps)
       - 9.2, 10.3 ps
       - 9.8, 10.7 ps
     * - ``desc_``, ``exp_``, ``scan_`` port registers off their means
       - 5.4, 3.6, 9.1 ps
       - 3.2, 2.4, 8.9 ps
     * - Flat ``func`` SS setup, FF hold
       - +4.8, +1.2 ps
       - +1.6, +1.2 ps
     * - Flat ``shift`` SS setup, FF hold
       - +362.3, +11.8 ps
       - +377.3, +11.8 ps

  The flat clock check misses only stage 6 with export (10.7 ps).
  A ``signoff run`` of the top (without ``--record``, 6 cores) passed 25 checks, slack (setup +1.7 ps, hold +12.3 ps), clocks, electrical, drc and lvs among them; power, ir and levels could not run, because the copy held no sign-off report of the partition (``build/signoff/base/hht_stage/report.json`` was not copied), and record failed on the power figure that was therefore not measured; the run ended SIGNOFF FAIL for these reasons of the copy, and no run with the partition's report followed.

- **Bank loop guard** (``make stage-balance STAGE_BALANCE_LOOP=1``,
  commit 09428a5, on release build 3's base partition). In the base
  revision, the balancing step's setup guard reads the write-back
  registers with the floorplan step's 128 ps setup uncertainty. It walks
  the missing paths past those from ports, and finds an SRAM's clock pin.
  The guard took back two slowing steps.

  .. list-table::
     :header-rows: 1

     * - Figure (base partition)
       - Release build 3
       - Bank loop guard
     * - Bank loop from the SRAM read, forwarding (``make stage-timing``)
       - 96.0, 132.7 ps
       - 100.9, 132.5 ps (met)
     * - Sinks after the first clock cells (balancing log)
       - 270.8 to 290.2 ps
       - 268.7 to 290.2 ps
     * - Lane registers' spread (balancing log)
       - 8.8 ps
       - 8.9 ps
     * - ``signoff run`` (without ``--record``)
       - SIGNOFF PASS, setup +1.9 ps, hold +1.2 ps
       - SIGNOFF PASS, 28 checks, setup +2.7 ps, hold +1.2 ps

  The top was not rebuilt on this partition, so the flat checks were not
  run with it.

Both settings meet their rows on the copies. Neither is yet part of
``make signoff``: that takes one more whole build with both turned on.

Not done
--------

- ``make bench-preload`` was not run again: the RTL and the bench are
  unchanged since release build 2.
- A buffer that keeps the strips' feeds off the ``clk`` port's net was
  not tried (see the measurement above).
- Neither trial setting has run in a whole ``make signoff``.
