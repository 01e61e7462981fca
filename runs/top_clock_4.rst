hht, clock wire estimate by direction and trunk pads by trial
============================================================

Third attempt on the flat clock windows and groups of the top
(``flat:clock-tree:pins``, ``top-registers`` and ``groups`` in
``signoff/pending``). The first two built the top's own trunk and strip
subtrees (runs/top_clock_1.rst, runs/top_clock_2.rst) and fed the strip
roots through repeaters (runs/top_clock_3.rst); the clean rebuild then had
its partition pins at 242.6 to 261.6 ps and its own registers from 460.1 ps
in the flat check, against 220 to 260 ps and 470 to 560 ps.

Cause 1: the clock wire estimate
--------------------------------

The tree step balanced every clock wire as M5 (``set_wire_rc -clock -layer
M5``: 19.3 ohm/um and 0.172 fF/um in both directions). The clean rebuild's
routed top (``REVISION=base``, flow of commit 792d5f1) was read net by net: a
script, not kept, summed each clock net's routed length by layer from the
final DEF and its resistance and capacitance from the flow's SPEF, and
fitted both by least squares against the horizontal and vertical length of
the 20 clock nets longer than 20 um. Every horizontal span lies on M6 and
every vertical one on M5; none uses M7::

  horizontal (M6): 14.7 ohm/um, 0.159 fF/um
  vertical (M5):   22.7 ohm/um (vias included), 0.090 fF/um
  trunk spine (5 nets, M6, clock_trunk rule): 15.0 ohm/um, 0.121 fF/um

The extraction gives the trunk's 0.16 um wire the resistance of a minimum
one; its double spacing takes a quarter of the capacitance off.

``scripts/clock_leaves.tcl`` (now with ``LEAF_WIRE_RC``) read the same
tree-step database on each estimate against the routed leaves (routed minus
estimate, ps):

.. list-table::
   :header-rows: 1

   * - Estimate
     - West strip
     - East strip
     - North strip
     - Partition pins
     - All leaves of ``clk``
   * - M5 both ways (the flow until now)
     - −47.6 to −41.6
     - −33.7 to −27.5
     - −13.0 to −4.6
     - −28.6 to −6.6
     - −47.6 to −4.6
   * - M6 across, M5 up (the platform's layer values)
     - −34.7 to −28.8
     - −20.1 to −13.7
     - −6.7 to +0.5
     - −17.2 to −7.9
     - −34.7 to +0.5
   * - fitted values above
     - −4.7 to −1.9
     - +2.5 to +12.2
     - +4.5 to +7.2
     - −8.9 to +2.3
     - −8.9 to +12.2

``flow/hht/clock_rc.tcl`` now sets the fitted values for the tree step and
for ``make top-clock-leaves``, and the trunk is balanced on its own values.

Cause 2: one pad size
---------------------

The trunk's rounds padded the earliest branch with a BUFx4 (about 27 ps) and
its root with the same until the pins' mean was within 6 ps under the
target. On the clean rebuild that took the mean from 232.7 to 259.9 ps, 20
ps past the 240 ps target, which put u_stage3 and u_stage4 over 260 ps in the
flat check. On the calibrated estimate the branch rounds no longer
converged: each pad overshot, the spread swung between 12.5 and 27.4 ps for
24 rounds, and the pins ended at a mean of 289.9 ps.

Each round now tries BUFx4 and BUFx2 (LVT) and BUFx2 (SLVT) and keeps the
one that brings the six arrivals closest (sum of squared distances from
their mean), and the root takes the pad that brings the mean nearest the
target, until no pad improves it.

Figures
-------

Clock tree step of the aging top in the working tree (``make top-cts
REVISION=aging``, 8 threads, on that revision's placed database): the
branch rounds stopped at a spread of 10.1 ps, the root at a mean of
240.3 ps (pins 234.4 to 244.6 ps), the top's registers' target at
509.6 ps. 33 nets were detoured with 102 repeaters (5 nets and 54 before),
the added ones on adjacent sides of the row.

Routed in the working tree (aging top, 4 threads, from that tree step):
``make top-clock-leaves REVISION=aging`` read routed minus estimate −23.5
to +9.8 ps (west −23.5 to −18.7, east +1.9 to +9.8, north −5.4 to +6.0),
partition pins 225.8 to 241.4 ps routed (within 15.6 ps), the top's
registers 470.7 to 516.1 ps routed, from the port without derate.

Release build
-------------

``make clock-tree`` on the release build (runs/release_1.rst), at SS with
the derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
     - Clean rebuild (before)
     - Release, base
     - Release, aging
   * - partition clock pins
     - 220 to 260 ps, within 20 ps
     - 242.6 to 261.6 ps, within 18.9 ps
     - 239.9 to 251.3 ps, within 11.4 ps (met)
     - 242.3 to 253.9 ps, within 11.6 ps (met)
   * - the top's own registers
     - 470 to 560 ps
     - 460.1 to 521.3 ps
     - 445.3 to 505.4 ps (missed)
     - 471.6 to 526.0 ps (met)
   * - insertion, skew
     - 595 ps, 100 ps
     - 543.6 ps, 83.4 ps
     - 533.3 ps, 88.0 ps
     - 543.2 ps, 71.6 ps

``make top-clock-leaves`` (routed minus estimate, no derate): aging −21.3
to +18.8 ps (west −21.3 to −16.0, north −4.5 to +11.1, east +2.8 to
+18.8); base −45.6 to +4.9 ps, of which the north strip's registers −45.6
to −42.0 ps. The base's north strip was not a miss of the estimate: global
routing's timing repair swapped 11 of its 51 clock pads from LVT to SLVT
(12 SLVT pads at the tree step, 23 after global routing), while it mended
scan port paths that the dont-touch detour repeaters had left slow
(runs/top_route_5.rst). Keeping repair off the clock pads, and detour
repeaters that are fast enough unsized, are the next steps; neither was
run.
