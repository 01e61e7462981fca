hht, aging top: export hop and long nets
========================================

The aging top of the previous build missed setup by 4.4 ps on the export hop
and the slew limit on one pin (342.6 ps), runs/top_route_4.rst. This record
holds the trial runs of the top flow of this round, in the working tree on
the working aging partition (``REVISION=aging``, 8 threads to the tree step
and global routing, 4 threads after), and the causes they showed. The
release build's figures are in runs/release_1.rst.

Trial 1: calibrated clock estimate and adjacent-side detours
------------------------------------------------------------

Flow of commit de4f26f (runs/top_clock_4.rst). Global routing: no overflow.
Routed, on the flow's extraction, before the ECO step: setup −13.93 ps
(TNS −260.2 ps), four pins over the slew limit (349.5, 329.2, 329.1 and
326.8 ps).

The worst path is the export hop into an entry's clock gate::

  Startpoint: u_stage6 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_export.g_entry[12].u_entry_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
     21.43    1.98  241.45 ^ u_stage6/clk (hht_stage)
     80.03  462.97  704.42 v u_stage6/lane_out_count[50] (hht_stage)
    ... 14 cells of compare logic, all SLVT ...
     31.66    6.21 1261.52 v u_export.g_entry[12].u_entry_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
     16.25    0.62 1316.49 ^ u_export.g_entry[12].u_entry_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                  -40.90 1247.58   library setup time
                         -13.93   slack (VIOLATED)

The gate's clock arrives about 65 ps before its registers (its gated subtree
has two buffer levels), and its LVT enable needs 40.9 ps of setup. The SLVT
gate (ICGx2, SS) needs about 10 ps less (34.8 against 44.5 ps at the
smallest slews of the Liberty tables).

The largest slew (349.5 ps at ``u_export.export_flushed[3]/D``) was a
226 um net from a repair buffer in the east strip to a register in the
north strip. The detour step had chained it round the corner, but timing
repair after the tree removed the repeaters again (its unbuffering move), and
another detour chain from the south strip was later crossed straight over
the row by repair's ``wire`` buffers (``wire6320`` to ``wire6319``, 219 um).

Fixes
-----

- ``flow/common/vt_eco.tcl``: at an enable endpoint short of setup, the
  clock gate is tried first for an SLVT swap; an endpoint that an earlier
  swap mended is skipped.
- ``flow/hht/detour.tcl``: the repeaters are marked dont-touch once
  connected, so that repair neither removes nor resizes them, and
  ``flow/hht/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``) releases them after
  global routing's repair, since a marked cell can't take its supply
  connection or a swap. Marked before their connections were made, they
  stopped the tree step (ODB-0369, the first release build, stopped).

Trial 2: the ECO step with the gate swap
----------------------------------------

On the routed database of trial 1, ``make top-vt-eco REVISION=aging`` (flow
of commit 41d925a): the gate swap took ``u_export.g_entry[12]`` from −13.9 to
−7.3 ps and four other entries' gates by 7 to 14 ps each; 46 cells were
swapped; the flow's extraction then read setup −7.23 ps (TNS −9.22 ps).
Three slew pins were mended by driver swaps; two stayed over (349.5 and
325.2 ps), both on the nets that repair had taken apart.

Trial 3: the dont-touch detours
-------------------------------

Flow of commit e589755, tree step and global routing: all 102 repeaters of
33 detoured nets survived repair and were released after it; no overflow.

Trial 4: clock gates without their root buffer (failed, not kept)
-----------------------------------------------------------------

To move the gates' clocks later, a post-tree step let each gate whose
output fed a single root buffer drive that buffer's branches itself, two
sizes up, and removed the buffer (26 gates), so that the balancing would
pad above the gate. On the tree step (working tree, 4 threads, placement
estimates with the fitted clock values) the export entry gate's clock came
out earlier instead (355 ps against about 373 ps), since the balancing
padded the gate's faster branches below it, and the enable path read
−36.3 ps against about +0.3 ps in trial 1. The run was stopped at the tree
step and the change was not kept.

The same trial showed a cost of the dont-touch mark (trial 3's flow): the
detour repeaters stay BUFx8 (LVT), which repair can no longer size, and the
top's scan output ``scan_out[25]``, chained 11 repeaters round the row from
the north strip, read −59.9 ps at the tree step (−63.1 ps in trial 3's
repair log). The ECO step may swap those repeaters to SLVT once released.

Trial 3, routed
---------------

Flow of commit e589755 to the routed database, then its ECO step: the slew
step found no pin within 10 ps of the limit (the detour chains held); the
path step swapped 19 cells, among them five of ``scan_out[25]``'s detour
repeaters (−27.7 to +6.8 ps) and the export entry gate (−8.8 to −2.2 ps);
the flow's extraction read setup −2.2 ps at
``u_export.g_entry[12].u_entry_gate.u_icg/ENA``, hold met.

Trial 5: the capture side of the ECO
------------------------------------

``flow/common/vt_eco.tcl`` now also makes a still-short endpoint's capture
clock later, by swapping SLVT clock cells above it back to LVT while hold
and the other endpoints allow. Run again on trial 3's routed database
(``make top-vt-eco REVISION=aging``, 4 threads): one swap, the entry gates'
leaf buffer ``clkbuf_leaf_1_strip_clock_root_east_net``, took the enable
from −2.2 to +1.5 ps; the next worst endpoint stayed at 3.8 ps and hold at
7.3 ps.
