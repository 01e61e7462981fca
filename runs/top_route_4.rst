hht, fourth pass: routing with strip feeds and detours
======================================================

The fourth pass routes the top with the strip feeds and the detours around
the partition row (runs/top_clock_3.rst).

Global routing stop on the aging top: GRT-0228
----------------------------------------------

The aging top's first global route of this flow stopped::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (534, 411) usage=65448 limit=3300

A usage of 65,448 on a 16-bit count is an edge whose usage fell below zero.
The gcell grid (570 nm) puts edge (534, 411) at x = 304.9 um, y = 234.3 to
234.8 um, in the north strip above partition 4, where the trunk's spine net
to partition 5 (``stage_clock_spine_3_net``, with the trunk's rule) crosses
the register block's clock nets that the tree builder had given its own
rule (``CTS_NDR_23`` and ``CTS_NDR_25``, double spacing).

Probes of the global route alone on the aging clock tree database (pin
access and ``global_route`` as the flow calls them; the probe scripts were
not kept):

.. list-table::
   :header-rows: 1

   * - Rules taken off before global routing
     - Result
   * - none
     - GRT-0228 at (534, 411)
   * - the trunk's rule on its 6 branch nets
     - GRT-0228 at (534, 411), usage 65,449
   * - the trunk's rule on all 21 trunk nets
     - routed
   * - the trunk's rule on the root net alone, on the spine nets, on spine 3
       alone, or on the pad nets
     - each past the first routing pass, where the probes were stopped
   * - the trunk's rule kept; the builder's rule on its 68 nets
     - routed
   * - the trunk's rule with M6 at its minimum width
     - routed

The fault is in the global router's usage count where several nets with
rules meet in one gcell. The trunk's rule is the specification's (twice the
spacing and a wider wire), so the builder's own rule, which the
specification does not ask for, is left off: ``-apply_ndr none`` in the
top's ``CTS_ARGS``. The base top of this pass was routed before that change
and had not met the fault.

Fourth pass, base (``REVISION=pass4``)
--------------------------------------

Flow of commit 9d3dea7 (strip feeds, detours, the builder's own rule still
on), 4 threads, on the third pass's partition. Detailed routing converged to
0 violations in 80 minutes. Its whole ``signoff run`` (not recorded):

- setup at SS passed (it was −22.8 ps on 199 endpoints), so the pending row
  failed as stale;
- DRC passed with no M7.W.3 marker (the trunk rule's 0.16 um width), so that
  row failed as stale too;
- slew: 1 pin at 328.8 ps (``_15858_/B2``) against 320 (4 pins up to 528.9
  ps before: the detours removed those);
- hold: 1 endpoint at −8.0 ps at FF, a scan path from ``threshold_q[13]`` in
  the east strip to ``threshold_near[8]``, which the builder had put on a
  clone of the north strip's root with 14 pads, 48 ps later at FF.

Both misses are routing's differences from the estimate, not logic. They are
what ``make top-vt-eco`` (``flow/common/vt_eco.tcl``) mends without moving a
cell: on this database it swapped the slew pin's driver to SLVT (328.8 to
310.2 ps) and 14 pads above ``threshold_near[8]`` to SLVT (hold −11.5 to
+2.5 ps on the flow's extraction), with setup at +6.3 ps. That database was
not signed off again.

Clean rebuild, base (``REVISION=base``)
---------------------------------------

In the clean clone, on the clean partition (runs/stage_route_4.rst),
``make top REVISION=base NUM_CORES=8`` at commit 792d5f1 (the final top
scripts; the builder's rule off), then ``make top-vt-eco`` again at commit
6284ea3, since the first run of the step had the script without its setup
part. The ECO's log::

  [INFO FLW-0601] Round 0: _08956_/Y at 318.71; _08956_ INVx4_ASAP7_75t_L to SLVT
  [INFO FLW-0610] u_export.g_entry[15].u_entry_gate.u_icg/ENA: setup -11.0 to -3.3 ps with _11440_ to SLVT, worst hold 12.0 ps
  [INFO FLW-0610] u_export.g_entry[15].u_entry_gate.u_icg/ENA: setup -3.3 to -0.8 ps with _11443_ to SLVT, worst hold 12.0 ps
  [INFO FLW-0610] u_export.g_entry[15].u_entry_gate.u_icg/ENA: setup -0.8 to 4.0 ps with _11472_ to SLVT, worst hold 12.0 ps
  [INFO FLW-0610] u_export.g_entry[7].u_entry_gate.u_icg/ENA: setup 4.3 to 5.9 ps with _11515_ to SLVT, worst hold 12.0 ps
  [INFO FLW-0611] Setup ECO: 4 cells swapped to SLVT, worst setup 5.6 ps

Sign-off's timing and electrical checks alone (``--only slack,electrical``)
then read setup +5.6 ps at SS, hold +13.8 ps at FF and no slew miss. With
the base top's three pending rows removed (commit 3449b33), its whole
``signoff run`` (``make signoff-top``) passed 28 checks, DRC and LVS among
them, and failed only ``record``, whose row still held the third pass's
setup of −22.8 ps. The run with ``--record`` then ended **SIGNOFF PASS**
(28 checks) and wrote the row: IR drop 0.57% at 415.4 mW, port skew
31.8 ps, clock slew 21.2 ps at TT, 13,777 cells. The run with ``--release``
after it ended SIGNOFF PASS, 29 checks, ``record`` among them.

Own checks of the clean build (``make own-checks`` at 3449b33): scan shift
on both routed netlists, the four-state run, both layout checks and flat
timing in both modes at SS and FF pass; the flat clock check meets
insertion (543.6 ps) and skew (83.4 ps) and misses its windows and groups
(``signoff/pending``, the ``flat:`` rows).

Aging top (``REVISION=aging``)
------------------------------

Flow of commit 9d3dea7 with the builder's rule off, 4 threads, on the aging
partition's views; detailed routing took 26 minutes. ``make top-vt-eco``
found nothing to swap: the slew pin's driver is already SLVT, and so is
every cell on the three failing setup paths. Sign-off's figures: setup
−4.4 ps on 3 endpoints (``u_stage6/lane_out_count[*]`` to the export entry
gates' enables; −29.5 ps on 15 before), slew 342.6 ps on one pin
(``u_export.export_dropped[1]/D``, a 227 um net from the east strip to the
north strip). Both stay in ``signoff/pending``.
