hht, clock tree by strip
========================

In the first routed top the tree builder made one tree over the ring of
strips for the top's own registers. Their mean arrival was 643 ps, they
spread from 517 to 711 ps, and the gated ingress registers were clocked up to
130 ps before the mean that the port budgets count from (runs/top_clock_1.rst).
The partition pins were delayed to meet that mean, so the flat insertion was
731 ps against 595.

Cause
-----

The builder balances each clock net on its own. Its tree over the ring
reached the west, north and east strips through long wires, and it balanced
the gated branches only coarsely against the ungated ones. Its balancing
buffers then set the insertion of every branch to that of the slowest.

Fix
---

``flow/hht/clock.tcl`` now builds the clock in three parts:

1. The partition trunk is kept as before (a repeater over each partition and
   a branch buffer over each pin, padded until the pins lie within 12 ps),
   and after the tree is built its root is padded until the pins' mean
   arrival reaches 240 ps. Its nets get a rule of twice the width and
   spacing.
2. Each strip's registers and clock gates are moved onto a root buffer of
   their own, placed at their centroid, and the builder is given only those
   nets, the clock gates' outputs and ``reg_clk`` (``-clk_nets``), with SLVT
   buffers.
3. After the tree is built, the builder's balancing buffers are removed. Each
   strip's root, and the clone that the builder makes of it for the clock
   gates, is delayed until its latest leaf meets the partitions' insertion
   (the pins' mean plus the midpoint of the partition view's clock tree
   paths). Every earlier leaf is then padded up to it, as in the partition
   (runs/stage_clock_1.rst).

Net names with escaped brackets had to be passed to ``-clk_nets`` without
Tcl list quoting, or the builder stopped with CTS-0056.

Figures
-------

Trial runs of the clock tree step on the first pass's placed top, at SS with
placement estimates and the derate, arrivals from the ``clk`` port:

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition pins
     - Top registers
   * - First pass, routed (flat, ``make clock-tree``)
     - 341.9 to 367.6 ps
     - 517.2 to 710.9 ps
   * - Strips, roots delayed to their mean, leaves padded with 16 ps steps
     - 236.9 to 246.6 ps
     - 527 to 560 ps
   * - Strips, roots delayed to their latest leaf, pad steps taken as 20 and 32 ps
     - 236.9 to 246.6 ps
     - 527.3 to 546.8 ps

Delaying a strip's root only to its mean left its late leaves up to 17 ps
over the target, since a leaf can be padded but not made earlier. With the
root delayed to the latest leaf, every other leaf is padded up. Taking the pad
steps a little larger than measured stopped pads that overshot.

The third pass (``REVISION=pass3``) on the new partition's views logged::

   [INFO FLW-0584] Trunk delay 2: partition pins from 235.0 to 244.7 ps, mean 240.4 ps
   [INFO FLW-0588] Top registers' target 501.8 ps
   [INFO FLW-0572] Balance round 5: 238 leaves from 486.9 to 505.7 ps, 0 pads and 0 faster cells toward 501.8 ps
