hht, clock tree
===============

The top was first taken through the clock tree step with the stock tree
builder, on the views of the first routed partition. The partition's slow
view gives its clock pin an internal latency of 246.1 to 355.1 ps (rise).
The builder balanced the six partition clock pins against the top's
registers without that latency and inserted delay buffers on both sides::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 830 delay buffers

The top's registers then spread from 370.8 to 960.2 ps at SS (589.4 ps of
skew, estimated parasitics), and setup failed by 3.9 ns on 4,601 endpoints.
A scratch run with a 12-buffer delay chain ahead of the top's registers only
moved the same delay in front of the partition pins (81 delay buffers), so
the builder's balancing cannot be steered from outside.

Partition trunk
---------------

The six partition clock pins now get a trunk of their own
(``flow/hht/clock.tcl``): a repeater over each partition in the north strip,
a branch buffer over each pin, and padding at the head of the earliest
branch until the arrivals agree. The builder then makes the top's own tree
with the trunk disconnected, and after it the trunk is hung on ``clk``
behind delay buffers until the partitions' mean insertion meets the top
registers'. Estimated at SS in the clock tree step::

   [INFO FLW-0582] Trunk round 0: spread 86.4 ps, earliest partition pin 3
   [INFO FLW-0582] Trunk round 8: spread 9.6 ps, earliest partition pin 4
   [INFO FLW-0584] Trunk delay 0: partitions' mean insertion 494.8 ps, top registers' 643.2 ps (2176)
   [INFO FLW-0584] Trunk delay 6: partitions' mean insertion 652.3 ps, top registers' 643.2 ps (2176)

The partition pins arrive about 194 ps after the clock port without the
delay. The top's own tree is the slow part: its registers stand in four
strips around a 525 um row, and their mean arrival is 643 ps at SS.

Late clock gates
----------------

One export entry gate was reached through about 500 ps of repaired wire,
878.3 ps against 538.7 to 541.3 ps for its fifteen siblings, and hold at FF
failed by 310 ps on its 64 registers after repair. Moving every gate to the
middle of its registers before the tree changed nothing in the result, and
neither did ``-balance_levels``. The flow now moves a gate that arrives over
40 ps after its group's median onto the clock net of the sibling at the
median::

   [INFO FLW-0586] Moved u_export.g_entry\[6\].u_entry_gate.u_icg from 878.3 ps to the clock net of u_export.g_entry\[13\].u_entry_gate.u_icg at 539.5 ps

Open
----

The top's own tree still spreads its registers over about 150 ps, with the
ungated registers of the east strip latest, reached through long repaired
wires. Insertion at the partitions' flops is about 650 ps against the
specification's 595 ps. A tree built per strip, or a trunk like the
partitions' for the top's own registers, is the next step.
