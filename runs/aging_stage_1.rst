hht_stage, aging revision, first pass
=====================================

The aging revision's partition was built by ``make stage-synth
stage-floorplan stage-global-place stage-place stage-cts stage-route
stage-finish stage-abstract REVISION=aging`` (6 threads) from the copy that
``make aging-src`` writes: the base sources with ``eco/model.patch``,
``eco/rtl.patch`` and ``eco/tb.patch`` applied, with no fuzz. The floorplan,
pins, grid and macro places come from the same scripts as the base, and the
``frozen`` check of its sign-off run confirms that the outline, the pins and
their order equal the base revision's database.

Loop margin
-----------

The base flow holds the bank loop's write-back registers to 100 ps beyond the
clock's own margin, so that the aging revision's halving fits later. In the
aging revision the halving is in the loop, so that margin is left out
(``flow/hht_stage/floorplan.tcl``). With it, the placed partition missed
setup by 29.2 ps on 154 loop endpoints, and without it by 3.5 ps on 24, at
placement estimates before repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (third pass)
     - Aging
   * - Cells after synthesis
     - 28,447
     - 31,061 (+9.2%)
   * - Utilization placed, then routed (cells and SRAMs over the core)
     - 46.7%, 50.6%
     - 48%, 53.3%
   * - Cells without fill
     - 34,955
     - 39,132
   * - SLVT share
     - 3.9%
     - 8.3%
   * - Bank loop slack at SS from the SRAM, flow's extraction
     - 101.5 ps
     - 1.9 ps
   * - Bank loop slack from the forwarding registers
     - 154.4 ps
     - 11.5 ps
   * - Setup at SS, sign-off
     - +3.4 ps
     - +0.3 ps
   * - Hold at FF, sign-off
     - +3.9 ps
     - +6.5 ps
   * - IR drop
     - 1.05%
     - 1.11%
   * - Clock skew, slew at TT, port skew
     - 32.1 ps, 35.4 ps, 12.8 ps
     - 45.7 ps, 30.2 ps, 27.3 ps
   * - Power
     - 68.7 mW
     - 68.9 mW

The loop closes at 943 ps with 1.9 ps to spare, against the base's 101.5 ps,
so the halving took about 100 ps of the loop, as the plan allowed.

The first detailed routing was stopped by mistake together with a run of the
top, after one iteration. It was started again from the globally routed
database and ended with no violation.

Sign-off
--------

The whole ``signoff run`` of ``signoff/hht_stage.aging.toml`` passed 29
checks, ``frozen`` among them, and failed only ``record``, since
``runs/signoff.csv`` had no row for the aging configuration. It was run again
with ``--record``.
That run ended::

   SIGNOFF PASS hht_stage.aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top
---

The aging top was built on the aging partition's views with ``make top-synth
top-floorplan top-place top-cts top-route top-finish REVISION=aging`` (2 and
4 threads). Detailed routing ended with no violation. Its ECO was stopped,
since the base top's ECO had not converged (runs/top_route_3.rst). Its whole
``signoff run`` (``signoff/hht.aging.toml``, ``-j 5``) passed ``frozen``
against the base top's database, LVS, routing, equivalence, gate simulation,
crossings, IR drop, clocks, coverage and mutants, among 25 checks, and
failed:

- setup at SS, −29.5 ps on 15 endpoints, from ``u_stage6/lane_out_*`` to the
  export's clock gate enables;
- slew on 4 pins up to 542.2 ps (``wire4192/A``, ``wire4194/A``), the same
  long north-strip wires as in the base top.

Their pending rows were written while the run went on, so it marks both
FAIL rather than OPEN. Its DRC had not finished when this record was
written. ``make clock-tree REVISION=aging`` read a flat insertion of
543.8 ps and a skew of 106.9 ps, and ``make flat-timing REVISION=aging``
found the export hop 29.4 ps short, as the base top.
