hht, strip feeds and long nets around the partition row
=======================================================

The third pass's routed top had its own registers at 429.8 to 500.1 ps
against the window of 470 to 560 ps, the export registers up to 58 ps before
stage 6's lane registers, setup at −22.8 ps on the export hop, and four pins
over the slew limit (runs/top_route_3.rst). The tree had been balanced to
within 13 ps on placement's estimates.

Clock leaves: cause
-------------------

``make top-clock-leaves REVISION=pass3`` (``scripts/clock_leaves.tcl`` and
``scripts/clock_leaves.py``) reads each leaf net's mean register arrival at
SS on the clock tree step's database with placement estimates, as the tree
was balanced, and on the routed database with the flow's extraction, and
groups the difference by strip root and clock gate::

  port     leaf group                            leaves  routed-estimate ps    routed ps
  clk      u_ingress.g_key[].key_clk                 32   -62.9 to  -59.7   429.9 to 435.6
  clk      strip_clock_root_west_net_regs            16   -58.0 to  -55.3   436.8 to 444.2
  clk      u_export.g_entry[].entry_clk             128   -42.3 to  -37.7   446.4 to 460.1
  clk      strip_clock_root_east_net_regs             8   -41.9 to  -41.2   453.1 to 456.6
  clk      u_export.exp_clk                           8   -41.5 to  -40.1   463.4 to 466.2
  clk      strip_clock_root_north_net                 1   -30.6 to  -30.6   457.1 to 457.1
  clk      strip_clock_root_north_net_regs           29    -9.7 to   -7.9   486.0 to 490.7
  clk      u_reg_core.*                              16    -8.7 to   -7.0   484.8 to 499.6
  reg_clk  u_reg_front.*, reg_clk_regs               10    -6.6 to   -5.4    85.5 to 125.5

Inside each strip the difference is flat (within 5 ps), so the subtrees were
built and padded correctly. It differs by strip: −61 ps in the west, −41 ps
in the east, −8 ps in the north. The west and east strip roots hung
directly on the ``clk`` port's net, which ran unbuffered from the port in the
middle of the north edge some 360 um to each of them. The estimate put that
wire on M5 with its resistance at a single Steiner tree, and the router laid
it on M5 to M7, whose M7 has two thirds of M5's resistance; on a wire that
long the delay is quadratic in length, so the two disagreed by tens of ps.
The north root, near the port, saw only the common offset of about −8 ps,
which the partition pins share (224.5 to 243.6 ps routed against 240 ± 6 on
the estimate).

Clock leaves: fix
-----------------

``flow/hht/clock.tcl`` now feeds each strip's root from the port through
repeaters (BUFx16f, LVT) every 60 um: along the north strip, 2.16 um above the
trunk's spine, then down the strip to the root. Every clock span above the
strip roots is then as short as the trunk's, where the estimate and the
routed delay agree within a few ps. The roots are delayed and padded to the
target as before.

Long nets: cause
----------------

The four pins over the slew limit were the inputs of repair buffers on four
nets from the south strip to the north strip (``scan_in[26]``,
``scan_in[27]``, ``scan_out[25]`` and a branch of ``scan_en``): the scan
ports stand in the middle of the south edge, and the top's own chains and
clock gates are in the north strip. Repair buffers a long net along its
Steiner tree, straight across the partitions, where there are no rows, so
legalizing moved the buffers to the two ends and left a single span of
220 um. Its slew read 370 to 423 ps at placement already, where repair could
do nothing more, and 468 to 529 ps routed.

Long nets: fix
--------------

``flow/hht/detour.tcl``, run after the tree is balanced and before repair,
finds every pin pair that lies on opposite sides of the partition row (north
against south, or west against east) more than 100 um apart, and buffers it
around the row instead, through the nearer strip, with a BUFx8 every 60 um.
The far pins hang on the chain's end.

Figures
-------

Clock tree step of the fourth pass (``REVISION=pass4``, 4 threads, the flow
of commit 9d3dea7 on the third pass's partition), at SS with placement
estimates: the strips' subtrees delayed to 527.5 to 529.7 ps, the top's
leaves balanced to 517.6 to 530.5 ps against a target of 531.7 ps, and five
nets detoured with 54 repeaters.

Routed, ``make top-clock-leaves`` (routed minus estimate, by group):

.. list-table::
   :header-rows: 1

   * - Leaves
     - Third pass
     - Fourth pass
     - Clean rebuild (``REVISION=base``, flow of commit 792d5f1)
   * - west (ingress)
     - −62.9 to −55.3 ps
     - −64.3 to −57.8 ps
     - −47.6 to −41.6 ps
   * - east (export)
     - −42.3 to −37.7 ps
     - −42.7 to −37.3 ps
     - −33.7 to −27.5 ps
   * - north (register block)
     - −9.7 to −7.0 ps
     - −15.8 to −11.8 ps
     - −6.7 to −4.6 ps
   * - all top leaves of ``clk``, routed
     - 429.9 to 499.6 ps
     - 456.0 to 522.8 ps
     - 460.6 to 520.5 ps

The feeds moved the west and east strips 25 to 30 ps later, because their
roots are now delayed from a later start, but they did not remove the
difference between estimate and routing. Per-cell arrivals on the fourth
pass (a probe script, not kept) show why: along the west feed each 60 um
span read about 7 ps less routed than estimated (the repeater's delay 23.5
against 28.2 ps, its input slew 19 against 31 ps), and the trunk's spine,
with its wide rule, lost 14 ps by its first repeaters and 30 to 36 ps by
its ends. The estimate puts every clock wire on M5, while the router lays a
horizontal clock span on M6, the only horizontal clock layer, at 62% of
M5's resistance, and the trunk wider still. The difference therefore grows
with the horizontal length above each strip, which is largest for the west
and east strips.

Still open, attempt two of this class: the top's west registers arrive up
to 9.4 ps before the window's 470 ps, and the groups are not within 10 ps.
The cause now stands measured; the fix not yet tried is to estimate
horizontal clock wires with M6's resistance and capacitance and vertical
ones with M5's (``set_wire_rc -clock`` with separate horizontal and
vertical values), and the trunk with its rule's width, before the tree is
balanced.
