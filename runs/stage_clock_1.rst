hht_stage, clock tree to the specification's window
=====================================================

The first routed partition clocked its registers from 246 to 355 ps after its
clock pin, against a window of 250 to 300 ps at SS with the derate. Each tree
below was built on the second pass's placed database (``REVISION=pass2``,
``3_place.odb``) by the clock tree step alone, and read at SS with placement
estimates and the 5% late derate at both ends. Arrivals in the table count
from the clock port, whose driver in the constraints adds about 45 ps before
the first buffer.

Cause
-----

The tree builder's LVT buffers put 716 BUFx24 cells in the tree and reached
the flops at 291 to 392 ps. With SLVT buffers the range fell to 260 to 321
ps, and the spread followed the depth of each clock gate's subtree::

   CLASS g0/d8    n=  345 min 285.9 mean 301.1 max 316.4
   CLASS g1/d5    n=  624 min 259.5 mean 266.0 max 271.4
   CLASS g1/d6    n= 2509 min 273.0 mean 288.6 max 300.9
   CLASS g1/d7    n= 1613 min 297.6 mean 307.5 max 318.2

(``g1`` is behind a clock gate, ``d`` is the number of buffers from the port.)
The latest registers sat behind three of the builder's balancing buffers
(``delaybuf_6_clk``, ``delaybuf_3_clk``, ``delaybuf_2_clk``), which it adds to
meet the deepest branch. ``-balance_levels`` changed nothing.

Fix
---

``flow/common/clock_balance.tcl`` takes the tree from the builder and then:

1. removes the builder's balancing buffers, which left the flops at 214 to
   312 ps;
2. hangs each SRAM on a clock buffer of its own (SLVT now);
3. brings every leaf net to 275 ps after the clock port's own net. An early
   leaf is padded at the highest cell above it whose leaves all stay inside
   6 ps of the target after one pad, so a gated subtree moves as one. A late
   leaf gets a faster master on the cells above it.

A first version padded each leaf at its own head and spread the flops over 40
ps, because speeding up a shared cell made its other leaves early. Padding at
the highest cell halved the number of pads.

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops, from port
     - SRAM pins, from port
     - Clock buffers
   * - Builder, LVT
     - 290.5 to 390.3 ps
     - 349.3 to 370.4 ps
     - 716 BUFx24, 8 BUFx12f
   * - Builder, SLVT
     - 259.5 to 320.7 ps
     - 309.7 to 326.5 ps
     - 513 BUFx8, 232 BUFx12f
   * - SLVT, balancing buffers removed
     - 213.5 to 312.3 ps
     - not hung
     - 503 BUFx8, 232 BUFx12f
   * - SLVT, balanced to 275 ps after the port's net
     - 307.4 to 336.5 ps
     - 316.5 to 330.1 ps
     - 489 BUFx8, 248 BUFx12f, 6 BUFx24, and pads

The port's own net arrives at 44.5 ps, so the balanced tree puts the flops at
263 to 292 ps and the SRAMs at 272 to 286 ps after the pin, inside the
window.

The third pass (``REVISION=pass3``) ran this tree in its clock tree step::

   [INFO FLW-0571] Removed 8 balancing buffers of the tree builder
   [INFO FLW-0562] Hung 16 SRAM clock pins on 8 buffers of their own
   [INFO FLW-0572] Balance round 7: 627 leaves from 307.9 to 331.3 ps, 5 pads and 0 faster cells toward 318.9 ps

After repair its placed timing (``make stage-timing`` on ``4_cts.odb``) had
+39.9 ps of setup at SS and -2.3 ps of hold at FF on three clock gate
enables fed by ``lane_in_valid``, which the flow's hold repair does not treat.
