Second placement of hht
=======================

The first placement of the top (commit 86763e9's flow on the RTL before
that commit) gave −44.7 ps at SS. The worst paths ended at the event
counters of ``u_reg_core`` in the north strip, which took the merge count
from the digest compare of ``u_ingress`` in the west strip and the export
counts from the east strip within one cycle. Commit 86763e9 counts merged
descriptors a cycle later from the lane registers and registers each event
input of ``u_reg_core`` once more before its counter.

The top was synthesized and placed again with ``make top-synth top-floorplan
top-place``. The partition was not rebuilt: its canonical RTLIL, written
again from the present sources, is byte for byte the one of its placed
database, and its SDC and power grid are unchanged. Timing was read with
``make top-timing`` on ``3_6_place_repair_timing.odb``, with ideal clocks
and estimated parasitics::

    SLACK slow max worst     -2.8 ps
    SLACK fast min worst      0.0 ps
    SLACK all  max total negative -5.2 ps, 2 violating endpoints

      -2.8  u_export.threshold_q[4]$_DFF_P_/QN -> u_export.export_flushed[2]$_SDFF_PN0_/D
       5.1  u_export.threshold_q[4]$_DFF_P_/QN -> u_export.export_dropped[2]$_SDFF_PP0_/D
      19.3  desc_valid[3] -> u_ingress.desc_refused[0]$_SDFF_PN0_/D
      26.4  u_ingress.g_key[2].key[77]$_DFF_P_/QN -> u_ingress.count_q[2][1]$_DFF_P_/D

The merge count now has +188.9 ps and the counters of ``u_reg_core`` +45.6 ps
or more. The worst path is the export's threshold compare and its count of
flushed entries. Its cells show the cause::

    threshold_q[4]         (north strip)  x 351  y 230
    compare, count, add    (east strip)   x 507  y 139 to 218
    export_flushed[2]      (north strip)  x 332  y 230
    u_reg_core.export_flushed_q            x 318 to 324, y 233

The placer put the export's count registers, and the threshold copy, beside
the new register stage in ``u_reg_core``. The compare logic stays at the
export in the east strip, so the path crosses about 175 um of the north
strip twice. The path is within the target of −47 ps, so nothing was
changed. If it must close, a placement region for ``u_export`` in the east
strip keeps its registers beside its logic, and the long wire then falls on
the register-to-register hop into ``u_reg_core``.

.. list-table::
   :header-rows: 1

   * - Figure, placed, SS unless stated
     - Before commit 86763e9
     - After
   * - WNS
     - −44.7 ps
     - −2.8 ps
   * - TNS
     - not kept
     - −5.2 ps, 2 endpoints
   * - Hold at FF
     - not kept
     - 0.0 ps, 0 endpoints
   * - Global-route overflow
     - 0
     - 0 (usage 5.2%, M6 4.6%, M7 0.02%)
   * - Placed cells
     - 12,059
     - 10,863, SLVT 74 (0.7%)
   * - Strip utilization
     - not kept
     - 8.4% of 22,275 um2 of rows

``make check-floorplan-top`` and ``signoff run signoff/hht.toml --early`` on
the same database passed. Not run: the clock tree, routing and the scan
chains, so every figure is an estimate with ideal clocks, and the partitions
are timed by their abstracts from the placed partition.
