hht_stage, first routed pass
============================

The partition was taken from the trial netlist through scan stitching, the
clock tree, routing, fill and GDS at commit 9a823d7 (``make stage-cts
stage-route stage-finish stage-abstract``, 8 threads), then run whole by
``signoff run signoff/hht_stage.toml``. Two runs of the clock tree step
failed before that one passed.

Clock tree step
---------------

The first run stopped in repair after the tree::

   [ERROR EST-0104] inconsistent parasitics state

The SRAM clock pins had been moved onto leaf nets without new estimates.
``post_cts.tcl`` now estimates again after it moves them. The second run
stopped in hold repair::

   [INFO RSZ-0046] Found 3043 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6705 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were the SRAM write and read addresses (−85 ps) and the
lane inputs (−83 ps), whose budget carries the lane-hop margin. The HB delay
cells, which the platform's ``*xp*`` pattern bars, were freed for the repair
after the tree, and the buffer limit was raised to 30%. The third run
repaired hold to within 8 ps of its 10 ps margin.

Routing
-------

Global routing had no overflow (M3 at 49%, M6 at 8%). Detailed routing took
45 minutes on 8 threads and ended with no violation after 13,302, 2,403 and
1,894 in its first three passes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - ``epoch[0]``, ``epoch[1]`` unread
     - the aging revision's input, now listed under ``[[allow]]``
   * - slack
     - setup −8.7 ps on ``lane_in_digest[35]``, 30 endpoints; hold −2.9 ps
       on ``lane_in_digest[3]``, 8 endpoints
     - the flow met both with no margin over sign-off
   * - clocks
     - clock slew 103.8 ps at TT on 18 pins (limit 60); port skew 53.6 ps on
       ``lane_out_valid[2]`` (limit 47.2)
     - SRAM clock pins hung on leaf nets; the ungated tree's root delay
       overshoots the gated branches
   * - electrical
     - slew 330.3 ps on 7 pins (limit 320)
     - no slew margin in repair
   * - ir
     - VDD 1.04%, VSS 1.21% (limit 0.5%)
     - M5 straps at 5.4 um and M6 at 10.8 um

Every other check passed, drc, lvs, equiv, rtl, gatesim and mutants among
them. The partition's clock insertion read 402.6 ps at SS in the flow's
final report against its 285 ps budget, and its registers spread from
246 to 355 ps in the view's clock tree arcs.

Second pass
-----------

A second pass (commit 4a76573, ``REVISION=pass2``, 6 threads) answers each
row: the SRAMs get clock buffers of their own, one root delay buffer is
trimmed where the ungated tree overshoots, the M5 and M6 straps stand at
half pitch, and the flow keeps 10 ps of setup margin, 15 ps of hold margin
and 20% of slew and capacitance margin. Its clock tree step logged::

   [INFO FLW-0563] Root delay round 0: ungated mean 373.4 ps, gated mean 349.5 ps
   [INFO FLW-0564] Removed delaybuf_9_clk from the ungated tree's root
   [INFO FLW-0563] Root delay round 1: ungated mean 353.2 ps, gated mean 351.4 ps
   [INFO FLW-0562] Hung 16 SRAM clock pins on 8 buffers of their own

Global routing had no overflow, with setup 10.0 ps over its margin and hold
3.7 ps over sign-off's zero. Detailed routing did not converge in time: it
left 16,548, 3,746 and 3,015 violations after its first three passes,
against 13,302, 2,403 and 1,894 in the first pass, and was stopped after
112 minutes. The denser M5 straps take tracks that the first pass used, so
the grid at half pitch must be weighed against routing before the next
pass. This pass has no routed figures, and the top was built on the first
pass's views.
