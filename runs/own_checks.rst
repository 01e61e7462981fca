Own checks and their bad inputs
===============================

Each of the project's own checks was run on the routed levels and once on a
bad input, which it must fail. The routed runs are those of the README
(partition of commit 9a823d7, top of 95c930b). The bad-input runs were made
on the routed partition and, for the top's cases, on the placed top with the
routed partition in its six instances, before the routed top existed.

.. list-table::
   :header-rows: 1

   * - Check
     - On the routed levels
     - Bad input and result
   * - ``make scan-sim-stage``
     - SCAN PASS, chains of 1,280, 1,281, 1,281 and 1,281 flops (Icarus,
       about 2.5 minutes)
     - ``make scan-sim-cut``: one hop opened (``scan_cut_hop.txt``), chain 2
       unknown after cycle 1,281; ``make scan-sim-cases`` also fails on a
       flop moved in the listing, an open clock-gate test enable and a
       dropped flop
   * - ``make scan-sim-top``
     - SCAN PASS, 28 of 28 chains, 33,009 flops (Verilator, about 2 minutes)
     - ``make scan-sim-top-cut``: chain 25 broken (placed top)
   * - ``make xprop-sim``
     - XPROP PASS, no unknown control output in 2,000 cycles
     - ``make xprop-case``: ``exp_valid`` and ``cfg_busy`` unknown once
       their registers lose their reset
   * - ``make check-layout-stage``
     - PASS, 24 checks: 52.0% of the core, SLVT 1.3%
     - ``make layout-cases``: a crowded core (71.4%) and an SLVT share of
       34.0% fail
   * - ``make check-layout-top``
     - PASS, 19 checks: strips 12.0%, channels 10.8 um, aspect 2.11, SLVT
       7.2%
     - ``make layout-cases``: crowded strips (80.8%), a 12.8 um channel, an
       aspect of 1.75 and an SLVT share of 33.7% fail
   * - ``make clock-tree``
     - FAIL: insertion 731.0 ps, skew 213.8 ps (listed in
       ``signoff/pending``)
     - ``make clock-case``: 40 buffers ahead of one SRAM clock pin give
       4,982.3 ps (run on the top's clock-tree estimate)
   * - ``make flat-timing``
     - FAIL in func at SS and FF and in shift at FF (listed in
       ``signoff/pending``); shift at SS passes
     - ``make flat-case``: a slowed hop between partitions 3 and 4 fails at
       −877.2 ps, and an unlinked partition stops the run

The clock-tree and flat-timing bad-input runs were made before the routed
top existed, on the top's clock-tree database with estimated parasitics.
