hht_stage, early sinks of the clean rebuild: traced
====================================================

The clean rebuild's partition (``REVISION=base``, flow of commit 185b668)
clocked its sinks 236.5 to 282.0 ps after its pin in the flat check, against
the window of 250 to 300 ps, and its lane registers about 40 ps before its
other leaves (``flat:clock-tree:partition-sinks`` and ``groups`` in
``signoff/pending``). The tree step pads every leaf to the target of 275 ps
(``HHT_CLOCK_TARGET``) on placement estimates with every clock wire read as
M5 (``flow/hht_stage/clock.tcl``).

Reading
-------

``scripts/clock_leaves.tcl`` on that partition (the tree step's
``4_cts.odb`` with the estimate against ``6_final.odb`` with the flow's
SPEF, from the port, at SS without derate): the tree stood at 304.8 to
324.7 ps on the estimate and came out routed at 267.2 to 309.6 ps, routed
minus estimate −38.8 to −6.4 ps by leaf. The registers without a clock
gate (``clk_regs``, 49 leaves, the lane registers among them) read −38.8 to
−16.8 ps, the gated groups −27.9 to −9.0 ps.

A probe (a script, not kept) printed each cell's arrival on the way to the
earliest leaf (``clknet_leaf_28_clk_regs``) and to a later one
(``clknet_leaf_3_clk_regs``), estimated and routed:

- the ``clk`` net, 106 um upright from the pin to the first pad, read
  43.7 ps on the estimate and 26.9 ps routed; with the first pad's load,
  every leaf starts about 22 ps early routed;
- the rest comes from the long leaf-level nets: the earliest leaf's pad
  stands 41 um from its driver on a net of fanout 16 (11.4 ps estimated,
  8.2 ps routed), and the leaf buffers' outputs read about 3 ps faster each.

So the partition's early sinks have the top's cause (runs/top_clock_4.rst):
the estimate overstates the clock wires' capacitance, by most on the longest
wires. The lane registers stand at the partition's edges, on the longest
leaf nets, and come out earliest.

Not yet fixed
-------------

The top's fitted values, read on the same partition, put the routed leaves
+2.1 to +30.5 ps after the estimate: the common part would then be close,
but the spread between leaves (28 ps) hardly narrows, since the partition's
short clock nets in its dense core carry more coupling than the top's long
ones. An estimate alone is therefore not enough for the 10 ps lane group;
the next step would balance the leaves on the routed database, by VT swaps
of the leaf buffers and pads (which move no wire), as a scripted ECO stage.
Neither was run: the partition's flow is unchanged in the release build.
