Release build 9
===============

Release build 9 is one ``make signoff`` at commit eec18a4, on a clone with
an empty ``build/`` linked to a scratch folder, on a 15-core machine (base
with 8 flow threads, aging with 6), started at 12:28 UTC. The partitions
reached their hold ECO (``stage-hold-eco``) at 14:16 (base) and 14:40
(aging). The base partition's run was stopped at 15:27, in the ECO's
reroute, to give its memory to the run of the fix below; the aging
partition ran on to its views, and ``make signoff`` then ran no sign-off,
since one of its steps had failed. No top of this build was built.

The base partition's hold ECO at eec18a4
----------------------------------------

The ECO times the balanced partition on sign-off's extraction of it, with
a 5 ps margin (``build/flow/logs/asap7/hht_stage/base/6_5_hold_eco.log``):

- before: hold −20.6 ps, 83 endpoints under 5 ps, setup +5.9 ps, all
  lane input registers;
- ``repair_timing -hold`` placed no cell;
- the delay cell rounds placed 79, 22 and 1 HB cells and left 11 lane 3
  input registers (``g_lane_in[3].input_digest[3]`` and ten more) at
  +2.6 to +4.6 ps, under the margin: their setup slack, 28.7 to 38.1 ps,
  was short of the smallest HB cell's 28.5 ps at SS plus the 10 ps of
  room that the ECO keeps;
- after: hold +2.6 ps and setup −1.5 ps in the ECO's view.

Its reroute of 1,630 nets stopped with DRT-1231 on
``g_bank[4].u_bank.address_count[11]``'s SE pin after the router's second
pass, as in release build 8, and the retry rerouted that pin's net and 164
nets around it (4,245 violations in the router's own check after the
retry's first pass, 1,313 after its third); it was stopped in its fourth.

So the register clock's lateness on lane 3 (release build 8's record) meets
two gaps in the ECO: the endpoints whose setup slack is too small for an HB
cell keep no delay at all, and the ECO judges the endpoints that it
repairs on estimated wires for its new cells, before its own reroute.

The aging partition at eec18a4
------------------------------

The aging partition's hold ECO (``6_5_hold_eco.log``) read hold −11.4 ps
with 51 endpoints under 5 ps, placed 66 HB cells in two rounds and left
hold at +5.6 ps and setup at +2.1 ps in its view. Its reroute of 1,496
nets ran clean. The power recovery (``6_6_power_eco.log``) then read, on
the flow's extraction of the rerouted partition, one endpoint under 0 ps
of hold: ``g_lane_in[3].input_digest[33]`` at −0.3 ps, which its clock pad
swaps could not mend.

The fix (a87bc1f)
-----------------

- ``flow/common/hold_eco.tcl``: the delay cell list starts with
  ``BUFx2_ASAP7_75t_SL`` (11.2 ps at FF, 18.6 ps at SS, at 1.5 fF and a
  10 ps input slew, read with OpenSTA from the kit's Liberty) and
  ``BUFx2_ASAP7_75t_L`` (12.7 and 22.6 ps) ahead of the HB cells, so an
  endpoint with 28.6 ps of setup slack gets a cell. Each new cell whose
  endpoint then has less than 2 ps of setup steps down the list until it
  has, or is the smallest (the list's delays assume a 10 ps input slew,
  and a port or a long wire gives more).
- ``make stage-hold-eco-final``, in ``make stage`` after the power
  recovery: the same ECO on sign-off's extraction of the final partition,
  so that the endpoints are judged on the rerouted wires and the power
  recovery's swaps.

Runs of the fix
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Aging partition of this build, resumed at a87bc1f after its power
       recovery (``make stage-hold-eco-final stage-abstract
       signoff-stage REVISION=aging``)
     - The final round read hold +0.5 ps on sign-off's extraction (one
       endpoint under 5 ps, ``g_lane_in[3].input_digest[33]``), placed one
       cell and left hold at +5.2 ps in its view; its reroute covered 113
       nets and ended clean. ``signoff run --record``: **SIGNOFF PASS**, 28
       checks; setup at SS +2.3 ps, hold at FF +4.6 ps (``func``), shift
       hold +12.8 ps, clock slew at TT 45.6 ps, power 68.644 mW (goal at
       most 68.78), cell area 5,289.5 um² (at most 5,451.9), 52.2%, 37,434
       cells, IR drop 1.09%
   * - Base partition, a copy of this build's balanced partition, resumed
       at a87bc1f from the hold ECO (``make stage-hold-eco stage-power-eco
       stage-hold-eco-final signoff-stage REVISION=base``)
     - The first round placed 83, 36 and 2 cells (121 in all; one stepped
       down for setup) and left no endpoint under 5 ps: hold +5.0 ps and
       setup +4.3 ps in its view. Its reroute of 1,670 nets stopped with
       DRT-1231 on the same SE pin after the router's second pass; the
       retry (that net and 164 around it) ran to the router's 64th pass and
       ended with 676 violations in the router's own check, the count that
       its fourth pass had reached. The power recovery's ECO then read
       ``g_lane_in[3].input_digest[26]`` at −2.6 ps of hold on the flow's
       extraction, and swapped one lane 3 hold buffer to SLVT for setup
       (``input_digest[28]``, −5.5 to +10.6 ps). The final round read hold
       −4.1 ps on sign-off's extraction, 14 endpoints under 5 ps, placed 14
       cells and left hold at +5.1 ps in its view; its reroute covered 598
       nets and ended clean. ``signoff run --record``: **SIGNOFF PASS**, 27
       checks; setup at SS +2.7 ps, hold at FF +4.3 ps (``func``), shift
       hold +12.9 ps, clock slew at TT 46.7 ps, power 68.438 mW (goal at
       most 68.57), cell area 4,917.6 um² (at most 5,041.4), 49.7%, 33,554
       cells, IR drop 1.05%

In the final round's session, which times the shift paths with ``scan_en``
free, setup read −98.5 ps (aging) and −166.8 ps (base). An OpenSTA session
on the aging partition before its final round, with the same extraction,
gave the worst path: ``scan_en`` through a delay cell and eight buffers,
all RVT, to ``g_bank[7].u_bank.u_address_gate.u_icg``'s SE pin, 1,166.6
ps against 1,068.2 required. The power recovery times with ``scan_en``
held low, so the scan enable tree carries no timed path there and went to
RVT; sign-off holds ``scan_en`` by case analysis in both modes and times
none of these paths either.

So one hold ECO before its reroute reads 9.1 ps (base) and 5.1 ps (aging)
more hold than sign-off's extraction gives after the reroute and the power
recovery; after the final round, whose reroute covers a few hundred nets,
sign-off reads 0.6 ps (aging) and 0.8 ps (base) less than the round's
view.

The aging partition's first round here was eec18a4's (HB cells only); at
a87bc1f the first round prefers a BUFx2 wherever it covers the shortfall,
so a build of a87bc1f does not repeat this aging run exactly. The base run
is the flow of a87bc1f from the hold ECO on, on the same balanced
partition. Neither top was built.
