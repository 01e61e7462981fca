Runs
====

Each row is a run that decided something. The README quotes the row of
release build 6.
Figures are at placement, with
ideal clocks and estimated parasitics, read at SS for setup and FF for hold,
so they are estimates. The SRAM has a typical-only view, derated by 10%.
Cells are placed instances without taps and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area
     - Cells
     - Record
   * - ``hht_stage`` first synthesis
     - 0fb4d87
     - synthesis
     - 
     - 
     - 
     - 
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
     - 48%
     - 31,598 with taps
     - ``stage_place_1.rst``
   * - ``hht_stage`` placement 2
     - 1a56d46
     - placement, global route
     - +62.1 ps, loop 131.5 ps
     - 0
     - −0.3 ps, 5 endpoints
     - 0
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
     - not kept
     - 12,059
     - ``top_place_2.rst``
   * - ``hht`` placement 2
     - 86763e9
     - placement, global route
     - −2.8 ps
     - −5.2 ps
     - 0.0 ps
     - 0
     - 8.4% of the strip rows
     - 10,863
     - ``top_place_2.rst``
   * - ``hht`` clean rebuild (``make all``)
     - f12ff4a
     - placement
     - −125.2 ps
     - −12,295.5 ps
     - −0.5 ps, 33 endpoints
     - not read
     - 
     - 
     - ``top_place_3.rst``
   * - ``hht``, counters beside their units
     - 536e572
     - placement
     - −57.9 ps
     - −144.4 ps
     - −0.4 ps, 28 endpoints
     - not read
     - 
     - 
     - ``top_place_3.rst``
   * - ``hht_stage``, ``make all`` on a clean clone
     - fb9f6bc
     - placement, global route
     - +63.2 ps, loop 132.1 ps
     - 0
     - −20.5 ps, 541 lane inputs
     - 0 (usage 28.1%)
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
     - 8.4% of the strip rows
     - 10,798
     - ``top_place_3.rst``
   * - ``hht_stage`` power
     - fb9f6bc
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stage_power.rst``
   * - Bench, coverage, mutants
     - fb9f6bc
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_mutants.rst``

