Release build 1
===============

A fresh clone of main with an empty ``build/`` (a link to an empty scratch
folder), built by ``make signoff``: both revisions side by side, the base
with 8 flow threads and the aging revision with 6, each signoff run with
``--record`` and 8 cores.

How it ran
----------

- ``make signoff`` started at commit e589755. Three earlier starts that
  day were stopped within their partition steps, before the top: at
  acca78d and de4f26f to take in the top's clock and detour fixes
  (runs/top_clock_4.rst), and at 41d925a because its dont-touch mark
  would have stopped the top's tree step (runs/top_route_5.rst).
- While both partitions were in detailed routing, the checkout was moved
  to 51e1fbc, which changes only ``flow/common/vt_eco.tcl`` in the top's
  setup part (off for the partition) and a record. Every later step read
  51e1fbc's files; the partition steps before read files equal to
  51e1fbc's.
- Both partitions, their ECO step, views and sign-off runs, and both tops
  to their ECO step ran so. The base top's whole ``signoff run`` then
  failed setup by 16.0 ps on ``scan_out[25]``, while its ECO step had read
  +5.7 ps worst: the step read the constraints before the parasitics, so
  the port budgets counted from a register of the east strip (chosen on
  the estimate) where sign-off chose one of the west strip, 21.7 ps
  earlier. ``make signoff`` was stopped (the aging top was in its final
  report).
- At b20a245 (the ECO step reads the parasitics first; an intermediate
  commit, ec52af1, had added a derate that the constraints already carry,
  and was taken out again), each top's finishing steps and ECO step were
  run again from its routed database (``make top-finish top-vt-eco``,
  which rebuilds ``6_1_fill.odb`` from ``5_route.odb``), then its
  ``signoff run --record`` (``make signoff-top``), the own checks
  (``make own-checks``) and the views (``make views``), each revision
  with its thread count as in ``make signoff``.

So the results equal those of ``make signoff`` at b20a245 only by
argument: the steps that ran earlier read the same files as at b20a245.
No single ``make signoff`` ran from start to end at one commit.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record`` run
     - ``--release`` run
     - Figures
   * - ``hht_stage`` (base)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (``record`` among them)
     - setup +10.1 ps, hold +4.3 ps, IR drop 1.05% at 68.6 mW, 34,828 cells
   * - ``hht_stage`` (aging)
     - SIGNOFF PASS, 28 checks (``frozen`` among them)
     - SIGNOFF PASS, 29 checks
     - setup +0.3 ps, hold +6.5 ps, IR drop 1.11% at 68.9 mW, 39,132 cells

The ``--record`` runs left ``runs/signoff.csv`` unchanged: both
partitions' figures equal the rows already recorded.

Rebuild of the base partition
-----------------------------

``scripts/compare_builds.py`` against the previous clean build (its
partition built at commit 185b668 and its ECO step at 43d8687, 8
threads), with both sign-off reports::

  SAME netlist 1_2_yosys.v: 191840 lines
  SAME netlist 6_final.v: 154765 lines
  SAME layout components: 87472 entries
  SAME layout nets: 35142 entries
  SAME layout specialnets: 2 entries
  SAME layout pins: 649 entries
  SAME sign-off figures: 110 entries
  PASS: the builds are the same

The base partition rebuilds unchanged after the aging work. The aging
partition, built here with 6 threads, gave the same sign-off figures as the
aging partition recorded earlier (8 threads, flow of commit cd2c4f3); its
layouts were not compared. The tops' flow changed in this round, so no
earlier top is comparable, and no second build of the tops was made.

Tops
----

Each top's ECO step (``flow/common/vt_eco.tcl``) at b20a245:

- base: one slew swap; 17 setup swaps, among them nine of the detour
  repeaters on ``scan_in[26]``'s chain to ``u_reg_core.cfg_addr[7]`` (−57.5
  to +6.2 ps) and eight on ``scan_out[25]``'s (−52.6 to +4.4 ps); no
  capture or hold swap; worst setup +4.4 ps on the flow's extraction;
- aging: no slew swap; 19 setup swaps (scan port chains and the export
  entries' clock gates); two capture swaps (the entry gates' leaf buffer
  and one pad) took the export hop from −2.2 to +4.7 ps; worst setup
  +3.8 ps.

Whole ``signoff run`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hht``, base
     - ``hht``, aging
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: 27 checks pass; ``slack`` and ``electrical`` fail
       only on ``pending/...`` items, the rows of the previous build's
       misses, under which nothing fails any more
   * - setup at SS
     - +4.4 ps, ``u_reg_core.cfg_wdata[11]`` to ``scan_out[25]``
     - +1.7 ps, ``u_ingress.desc_merged_count[29]`` to ``scan_out[25]``;
       +3.8 ps on the export hop
   * - hold at FF
     - +13.2 ps
     - +13.2 ps
   * - slew
     - met
     - met, worst 298.3 ps
   * - IR drop, power
     - 0.57% at 415.4 mW
     - 0.57% at 416.8 mW
   * - port skew, clock slew at TT
     - 30.8 ps, 23.4 ps
     - 30.4 ps, 30.2 ps
   * - DRC, LVS
     - clean
     - clean
   * - cells
     - 13,786
     - 14,334

Whole ``signoff run --release`` after this commit's pending list (the
aging top's two stale rows removed): ``hht`` SIGNOFF PASS, 29 checks
(``record`` among them); ``hht.aging`` SIGNOFF PASS, 30 checks (``frozen``
and ``record`` among them).

The first base top run, before the ECO step read its parasitics first,
failed setup by 16.0 ps on ``scan_out[25]`` (its figures are in the history
of ``runs/signoff.csv``). The ``--record`` runs wrote both tops' rows.

Own checks
----------

``make own-checks`` for each revision (``build/checks/REVISION``):

- scan shift: SCAN PASS on both routed netlists of both revisions (28
  chains; 33,009 flops base, 33,350 aging);
- four-state run: XPROP PASS in both;
- layout: PASS at both levels of both revisions (SLVT 4.0% and 5.2% base,
  8.3% and 5.9% aging);
- flat timing: ``func`` at FF and ``shift`` at SS and FF pass; ``func`` at
  SS fails setup, base −27.7 ps on 1 endpoint, aging −9.6 ps on 2. The
  base's, read by a probe, is ``scan_in[26]`` to the scan input of
  ``u_reg_core.cfg_addr[7]`` through 11 detour repeaters: the flattened
  design's port reference is a partition register 21 ps later than the
  top's own, which sign-off and the ECO step use;
- clock tree: insertion, skew and the partition-pin window met in both;
  the aging top's registers met; the partitions' sinks, the base top's
  registers and the 10 ps groups missed (runs/top_clock_4.rst,
  runs/stage_clock_2.rst).

Views
-----

``make views`` wrote 24 files with a manifest into ``build/views/base``
and ``build/views/aging``.
