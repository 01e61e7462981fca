First placement of hht_stage
============================

The partition was synthesized, floorplanned and placed at 943 ps with
``make stage-place`` on the RTL of commit 0fb4d87. Timing was read at SS
with ideal clocks, estimated parasitics, scan flops, clock gates, 5% OCV,
28 ps of uncertainty and the 10% derate on the SRAM's typical-only view
(``make stage-timing`` on ``3_6_place_repair_timing.odb``).

The worst path ran from the macro's read data into the write-back count::

    239.80  g_bank[3].u_bank.u_ram.u_macro/rdata_out[12] (fakeregfile_128x64)
    283.24  _32758_/Y (OR4x1_ASAP7_75t_L)
    338.76  _32759_/Y (OR5x1_ASAP7_75t_L)
    382.47  _32760_/Y (OR4x1_ASAP7_75t_L)
    436.75  _32766_/Y (OR5x1_ASAP7_75t_L)
    ...
    630.49  _33661_/Y (OR3x1_ASAP7_75t_L)   slew 179 ps, 14.3 fF
    872.56  g_bank[3].u_bank.write_count[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             18.29   slack (MET)

The chain is the test for an empty row (count = 0), a 24-input OR that ABC
built as a chain, and its result chose the written entry. The written entry
does not need it: an empty row is never larger than an incoming count of at
least 1, and 0 + c is c. The test was moved to the carried entry, one cycle
later and off the loop (commit 1a56d46). In the flow, the floorplan step
adds 100 ps of setup uncertainty on the write-back registers' clock pins so
that repair works on the loop first; the committed SDC has none of it. The
scan input now takes the flop's own QN and ``scan_en`` the whole cycle.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Commit 0fb4d87
     - Commit 1a56d46
   * - WNS
     - +18.3 ps
     - +62.1 ps
   * - TNS
     - 0
     - 0
   * - Bank loop, SRAM read to write-back register
     - 18.3 ps
     - 131.5 ps
   * - Forwarding, write-back register to write-back register
     - not read
     - 208.8 ps
   * - Placed cells (taps and end caps aside)
     - 31,598 with taps
     - 30,265
   * - Utilization
     - 48%
     - 46.7%

After the change the worst path (+62.1 ps) is from the macro's read data
through the 40-bit digest compare into the carried digest, whose select is
buffered out to 64 flops. It is not part of the loop. The 32-bit stage
counters follow at +108 to +121 ps. Global routing of the placed partition
had no overflow (usage 28.2%, M3 46.5%, M6 7.1%). Hold at FF before the
clock tree was read as −0.3 ps on 5 endpoints in this run. The clean
rebuild of commit fb9f6bc reads −20.5 ps on 541 endpoints, every one a
``lane_in_`` input whose budget carries the lane-hop hold margin, so the
partition must pad them when hold is repaired with the clock tree.

The flow's post-placement repair did not apply the platform's list of
unused cells and inserted HB4xp67 delay cells. ``flow/common/dont_use.tcl``
now applies it there: hold repair used 929 BUFx2 in place of 538 HB4xp67,
for 1.0% more area, and ``lane_in_`` setup slack rose from 86 to 144 ps.

Not run: the clock tree, routing and the scan chains, so the figures are
estimates with ideal clocks.