Rows from the first full pass follow. Figures of a routed level are
sign-off's, from its whole ``signoff run``, unless the row says the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup
     - Hold
     - Other
     - Record
   * - ``hht_stage`` routed, first pass
     - 9a823d7 (flow), 5bf249d (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF OPEN
     - −8.7 ps, 30 endpoints
     - −2.9 ps, 8 endpoints
     - drop 1.04% and 1.21% (limit 0.5%), 18 clock pins at 103.8 ps slew,
       7 pins at 330 ps slew; 35,397 cells, 52.0% of the core
     - ``stage_route_1.rst``
   * - ``hht`` clock tree, stock builder
     - 9a823d7
     - clock tree
     - −3.9 ns, 4,601 endpoints
     - 
     - 830 delay buffers, registers 370.8 to 960.2 ps at SS
     - ``top_clock_1.rst``
   * - ``hht`` clock tree, partition trunk and retied gate
     - 95c930b
     - clock tree, flow's estimates
     - −51.5 ps at clock gate enables
     - −103.6 ps at the export's ungated registers
     - trunk pins within 9.6 ps, top registers' mean 643.2 ps at SS
     - ``top_clock_1.rst``
   * - ``hht_stage`` second pass (grid at half pitch, SRAM clock buffers,
       root delay trimmed, margins)
     - 4a76573
     - detailed routing, stopped
     - +10.0 ps over margin at global route
     - −11.3 ps against a 15 ps margin at global route
     - detailed routing left 16,548, 3,746 and 3,015 violations after its
       first three passes (13,302, 2,403 and 1,894 in the first pass) and
       was stopped for time after 112 minutes
     - ``stage_route_1.rst``
   * - ``hht`` routed on the first partition's views
     - 95c930b (flow), this commit (sign-off)
     - GDS, whole ``signoff run``
     - −207.3 ps, 345 endpoints
     - −15.9 ps, 1 endpoint
     - drop 7.59% on VDD (limit 2.5%); port skew 100.0 ps; flat insertion
       731.0 ps and skew 213.8 ps (``make clock-tree``); 18,605 cells,
       strips at 12.0%; detailed routing clean after five passes (5,487,
       686, 439, 1, 0)
     - ``top_clock_1.rst``, ``signoff/pending``
   * - ``hht_stage`` clock tree trials on the second pass's placement
     - f8c858d
     - clock tree, estimates
     -
     -
     - flops 290.5 to 390.3 ps from the port with the builder's LVT tree,
       307.4 to 336.5 ps with SLVT buffers balanced to 275 ps after the pin
     - ``stage_clock_1.rst``
   * - ``hht`` grid trace and rebuild on the first pass's layout
     - 8dd0d92
     - ``signoff run --only power,grid,ir``
     -
     -
     - VDD 7.595% at the north strip's first rail, then 0.60% (VDD) and
       0.62% (VSS) at 420.7 mW with the rebuilt grid
     - ``top_ir_1.rst``
   * - ``hht_stage`` third pass
     - f8c858d (flow), 246502c (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF PASS
     - +3.4 ps
     - +3.9 ps
     - drop 1.05% (limit 1.5%), clock slew 35.4 ps, port skew 12.8 ps,
       68.7 mW; 34,955 cells, 50.6% of the core; detailed routing clean in
       75 minutes (9,930, 2,027, 1,828 ... 0)
     - ``stage_route_3.rst``
   * - ``hht`` third pass, first detailed routing
     - f8c858d
     - detailed routing, stopped
     - 
     - 
     - 30 "Rect Only" violations on M5 on the trunk's nets, held through
       ten iterations; the trunk's rule doubled the M5 width
     - ``top_route_3.rst``
   * - ``hht`` third pass
     - f8c858d with f05cbcc (flow), cd2c4f3 (sign-off)
     - GDS, whole ``signoff run``
     - −22.8 ps, 199 endpoints (export hop)
     - +5.6 ps
     - drop 0.57% at 415.6 mW, port skew 33.5 ps, clock slew 22.9 ps; 4 pins
       at up to 528.9 ps of slew; DRC 4 markers of M7.W.3; flat insertion
       530.0 ps, skew 100.2 ps; 13,641 cells, 2,088 hold buffers; detailed
       routing clean in 23 minutes
     - ``top_route_3.rst``
   * - ``hht`` third pass, ECO (``make top-eco``)
     - cd2c4f3
     - detailed routing of the ECO, stopped
     - 
     - 
     - leaves rebalanced to 478.8 to 497.3 ps, 20 slew buffers; detailed
       routing stopped twice with DRT-1231 on ``u_reg_front.front_addr[3]``
     - ``top_route_3.rst``
   * - ``hht_stage`` aging revision
     - cd2c4f3 (flow), 5a6d2f3 (sign-off)
     - GDS, whole ``signoff run``, SIGNOFF PASS
     - +0.3 ps
     - +6.5 ps
     - bank loop +1.9 ps; drop 1.11%, 68.9 mW; 39,132 cells, 48% placed and
       53.3% routed; ``frozen`` passes
     - ``aging_stage_1.rst``
   * - ``hht`` aging revision
     - cd2c4f3 (flow), this commit (sign-off)
     - GDS, whole ``signoff run`` (DRC unfinished)
     - −29.5 ps, 15 endpoints (export hop)
     - met
     - slew on 4 pins up to 542.2 ps; ``frozen`` passes; flat insertion
       543.8 ps, skew 106.9 ps; 14,227 cells
     - ``aging_stage_1.rst``
   * - ``hht`` fourth pass (``REVISION=pass4``)
     - 9d3dea7
     - GDS, whole ``signoff run`` (not recorded)
     - met
     - −8.0 ps at FF, 1 endpoint (scan path)
     - slew 1 pin at 328.8 ps; DRC clean (no M7.W.3); top leaves routed
       456.0 to 522.8 ps
     - ``top_route_4.rst``, ``top_clock_3.rst``
   * - ``hht_stage`` clean rebuild
     - 185b668 (flow), 85737d4 and 43d8687 (ECO), 3449b33 (sign-off)
     - GDS, whole ``signoff run`` with ``--record`` and with ``--release``,
       SIGNOFF PASS both
     - +10.1 ps
     - +4.3 ps
     - drop 1.05%, 68.6 mW; bank loop 107.5 ps; 34,828 cells, 50.5%; the
       first run failed slew by 3.1 ps before the ECO
     - ``stage_route_4.rst``
   * - ``hht`` clean rebuild
     - 792d5f1 (flow), 6284ea3 (ECO), 3449b33 (sign-off)
     - GDS, whole ``signoff run`` (failed only ``record``, against the third
       pass's row), then with ``--record``: SIGNOFF PASS, 28 checks; with
       ``--release``: SIGNOFF PASS, 29 checks
     - +5.6 ps
     - +13.8 ps
     - drop 0.57% at 415.4 mW; flat insertion 543.6 ps, skew 83.4 ps,
       windows and groups open; 13,777 cells
     - ``top_route_4.rst``
   * - ``hht`` aging, fourth pass's top
     - 9d3dea7 with the builder's rule off (flow), 6284ea3 (ECO check)
     - GDS, whole ``signoff run``, SIGNOFF FAIL (28 passed; slack and
       electrical open, no record row)
     - −4.4 ps, 3 endpoints (export hop)
     - met
     - slew 1 pin at 342.6 ps; DRC clean; flat insertion 519.5 ps, skew
       84.7 ps
     - ``top_route_4.rst``
   * - ``hht`` aging, trials of this round
     - de4f26f, 41d925a, e589755 and 51e1fbc (flow, working tree)
     - GDS, the flow's extraction only
     - −13.93 ps before the ECO step; −2.2 ps after the gate swap; +3.8 ps
       after the capture swaps
     - met
     - 4 slew pins with repair free to remove the detour repeaters, none
       once they were kept
     - ``top_route_5.rst``
   * - ``hht_stage`` release build, base
     - e589755 (flow), 51e1fbc (ECO, sign-off), b20a245 (views)
     - GDS, whole ``signoff run`` with ``--record`` (27 checks) and with
       ``--release`` (28), SIGNOFF PASS both
     - +10.1 ps
     - +4.3 ps
     - same netlists, layout and sign-off figures as the clean rebuild
     - ``release_1.rst``
   * - ``hht_stage`` release build, aging
     - e589755 (flow), 51e1fbc (ECO, sign-off), b20a245 (views)
     - GDS, whole ``signoff run`` with ``--record`` (28 checks) and with
       ``--release`` (29), SIGNOFF PASS both
     - +0.3 ps
     - +6.5 ps
     - drop 1.11% at 68.9 mW; bank loop 1.9 ps; 39,132 cells
     - ``release_1.rst``
   * - ``hht`` release build, base
     - e589755 (flow to routing), b20a245 (finishing, ECO, sign-off, own
       checks, views)
     - GDS, whole ``signoff run`` with ``--record``: SIGNOFF PASS, 28 checks
       (the run before the ECO fix failed setup by 16.0 ps); with
       ``--release``: SIGNOFF PASS, 29 checks
     - +4.4 ps
     - +13.2 ps
     - drop 0.57% at 415.4 mW; flat insertion 533.3 ps, skew 88.0 ps, pins
       within 11.4 ps; 13,786 cells
     - ``release_1.rst``
   * - ``hht`` release build, aging
     - e589755 (flow to routing), b20a245 (finishing, ECO, sign-off, own
       checks, views)
     - GDS, whole ``signoff run`` with ``--record``: SIGNOFF FAIL, 27 checks
       passed, only two stale pending rows failed; with ``--release`` after
       their removal: SIGNOFF PASS, 30 checks
     - +1.7 ps
     - +13.2 ps
     - drop 0.57% at 416.8 mW; flat insertion 543.2 ps, skew 71.6 ps, the
       top's registers in their window; 14,334 cells
     - ``release_1.rst``
   * - Release build 2, both levels of both revisions
     - 50dc34f (every step; own checks and views of part of it by hand
       after ``make signoff`` stopped at the base's own-check misses)
     - GDS, whole ``signoff run`` with ``--record`` and with ``--release``
       on each level: SIGNOFF PASS in all eight
     - as release build 1
     - as release build 1
     - same netlists, layouts and sign-off figures as release build 1 at
       both levels of the base; the aging revision's final netlists,
       layouts and figures the same, but for the aging top's verdict and
       source paths in the synthesized netlists
     - ``release_2.rst``
   * - Clock trial, base, first run
     - 5bd7801 on release build 1's databases (and again on release
       build 2's)
     - VT swaps on the routed levels, ``signoff --only slack,clocks,electrical``
     - ``hht`` +0.9 ps
     - ``hht`` +1.1 ps
     - partition sinks 261.4 to 288.6 ps, top's registers 491.5 to
       523.8 ps; lane registers 20.3 ps; flat ``func`` at SS −2.4 ps
     - ``clock_trial_1.rst``
   * - Clock trial, base and aging
     - 69b45c6 on release build 2's databases
     - VT swaps on the routed levels, ``signoff --only slack,clocks,electrical``
       passes at both levels of both revisions
     - base ``hht`` +3.0 ps, aging ``hht`` +0.1 ps
     - base ``hht_stage`` +1.2 ps, aging ``hht`` +6.3 ps
     - both windows met in both revisions; flat ``func`` at SS met (base),
       −0.7 ps (aging); groups: aging all but two met, base none
     - ``clock_trial_1.rst``
   * - Clock balancing step, base rehearsal
     - ab577d2 on release build 2's base databases (scratch clone, 2
       threads)
     - ``make stage-balance``, ``make top-balance``, flat checks, whole
       ``signoff run`` of each level (not recorded)
     - ``hht_stage`` +1.9 ps, ``hht`` +5.1 ps
     - ``hht_stage`` +1.2 ps, ``hht`` +5.8 ps
     - ``hht_stage`` SIGNOFF PASS; ``hht`` failed ``macros`` only (its
       database holds the partition's LEF from before the step); flat
       ``func`` met at SS and FF; groups all met but stage 6 with export
       (12.6 ps) and the port registers (19.4 to 21.1 ps off)
     - ``clock_trial_1.rst``
   * - Release build 3, both levels of both revisions
     - ab577d2, one ``make signoff`` from an empty ``build/``
     - GDS, whole ``signoff run`` with ``--record`` and with ``--release``
       on each level: SIGNOFF PASS in all eight
     - ``hht_stage`` +1.9 ps, ``hht`` +5.7 ps (aging +2.0, +4.4 ps)
     - ``hht_stage`` +1.2 ps, ``hht`` +11.4 ps (aging +7.4, +11.2 ps)
     - flat timing met in both modes; partition sinks, top's registers,
       lane, ingress and port groups met; partition pins 253.6 to 265.6 ps
       and stage 6 with export 10.3 ps missed (aging 252.6 to 263.6 ps,
       13.2 ps); base bank loop 96.0 ps
     - ``release_3.rst``
   * - Trunk target trial, base top
     - ab577d2 with ``HHT_TRUNK_TARGET=228``, on release build 3's base
       partition
     - top to GDS with its balancing step, flat checks
     - flat ``func`` at SS +1.2 ps
     - flat at FF +1.2 ps
     - partition pins 233.7 to 245.6 ps (met); port registers 23.0 to
       26.4 ps off their means, ingress 10.6 ps
     - ``release_3.rst``
   * - Balancing trials on release build 3's base copies
     - 676fb2c with the balancing script changed in the copy only
     - SRAM leaves 10 ps early (partition); export leaves to stage 6's
       lane mean within 2 ps (top)
     - flat ``func`` at SS +5.1 ps (top trial)
     - 
     - bank loop 95.8 ps, lane registers 16.0 ps; stage 6 with export
       13.4 ps; neither taken
     - ``release_3.rst``
   * - Trial settings on release build 3's base copies (third attempts)
     - 796e192 with ``TOP_TRUNK_FLAT_TARGET=245`` (top); 09428a5 with
       ``STAGE_BALANCE_LOOP=1`` (partition)
     - the top's or the partition's balancing step, flat checks (top),
       ``make stage-timing`` and ``signoff run`` (partition)
     - flat ``func`` at SS +1.6 ps; partition sign-off +2.7 ps
     - flat at FF +1.2 ps; partition sign-off +1.2 ps
     - partition pins 237.1 to 249.1 ps (met), stage 6 with export 10.7
       ps; bank loop 100.9 ps (met); not yet in ``make signoff``
     - ``release_3.rst``
   * - Release build 4, both levels of both revisions
     - 969bca9, one ``make signoff`` from an empty ``build/``
     - GDS, whole ``signoff run`` with ``--record`` on each level, with
       ``--release`` on three (the base top's was cut off)
     - ``hht_stage`` +2.7 ps, ``hht`` +3.5 ps (aging +2.3, -7.1 ps)
     - ``hht_stage`` +1.2 ps, ``hht`` +4.6 ps (aging +7.4, +10.4 ps)
     - base: SIGNOFF PASS at both levels, flat timing met, partition pins
       235.7 to 247.3 ps and bank loop 100.9 ps met; ingress with stage 1
       12.7 ps, stage 6 with export 13.5 ps, port registers 21.7 to 24.0
       ps off their means missed. Aging top SIGNOFF FAIL (slack,
       electrical); aging lane registers 19.2 ps
     - ``release_4.rst``
   * - Aging partition at e8876d0, on release build 4's copy
     - e8876d0, ``make stage-balance stage-abstract``
     - the partition's balancing step, ``signoff run`` (not recorded)
     - partition sign-off +2.0 ps
     - partition sign-off +7.4 ps
     - lane registers within 8.4 ps, sinks 266.2 to 288.6 ps; the top
       built on it was lost with the machine
     - ``release_4.rst``
   * - Release build 5, both levels of both revisions
     - e8876d0, one ``make signoff`` from an empty ``build/``
     - GDS, whole ``signoff run`` with ``--record`` on each level, then
       ``make release``
     - ``hht_stage`` +2.7 ps, ``hht`` +3.5 ps (aging +2.0, +3.2 ps)
     - ``hht_stage`` +1.2 ps, ``hht`` +4.6 ps (aging +7.4, +12.4 ps)
     - SIGNOFF PASS in all four ``--record`` runs; flat timing met in
       both revisions; base groups as in release build 4 (ingress 12.7,
       export 13.5, ports 21.7 to 24.0 ps off); aging only stage 6 with
       export missed (17.4 ps)
     - ``release_5.rst``
   * - Routed leaf pads on release build 5's base top (t10, t10c)
     - e8876d0 with ``flow/hht/leaf_pad.tcl`` in the copy
     - the pad step, the balancing step, flat checks
     - flat ``func`` at SS met
     - flat at FF met
     - port registers 16.9 ps after the step (t10c); groups still missed
       (ingress 14.4, export 10.6, ports 12.1 to 15.7 ps off)
     - ``release_5.rst``
   * - Base top with its tree kept from the repairs (t12), and with leaf
       pads on it (t13)
     - 72efb20, top rebuilt from its tree step on release
       build 5's placed top and base partition (8 threads)
     - top to GDS with its balancing step, flat checks, whole ``signoff
       run`` (t12, not recorded)
     - flat ``func`` at SS met
     - flat at FF met
     - t12: port groups 6.2, 2.8, 9.8 ps off (met), ingress 12.7 and
       export 13.5 ps; t13: ports 3.8, 4.4 (met), 10.5 ps, ingress 16.6,
       export 12.4 ps
     - ``release_5.rst``
   * - Hop windows and the trunk tightened on t12's base top (t14 to t17)
     - 82a6160's balancing step in the copies (2 to 8 threads)
     - the top's balancing step and ECO, flat checks
     - flat ``func`` at SS +7.2 ps (t16b; -0.2 ps in t16 with the ECO's
       2 ps margin)
     - flat at FF met
     - t16b: every group met (ingress 8.8, export 9.5 ps; ports 5.0, 5.3,
       6.4 ps off), pins within 5.3 ps; t14 with hop windows alone: ingress
       8.7, export 10.8, scan ports 10.1 ps off
     - ``top_clock_5.rst``
   * - Release build 6, both levels of both revisions
     - 82a6160, one ``make signoff`` from an empty ``build/``
     - GDS, whole ``signoff run`` with ``--record`` on each level, then the
       release bars
     - ``hht_stage`` +2.7 ps, ``hht`` +9.1 ps (aging +2.0, +9.8 ps)
     - ``hht_stage`` +1.2 ps, ``hht`` +11.9 ps (aging +7.4, +12.5 ps)
     - SIGNOFF PASS in all four ``--record`` runs; every own check of the
       base revision passes; aging only stage 6 with export missed
       (12.1 ps)
     - ``release_6.rst``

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
