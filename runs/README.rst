Runs
====

Each row is a run that decided something. The README quotes the row of
release build 6.

Figures up to the first full pass (the rows above ``hht_stage`` routed,
first pass) are at placement, with ideal clocks and estimated parasitics,
so they are estimates. The SRAM has a typical-only view, derated by 10%.
From the first full pass on, the figures of a routed level are sign-off's,
from its ``signoff run``, unless the row marks them as the flow's. Rows
that end before routing give the flow's estimates. Where a row covers both
levels, each figure names its level, and the aging revision's figures
follow in parentheses.

Setup (WNS and TNS) is read at SS and hold at FF. Overflow is global
routing's. Area is utilization, except at the first synthesis. Cells are
placed instances without taps and end caps, and without fill once routed.
A DRC cell reads "passed" where the record gives sign-off's verdict but no
count. "n/a" marks a figure of a stage that the run never reached, and "not
read" a figure that the run's record does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Cells
     - Record
   * - ``hht_stage`` first synthesis
     - 0fb4d87
     - synthesis
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 4,125 um² of cells, 2,247 um² of SRAM
     - 30,823 with 8 SRAMs, 5,107 flops
     - this table
   * - ``hht_stage`` placement 1
     - 0fb4d87
     - placement
     - +18.3 ps, loop 18.3 ps
     - 0
     - not kept
     - not read
     - n/a
     - 48%
     - 31,598 with taps
     - ``stage_place_1.rst``
   * - ``hht_stage`` placement 2
     - 1a56d46
     - placement, global route
     - +62.1 ps, loop 131.5 ps
     - 0
     - −0.3 ps, 5 endpoints
     - 0 (usage 28.2%)
     - n/a
     - 46.7% of the core
     - 30,265
     - ``stage_place_1.rst``
   * - ``hht`` placement 1
     - 1a56d46
     - placement, global route
     - −44.7 ps
     - −73.3 ps
     - not kept
     - 0
     - n/a
     - not kept
     - 12,059
     - ``top_place_2.rst``
   * - ``hht`` placement 2
     - 86763e9
     - placement, global route
     - −2.8 ps
     - −5.2 ps, 2 endpoints
     - 0.0 ps
     - 0 (usage 5.2%)
     - n/a
     - 8.4% of the strip rows
     - 10,863
     - ``top_place_2.rst``
   * - ``hht`` clean rebuild (``make all``)
     - f12ff4a
     - placement
     - −125.2 ps
     - −12,295.5 ps, 905 endpoints
     - −0.5 ps, 33 endpoints
     - not read
     - n/a
     - not read
     - not read
     - ``top_place_3.rst``
   * - ``hht``, counters beside their units
     - 536e572
     - placement
     - −57.9 ps
     - −144.4 ps, 5 endpoints
     - −0.4 ps, 28 endpoints
     - not read
     - n/a
     - not read
     - not read
     - ``top_place_3.rst``
   * - ``hht_stage``, ``make all`` on a clean clone
     - fb9f6bc
     - placement, global route
     - +63.2 ps, loop 132.1 ps
     - 0
     - −20.5 ps, 541 lane inputs
     - 0 (usage 28.1%)
     - n/a
     - 46.2% of the core
     - 30,265
     - ``top_place_3.rst``
   * - ``hht``, ``make all`` on a clean clone
     - fb9f6bc
     - placement, global route
     - +1.0 ps
     - 0
     - −0.5 ps, 29 endpoints
     - 0 (usage 5.2%)
     - n/a
     - 8.4% of the strip rows
     - 10,798
     - ``top_place_3.rst``
   * - ``hht_stage`` power
     - fb9f6bc
     - placement, 28.8 mW of logic and clock at TT
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - not read
     - ``stage_power.rst``
   * - Bench, coverage, mutants
     - fb9f6bc
     - RTL, twelve bench runs pass, mutants over their bars
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_mutants.rst``
   * - ``hht_stage`` routed, first pass
     - 9a823d7 (flow), 5bf249d (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF OPEN on slack, clocks, slew and
       IR drop
     - −8.7 ps, 30 endpoints
     - not read
     - −2.9 ps, 8 endpoints
     - 0
     - passed
     - 52.0% of the core
     - 35,397
     - ``stage_route_1.rst``
   * - ``hht`` clock tree, stock builder
     - 9a823d7
     - clock tree, flow's estimates, 830 delay buffers from the builder
     - −3.9 ns, 4,601 endpoints
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - not read
     - ``top_clock_1.rst``
   * - ``hht`` clock tree, partition trunk and retied gate
     - 95c930b
     - clock tree, flow's estimates, trunk pins within 9.6 ps
     - −51.5 ps at clock gate enables
     - not read
     - −103.6 ps at the export's ungated registers
     - n/a
     - n/a
     - not read
     - not read
     - ``top_clock_1.rst``
   * - ``hht_stage`` second pass (grid at half pitch, SRAM clock buffers,
       root delay trimmed, margins)
     - 4a76573
     - detailed routing, stopped after 112 minutes, 3,015 violations after
       three passes
     - +10.0 ps over margin at global route (flow's)
     - not read
     - −11.3 ps against a 15 ps margin at global route (flow's)
     - 0
     - n/a
     - not read
     - not read
     - ``stage_route_1.rst``
   * - ``hht`` routed on the first partition's views
     - 95c930b (flow), this commit (sign-off)
     - GDS, whole ``signoff run``, VDD drop 7.59% (limit 2.5%)
     - −207.3 ps, 345 endpoints
     - not read
     - −15.9 ps, 1 endpoint
     - not read
     - not read
     - strips at 12.0%
     - 18,605
     - ``top_clock_1.rst``, ``signoff/pending``
   * - ``hht_stage`` clock tree trials on the second pass's placement
     - f8c858d
     - clock tree, estimates, flops 307.4 to 336.5 ps from the port when
       balanced
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - not read
     - ``stage_clock_1.rst``
   * - ``hht`` grid trace and rebuild on the first pass's layout
     - 8dd0d92
     - ``signoff run --only power,grid,ir``, drop 0.60% (VDD) and 0.62%
       (VSS) with the rebuilt grid
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``top_ir_1.rst``
   * - ``hht_stage`` third pass
     - f8c858d (flow), 246502c (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF PASS
     - +3.4 ps
     - not read
     - +3.9 ps
     - 0
     - passed
     - 50.6% of the core
     - 34,955
     - ``stage_route_3.rst``
   * - ``hht`` third pass, first detailed routing
     - f8c858d
     - detailed routing, stopped with 30 violations on M5
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - not read
     - ``top_route_3.rst``
   * - ``hht`` third pass
     - f8c858d with f05cbcc (flow), cd2c4f3 (sign-off)
     - GDS, whole ``signoff run``, setup, slew and DRC missed
     - −22.8 ps, 199 endpoints (export hop)
     - not read
     - +5.6 ps
     - not read
     - 4 (``M7.W.3``)
     - not read
     - 13,641
     - ``top_route_3.rst``
   * - ``hht`` third pass, ECO (``make top-eco``)
     - cd2c4f3
     - detailed routing of the ECO, stopped twice with DRT-1231
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - not read
     - ``top_route_3.rst``
   * - ``hht_stage`` aging revision
     - cd2c4f3 (flow), 5a6d2f3 (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF PASS, ``frozen`` passes
     - +0.3 ps
     - not read
     - +6.5 ps
     - not read
     - passed
     - 48% placed, 53.3% routed
     - 39,132
     - ``aging_stage_1.rst``
   * - ``hht`` aging revision
     - cd2c4f3 (flow), this commit (sign-off)
     - GDS, whole ``signoff run``, setup and slew missed, DRC unfinished
     - −29.5 ps, 15 endpoints (export hop)
     - not read
     - met
     - not read
     - not read
     - not read
     - 14,227
     - ``aging_stage_1.rst``
   * - ``hht`` fourth pass (``REVISION=pass4``)
     - 9d3dea7
     - GDS, whole ``signoff run`` (not recorded), slew and hold missed
     - met
     - not read
     - −8.0 ps at FF, 1 endpoint (scan path)
     - not read
     - passed, no ``M7.W.3``
     - not read
     - not read
     - ``top_route_4.rst``, ``top_clock_3.rst``
   * - ``hht_stage`` clean rebuild
     - 185b668 (flow), 85737d4 and 43d8687 (ECO), 3449b33 (sign-off)
     - GDS, SIGNOFF PASS with ``--record`` and ``--release`` after the slew
       ECO
     - +10.1 ps
     - not read
     - +4.3 ps
     - not read
     - passed
     - 50.5%
     - 34,828
     - ``stage_route_4.rst``
   * - ``hht`` clean rebuild
     - 792d5f1 (flow), 6284ea3 (ECO), 3449b33 (sign-off)
     - GDS, SIGNOFF PASS with ``--record`` (28 checks) and ``--release`` (29
       checks)
     - +5.6 ps
     - not read
     - +13.8 ps
     - not read
     - passed
     - not read
     - 13,777
     - ``top_route_4.rst``
   * - ``hht`` aging, fourth pass's top
     - 9d3dea7 with the builder's rule off (flow), 6284ea3 (ECO check)
     - GDS, whole ``signoff run``, SIGNOFF FAIL on slack and slew
     - −4.4 ps, 3 endpoints (export hop)
     - not read
     - met
     - not read
     - passed
     - not read
     - not read
     - ``top_route_4.rst``
   * - ``hht`` aging, trials of this round
     - de4f26f, 41d925a, e589755 and 51e1fbc (flow, working tree)
     - GDS, the flow's extraction only
     - −13.93 ps before the ECO step, −2.2 ps after it, +1.5 ps after the
       capture swap
     - −260.2 ps before the ECO step
     - met
     - 0
     - not read
     - not read
     - not read
     - ``top_route_5.rst``
   * - ``hht_stage`` release build, base
     - e589755 (flow), 51e1fbc (ECO, sign-off), b20a245 (views)
     - GDS, SIGNOFF PASS with ``--record`` (27 checks) and ``--release``
       (28)
     - +10.1 ps
     - not read
     - +4.3 ps
     - not read
     - passed
     - not read
     - 34,828
     - ``release_1.rst``
   * - ``hht_stage`` release build, aging
     - e589755 (flow), 51e1fbc (ECO, sign-off), b20a245 (views)
     - GDS, SIGNOFF PASS with ``--record`` (28 checks) and ``--release``
       (29)
     - +0.3 ps
     - not read
     - +6.5 ps
     - not read
     - passed
     - not read
     - 39,132
     - ``release_1.rst``
   * - ``hht`` release build, base
     - e589755 (flow to routing), b20a245 (finishing, ECO, sign-off, own
       checks, views)
     - GDS, SIGNOFF PASS with ``--record`` (28 checks) and ``--release``
       (29), after a first run failed setup by 16.0 ps
     - +4.4 ps
     - not read
     - +13.2 ps
     - not read
     - passed
     - not read
     - 13,786
     - ``release_1.rst``
   * - ``hht`` release build, aging
     - e589755 (flow to routing), b20a245 (finishing, ECO, sign-off, own
       checks, views)
     - GDS, SIGNOFF FAIL with ``--record`` on two stale pending rows only,
       SIGNOFF PASS with ``--release`` (30 checks)
     - +1.7 ps
     - not read
     - +13.2 ps
     - not read
     - passed
     - not read
     - 14,334
     - ``release_1.rst``
   * - Release build 2, both levels of both revisions
     - 50dc34f
     - GDS, SIGNOFF PASS in all eight runs, own checks and views partly by
       hand
     - ``hht_stage`` +10.1 ps, ``hht`` +4.4 ps (aging +0.3, +1.7 ps)
     - not read
     - ``hht_stage`` +4.3 ps, ``hht`` +13.2 ps (aging +6.5, +13.2 ps)
     - not read
     - passed
     - not read
     - ``hht_stage`` 34,828, ``hht`` 13,786 (aging 39,132, 14,334)
     - ``release_2.rst``
   * - Clock trial, base, first run
     - 5bd7801 on release build 1's databases (and again on release build
       2's)
     - VT swaps on the routed levels, ``signoff --only
       slack,clocks,electrical``
     - ``hht`` +0.9 ps
     - not read
     - ``hht`` +1.1 ps
     - not read
     - not read
     - not read
     - not read
     - ``clock_trial_1.rst``
   * - Clock trial, base and aging
     - 69b45c6 on release build 2's databases
     - VT swaps on the routed levels, ``signoff --only
       slack,clocks,electrical`` passes at both levels of both revisions
     - ``hht_stage`` +3.0 ps, ``hht`` +3.0 ps (aging +2.0, +0.1 ps)
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +3.1 ps (aging +7.4, +6.3 ps)
     - not read
     - not read
     - not read
     - not read
     - ``clock_trial_1.rst``
   * - Clock balancing step, base rehearsal
     - ab577d2 on release build 2's base databases
     - balancing steps, whole ``signoff run`` of each level (not recorded),
       ``hht_stage`` SIGNOFF PASS, ``hht`` failed ``macros`` only
     - ``hht_stage`` +1.9 ps, ``hht`` +5.1 ps
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +5.8 ps
     - not read
     - passed
     - not read
     - not read
     - ``clock_trial_1.rst``
   * - Release build 3, both levels of both revisions
     - ab577d2
     - GDS, SIGNOFF PASS in all eight runs, flat clock check missed
     - ``hht_stage`` +1.9 ps, ``hht`` +5.7 ps (aging +2.0, +4.4 ps)
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +11.4 ps (aging +7.4, +11.2 ps)
     - not read
     - passed
     - not read
     - not read
     - ``release_3.rst``
   * - Trunk target trial, base top
     - ab577d2 with ``HHT_TRUNK_TARGET=228``, on release build 3's base
       partition
     - top to GDS with its balancing step, flat checks, pins met and port
       groups worse
     - flat ``func`` at SS +1.2 ps
     - not read
     - flat at FF +1.2 ps
     - not read
     - not read
     - not read
     - not read
     - ``release_3.rst``
   * - Balancing trials on release build 3's base copies
     - 676fb2c with the balancing script changed in the copy only
     - balancing steps on copies, neither change taken
     - flat ``func`` at SS +5.1 ps (top trial)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_3.rst``
   * - Trial settings on release build 3's base copies (third attempts)
     - 796e192 with ``TOP_TRUNK_FLAT_TARGET=245`` (top), 09428a5 with
       ``STAGE_BALANCE_LOOP=1`` (partition)
     - balancing steps on copies, flat checks (top), ``signoff run`` (not
       recorded), both settings meet their rows
     - flat ``func`` at SS +1.6 ps, ``hht_stage`` +2.7 ps
     - not read
     - flat at FF +1.2 ps, ``hht_stage`` +1.2 ps
     - not read
     - passed
     - not read
     - not read
     - ``release_3.rst``
   * - Release build 4, both levels of both revisions
     - 969bca9
     - GDS, ``--record`` runs, base SIGNOFF PASS at both levels, aging top
       SIGNOFF FAIL on slack and slew, base top's ``--release`` lost
     - ``hht_stage`` +2.7 ps, ``hht`` +3.5 ps (aging +2.3, −7.1 ps)
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +4.6 ps (aging +7.4, +10.4 ps)
     - not read
     - passed
     - not read
     - not read
     - ``release_4.rst``
   * - Aging partition at e8876d0, on release build 4's copy
     - e8876d0
     - the partition's balancing step and ``signoff run`` (not recorded),
       the top built on it lost with the machine
     - ``hht_stage`` +2.0 ps
     - not read
     - ``hht_stage`` +7.4 ps
     - not read
     - passed
     - not read
     - not read
     - ``release_4.rst``
   * - Release build 5, both levels of both revisions
     - e8876d0
     - GDS, SIGNOFF PASS in all eight runs, flat clock groups missed
     - ``hht_stage`` +2.7 ps, ``hht`` +3.5 ps (aging +2.0, +3.2 ps)
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +4.6 ps (aging +7.4, +12.4 ps)
     - not read
     - passed
     - not read
     - not read
     - ``release_5.rst``
   * - Routed leaf pads on release build 5's base top (t10, t10c)
     - e8876d0 with ``flow/hht/leaf_pad.tcl`` in the copy
     - the pad step and the balancing step on copies, flat checks, groups
       still missed
     - flat ``func`` at SS met
     - not read
     - flat at FF met
     - not read
     - not read
     - not read
     - not read
     - ``release_5.rst``
   * - Base top with its tree kept from the repairs (t12), and with leaf
       pads on it (t13)
     - 72efb20 on copies of release build 5's placed top and base partition
     - top to GDS with its balancing step, flat checks, t12 SIGNOFF PASS
       (not recorded)
     - t12 +4.4 ps, flat ``func`` at SS met
     - not read
     - t12 +9.2 ps, flat at FF met
     - not read
     - passed (t12)
     - not read
     - 13,908 (t12)
     - ``release_5.rst``
   * - Hop windows and the trunk tightened on t12's base top (t14 to t17)
     - 82a6160's balancing step on copies
     - the top's balancing step and ECO, flat checks, every group met in
       t16b
     - flat ``func`` at SS +7.2 ps (t16b), −0.2 ps (t16)
     - not read
     - flat at FF +1.2 ps (t16b)
     - not read
     - not read
     - not read
     - not read
     - ``top_clock_5.rst``
   * - Release build 6, both levels of both revisions
     - 82a6160
     - GDS, SIGNOFF PASS in all eight runs, every base own check passes
     - ``hht_stage`` +2.7 ps, ``hht`` +9.1 ps (aging +2.0, +9.8 ps)
     - not read
     - ``hht_stage`` +1.2 ps, ``hht`` +11.9 ps (aging +7.4, +12.5 ps)
     - not read
     - passed
     - not read
     - ``hht`` 13,908 (aging 14,356)
     - ``release_6.rst``

   * - Release build 6's base partition built again, and trials with the
       chains on the tree (trA to trD)
     - 6ed86dc, trials with 4542871's to 32499c2's flow on copies
     - global routing of the copies, release build 6's partition to GDS
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - hold buffers 3,888 (release build 6), 2,837 (trA, 15 ps), 1,620
       (trB, 5 ps), 1,681 (trC, 3 ps), 1,529 (trD, 5 ps with HB cells),
       2,459 (trF, 15 ps with HB cells)
     - ``hold_recovery_1.rst``
   * - Release build 7, stopped after the base partition's sign-off
     - d448f48, one ``make signoff`` from an empty ``build/``
     - base ``hht_stage`` to GDS, SIGNOFF FAIL on hold and clock slew;
       stopped in the base top's global routing
     - ``hht_stage`` +6.4 ps
     - not read
     - ``hht_stage`` −9.3 ps (``func`` FF), −6.2 ps (``shift`` FF)
     - not read
     - passed
     - cell area 4,813.6 um²
     - ``hht_stage`` 32,492, 1,529 hold buffers
     - ``hold_recovery_1.rst``
   * - Routed hold ECO on release build 7's base partition
     - 32499c2's ``flow/common/hold_eco.tcl`` on a copy
     - ECO repair and rerouting, stopped in detailed routing
     - not read
     - not read
     - −9.0 ps before and after the repair, on sign-off's extraction
     - not read
     - not read
     - not read
     - 29 cells added
     - ``hold_recovery_1.rst``
   * - Release build 8, first sign-off of the base partition
     - 64da162, one ``make signoff`` from an empty ``build/``, the balancing
       step at e673b8d
     - base and aging ``hht_stage`` to their views; base ``hht_stage``
       SIGNOFF FAIL (slack, goals); base top stopped in global routing
       (RSZ-3006)
     - ``hht_stage`` +4.0 ps
     - not read
     - ``hht_stage`` −21.1 ps (``func`` FF, 73 endpoints, lane input
       ports)
     - not read
     - 0
     - cell area 4,907.9 um², 49.6%; power 68.598 mW (goal at most 68.57)
     - ``hht_stage`` 33,419, 2,459 hold buffers (aging 2,727 at global
       routing)
     - ``release_8.rst``
   * - Power recovery and delay cells on copies of release build 8's
       balanced base partition
     - b3acc39's ``vt_eco.tcl`` and ``hold_eco.tcl`` on copies
     - ECO steps without rerouting; ``signoff run --only power``
     - flow's view +4.6 ps
     - not read
     - flow's view +1.6 ps after 100 delay cells
     - n/a
     - n/a
     - power 68.43 mW (sign-off's power check)
     - 25,402 cells to RVT
     - ``release_8.rst``
   * - Detour head repeaters on a copy of release build 8's base top
     - 1731394's ``detour.tcl`` on a copy
     - the top's tree step and global routing, passed
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - 1,049 hold buffers at global routing
     - ``release_8.rst``
   * - Release build 8's partitions resumed from the balancing step
     - b3acc39 to 316e1b0, in the build's clone
     - aging ``hht_stage`` SIGNOFF FAIL on hold alone (b3acc39), SIGNOFF
       PASS at 316e1b0; the base hold ECO's reroute stopped with DRT-1231
       (7071f93 to 316e1b0)
     - aging ``hht_stage`` +1.8 ps (316e1b0)
     - not read
     - aging ``hht_stage`` +0.9 ps (316e1b0; −7.85 ps at b3acc39)
     - not read
     - 0 (aging)
     - aging cell area 5,289.2 um², 52.2%; power 68.638 mW
     - aging ``hht_stage`` 37,431, 2,791 hold buffers
     - ``release_8.rst``
   * - Release build 9: one ``make signoff`` from an empty ``build/``
     - eec18a4
     - both partitions' hold ECO; the base run stopped in its reroute
     - base flow's view −1.5 ps after the hold ECO
     - not read
     - base flow's view +2.6 ps after the hold ECO, 11 lane 3 endpoints
       under its 5 ps margin for want of setup slack; aging +5.6 ps in
       the ECO's view, −0.3 ps on the flow's extraction after the power
       recovery
     - not read
     - n/a
     - not read
     - base 102 delay cells, aging 66
     - ``release_9.rst``
   * - Release build 9's partitions resumed at a87bc1f (base from the
       hold ECO, aging from the final round)
     - a87bc1f, in the build's clone (aging) and on a copy (base)
     - ``signoff run --record`` of each partition: SIGNOFF PASS
     - ``hht_stage`` +2.7 ps (aging +2.3 ps)
     - not read
     - final round on sign-off's extraction: base −4.1 ps before it and
       +5.1 ps in its view after; aging +0.5 and +5.2 ps. At sign-off ``hht_stage`` +4.3 ps (aging +4.6 ps).
     - not read
     - 0
     - 4,917.6 um², 49.7% (aging 5,289.5 um², 52.2%); power 68.438 mW
       (aging 68.644)
     - ``hht_stage`` 33,554 with 121 + 14 delay cells (aging 37,434, 66 +
       1)
     - ``release_9.rst``

The whole design as placed at fb9f6bc is about 6 × 30,265 + 10,798 =
192,400 cells, taps aside. Seven stages would give about 222,000, so the stage count stays
at 6, the lowest that the requirements allow and the nearest to 170,000.

Pictures of the placed partition (``hht_stage_place.png``) and top
(``hht_place.png``) are drawn by ``make layout-images``.

Pictures of both routed levels colored by unit (``hht_stage_units.png``,
``hht_units.png``) are drawn by ``make unit-images``. Logic that synthesis
left unnamed takes the unit of the cells it drives, one logic level at a
time, so unit borders in the pictures are approximate. The top's picture
draws the partition clock trunk's routed wires.
