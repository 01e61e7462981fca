Clean rebuild and the export unit's counters
============================================

``make all`` was run on a clean clone of commit f12ff4a, to see the placed
results come from the committed files alone. The partition gave the
figures of its earlier run (WNS +63.2 ps against +62.1 ps, bank loop
132.1 ps, 30,265 placed cells). The top did not::

    SLACK slow max worst   -125.2 ps
    SLACK all  max total negative -12295.5 ps, 905 violating endpoints
    -125.2  u_export.threshold_q[23]$_DFF_P_/QN -> u_export.export_dropped[2]$_SDFF_PP0_/D
     -74.7  u_export.threshold_q[23]$_DFF_P_/QN -> u_export.export_flushed[2]$_SDFF_PN0_/D
     -42.6  u_export.threshold_q[23]$_DFF_P_/QN -> u_export.level_q[3]$_SDFF_PP0_/D

The earlier −2.8 ps of the second placement came from a database built
step by step, and this one from a fresh run. Both show one cause: the
export unit's count registers, and its copy of the threshold, were placed
in the north strip near the register core that counts the events, so the
threshold compare and the admission logic in the east strip reached them
across the die.

Three changes were tried, in this order:

1. Fences for the strip units' registers (commit f4c1bcb). Detailed
   placement failed with DPL-0036: the placer keeps cells that are not in a
   group out of its region, and flat synthesis names only the registers, so
   the units' other cells and the repair buffers had nowhere to go. The
   fences were taken out (commit fd40c49).
2. The six counters moved into the ingress and export units, and the
   threshold copy got a second register (commit 536e572). The placer then
   drew the counters themselves to the read mux in the north strip, and the
   count events with them::

       u_export.export_dropped[0]        x 317.5  y 231.9
       u_export.export_dropped_count[0]  x 315.0  y 234.4
       SLACK slow max worst    -57.9 ps    u_export.export_dropped

3. The admission result (the above-threshold and accepted lanes, the flush
   and the FIFO level) is registered in the export unit first and counted a
   cycle later (commit fb9f6bc). The compare now ends at those registers,
   and the remaining hops carry little logic, wherever the placer puts
   them. No port shows the extra cycle, and the bench passes.

.. list-table::
   :header-rows: 1

   * - Top, placed, SS
     - f12ff4a
     - 536e572
     - fb9f6bc
   * - WNS
     - −125.2 ps
     - −57.9 ps
     - +1.0 ps
   * - TNS
     - −12,295.5 ps, 905 endpoints
     - −144.4 ps, 5 endpoints
     - 0
   * - Worst hold at FF, before the clock tree
     - −0.5 ps, 33 endpoints
     - −0.4 ps, 28 endpoints
     - −0.5 ps, 29 endpoints
   * - Worst group
     - ``u_export.export_dropped``
     - ``u_export.export_dropped``
     - ``u_ingress.count_q``

The worst path is now the ingress merge count (+1.0 ps), and the export's
FIFO level follows at +5.8 ps.
