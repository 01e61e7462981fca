hht, third routed pass and its clock ECO
========================================

The third pass of the top (``REVISION=pass3``, 8 threads) was built on the
third partition's views with the strip clock tree (runs/top_clock_2.rst) and
the rebuilt grid (runs/top_ir_1.rst), from the placement of commit f8c858d.

Detailed routing
----------------

The first detailed routing held 30 violations through ten iterations, all of
one kind on M5 and all on the trunk's nets::

   violation type: Rect Only
   	srcs: net:stage_clock_root_net
   	bbox = (270.6720, 235.8560) - (270.6960, 235.8830) on Layer M5

The trunk's rule doubled the width on M5 to M7. A wider M5 wire at a via
leaves a notched shape, which M5's rectangles-only rule forbids. The rule now
doubles the width on M6 and M7 only and the spacing on M5 to M7. The run was
stopped, the rule of the clock tree step's database was changed to match, and
routing was run again from global routing. It ended clean in 23 minutes on
8 threads, with 3,888, 541, 365, 30 and 0 violations after its iterations.

The top has 13,641 cells without fill and physical cells, against 18,498 in
the first pass: the hold buffers fell from 6,479 to 2,088, and the clock tree
has 678 cells.

Sign-off before the ECO
-----------------------

The whole ``signoff run`` of the routed top passed DRC, LVS, routing,
equivalence, gate simulation, crossings, IR drop and clocks, and
missed two checks:

- setup at SS, −22.8 ps on 199 endpoints, from ``u_stage6/lane_out_*`` to
  the export registers;
- slew on 4 pins up to 528.9 ps (``wire4184/A``, ``wire6359/A``), on long
  scan and clock-gate wires in the north strip that routing made longer than
  placement's estimate;
- DRC, 4 markers of ``M7.W.3`` (a horizontal M7 width may not be an even
  multiple of the minimum) at the trunk's root near (288.9, 235.8): the
  trunk's rule doubled the M7 width. The layers' width tables allow 0.032 um
  and then 0.16 um, so the rule now takes 0.16 um on M6 and M7.

``make clock-tree`` on the same layout read the partition pins at 224.5 to
243.6 ps (within 19.1 ps), every partition's sinks 251.1 to 286.4 ps after
its pin and the flat insertion at 530.0 ps, inside their limits. The top's
registers lay at 429.8 to 500.1 ps, so the flat skew was 100.2 ps, and the
export registers were clocked up to 58 ps before stage 6's lane registers,
which is the setup miss above. The tree had balanced the top's leaves to
within 19 ps on placement estimates, and routing spread them over 70 ps.

ECO
---

``make top-eco`` (``flow/hht/eco.tcl``) works on the routed database with
the flow's extracted parasitics. It pads the top's early clock leaves to the
partitions' insertion as the clock tree step does, repairs slew with the
flow's margins and setup with 5 ps of margin, legalizes the new cells, and
reroutes only the nets on new, resized or moved cells. On a database routed
before the trunk's rule changed, it also sets the rule's M6 and M7 width and
reroutes the trunk's nets::

   [INFO FLW-0591] Partition pins' mean 222.3 ps, top registers' target 493.8 ps
   [INFO FLW-0572] Balance round 5: 238 leaves from 478.8 to 497.3 ps, 0 pads and 0 faster cells toward 493.8 ps
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 28 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0592] Rerouting 213 nets

The target counts 10 ps past the partition view's mean clock path, because
the view's paths start from an ideal edge at the pin, while the routed trunk's
slew put the partition's sinks 251 to 286 ps after it against 241 to 282 ps in
the view.

The ECO's detailed routing stopped twice on the same pin::

   [ERROR DRT-1231] Pin u_reg_front.front_addr\[3\]$_DFF_P_/SE does not have access point

Nothing near that flop had moved. Its scan enable net was among the nets
marked for rerouting, and in an incremental run the router computes pin
access again for every pin on such a net. Dropping the wires of every net
within 2 um of a changed cell (5,067 nets) did not help. The fallback, which
drops every signal and clock wire and routes again on the kept guides, got
past pin access but ended after 64 iterations with 241 violations (94 metal
spacing, 89 end-of-line keep-out and 22 shorts, most on M2)::

   [INFO DRT-0195] Start 64th optimization iteration.
   [INFO DRT-0199]   Number of violations = 241.

The ECO's database was set aside, and the top stays at the routed database
from before the ECO, with its misses in ``signoff/pending``. The ECO stage
stays in the flow (``make top-eco``) as written. Routing the ECO's changes
needs the flow's own detailed routing settings, or fewer changes: the slew
repair alone touched 28 long nets and the leaf pads 50 leaves.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Third pass
   * - Setup at SS
     - −207.3 ps, 345 endpoints
     - −22.8 ps, 199 endpoints
   * - Hold at FF
     - −15.9 ps
     - +5.6 ps
   * - Port skew at SS
     - 100.0 ps
     - 33.5 ps
   * - IR drop
     - 7.59% at 273.8 mW
     - 0.57% at 415.6 mW
   * - Flat insertion, skew
     - 731.0 ps, 213.8 ps
     - 530.0 ps, 100.2 ps
   * - Cells without fill, hold buffers
     - 18,498, 6,479
     - 13,641, 2,088
