hht_stage, clean rebuild
========================

The partition was rebuilt from an empty build folder in a fresh clone of
commit 185b668 (``make stage REVISION=base NUM_CORES=8``, 8 threads, about
two hours to the views), as the first half of a clean ``make signoff``.

First sign-off run: one slew miss
---------------------------------

Its whole ``signoff run`` failed ``electrical`` alone (27 checks passed)::

  fail slew/func/SS: 3 pins over; worst g_bank[6].u_bank.u_update_gate.u_icg/SE 0.3231 ns (at most 0.32)

The three pins are clock gate test enables on one scan enable net of 63
loads, driven by ``place5879`` (BUFx10, LVT). The flow's own extraction read
the same 323.06 ps, so the flow's 20 ps slew margin had been spent in
routing, not lost to a difference in extraction.

Fix: ``make stage-eco``
-----------------------

``flow/common/vt_eco.tcl``, now the ``stage-eco`` step of ``make stage``
(after ``stage-finish``, before the views), swaps the driver of every load
pin within 10 ps of the 320 ps limit to its SLVT twin, which has the same
footprint and pins, so no cell moves and no wire changes, and then writes the
final database, netlist, parasitics and GDS again. It swapped ``place5879``
to BUFx10 SLVT::

  [INFO FLW-0601] Round 0: g_bank[6].u_bank.u_update_gate.u_icg/SE at 323.06; place5879 BUFx10_ASAP7_75t_L to SLVT
  [WARNING FLW-0602] No swap mends g_bank[6].u_bank.u_update_gate.u_icg/SE: slew 313.94, driven by place5879 BUFx10_ASAP7_75t_SL

The pins then read 311.2 to 313.9 ps, under the limit and inside the
margin, which the step reports and leaves. This ran at commit 85737d4 and
again at the next commit (the step then failed only on pins over the limit
itself); the script's later setup and hold parts are not applied to the
partition (see the Makefile).

Second sign-off run
-------------------

``make stage-abstract signoff-stage`` at commit 0ca7334's partition inputs:
**SIGNOFF PASS**, 28 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (``REVISION=pass3``)
     - Clean rebuild
   * - Setup at SS
     - +3.4 ps
     - +10.1 ps
   * - Hold at FF
     - +3.9 ps
     - +4.3 ps
   * - Clock insertion at SS
     - 276.7 ps
     - 273.7 ps
   * - Clock slew at TT
     - 35.4 ps
     - 49.6 ps
   * - Port skew
     - 12.8 ps
     - 22.8 ps
   * - Power
     - 68.7 mW
     - 68.6 mW
   * - Placed cells
     - 34,955
     - 34,828
   * - Utilization
     - 50.6%
     - 50.5%

Against the third pass
----------------------

``python3 scripts/compare_builds.py`` on the two result folders and reports:
the synthesized netlist is the same (191,840 lines), the layout is not
(5,746 cells moved or resized, 2,930 added and 3,020 removed of 87,562
including fill, and 25,165 of 35,269 nets routed differently), and 47 of the
110 sign-off figures differ. The third pass was built step by step with the
flow of commit f8c858d. Between f8c858d and 185b668 the partition's scripts
changed only in a guard against pad name collisions, a branch taken by the
aging revision alone and a new procedure that the partition does not call
(``git diff f8c858d 185b668 -- flow/hht_stage flow/common``). Whether those
changes or the flow's own repeatability at 8 threads explain the difference
was not tested: that needs two clean runs of one commit.
