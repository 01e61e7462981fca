hht_stage, third routed pass
============================

The third pass (``REVISION=pass3``, the flow of commit f8c858d, 8 threads)
took the partition from the floorplan to GDS and its views with ``make
stage-floorplan stage-global-place stage-place stage-cts stage-route
stage-finish stage-abstract``. Synthesis was taken from the first pass,
since the RTL and the synthesis settings had not changed. It answers the
first pass's misses:

- the clock tree of runs/stage_clock_1.rst (SLVT buffers, the builder's
  balancing buffers removed, every leaf at 275 ps after the pin's net);
- the grid back at the first pass's pitch (M5 at 5.4 um, M6 at 10.8 um),
  whose 1.21% now lies inside the partition's 1.5% share;
- clock nets on M5 and M6;
- 10 ps of setup margin, 15 ps of hold margin and 20% of slew and capacitance
  margin over sign-off's extraction.

Routing
-------

Global routing had no overflow (M3 at 50%, M5 at 33%, M6 at 9%). Detailed
routing took 75 minutes on 8 threads and ended with no violation::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 9930 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 2027 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 1828 violations.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The second pass's half-pitch grid had left 3,015 violations after three
iterations. With the grid at the first pass's pitch, the iterations fell as
fast as in the first pass (13,302, 2,403 and 1,894 there).

Sign-off
--------

The whole ``signoff run`` (``-j 6``) found every check passing. Its only
failures were the pending rows of the first pass, under which nothing failed
any more, and the recorded cell area, which fell 4%. With the rows removed it
was run again with ``--record``::

   SIGNOFF PASS hht_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Third pass
   * - Setup at SS
     - −8.7 ps
     - +3.4 ps
   * - Hold at FF
     - −2.9 ps
     - +3.9 ps
   * - Clock slew at TT
     - 103.8 ps
     - 35.4 ps
   * - Port skew at SS
     - 53.6 ps (limit 47.2)
     - 12.8 ps
   * - Clock skew at SS
     -
     - 32.1 ps
   * - IR drop
     - 1.04% VDD, 1.21% VSS
     - 1.05% (limit 1.5%)
   * - Power
     - 69.3 mW
     - 68.7 mW
   * - Utilization
     - 52.0%
     - 50.6%
   * - SLVT share
     - 1.3%
     - 3.9%
   * - Cells without fill
     - 35,397
     - 34,955
   * - Hold buffers
     - 4,760
     - 4,047

The flow's own extraction (``make stage-timing`` on ``6_final.odb``) read
+14.6 ps of setup and +2.4 ps of hold, so its margins kept sign-off's slack
positive. ``make check-layout-stage`` and ``make scan-sim-stage`` pass on the
routed database (4 chains of 1,280 and 1,281 flops).

Hold buffers
------------

Of the 4,047 hold buffers, 2,322 end on a scan flop's SI pin and 1,238 on the
input of another buffer, nearly all on shift paths, against 225 on D pins
and a few on SRAM write addresses. The chains are stitched by location before
the clock tree exists, so neighbours on a chain often hang on different
leaves, and the flow repairs shift hold with the same 15 ps margin as the
functional paths. Stitching each chain along the leaves of the built tree
would remove most of them. That has not been tried.
