Worst paths of the clean rebuild
================================

Excerpts of the setup reports of the whole ``signoff run`` of each level of
the clean rebuild (``REVISION=base``, runs/stage_route_4.rst and
runs/top_route_4.rst; ``timing/func/SS/setup.rpt``), at SS with the
derates, times in ns.

``hht_stage``, slack +0.0101 ns, a lane input through its hold padding::

  Startpoint: lane_in_digest[16] (input port clocked by clk)
  Endpoint: g_lane_in[0].input_digest[16]$_DFF_P_
                                0.6500    0.9428 v input external delay
       1    1.0678    0.0108    0.0235    0.9678 v hold9742/Y (BUFx2_ASAP7_75t_L)
       1    0.8804    0.0299    0.0792    1.0469 v hold6128/Y (HB4xp67_ASAP7_75t_L)
       1    0.9588    0.0111    0.0284    1.0753 v input727/Y (BUFx2_ASAP7_75t_L)
       1    0.6750    0.0273    0.0770    1.1523 v hold6129/Y (HB4xp67_ASAP7_75t_L)
                                          1.1524   data arrival time
                      0.0163    0.0008    1.2110 ^ g_lane_in[0].input_digest[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          1.1624   data required time
                                          0.0101   slack (MET)

The lane inputs carry the lane-hop hold margin in their budget, and the two
hold buffers that it costs are most of this path.

``hht``, slack +0.0056 ns, the export hop into an entry's clock gate, after
the VT ECO swapped three cells of this path to SLVT::

  Endpoint: u_export.g_entry[15].u_entry_gate.u_icg
                      0.0188    0.0016    0.2336 ^ u_stage6/clk (hht_stage)
       2   24.5579    0.1262    0.3966    0.6301 v u_stage6/lane_out_count[83] (hht_stage)
                      0.0792    0.0063    1.1997 v u_export.g_entry[15].u_entry_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                                          1.1997   data arrival time
                      0.0168    0.0008    1.2848 ^ u_export.g_entry[15].u_entry_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                               -0.0280    1.2568   clock uncertainty
                                          1.2053   data required time
                                          0.0056   slack (MET)

The export entries' clock gate enables, which take stage 6's lane counts,
are the tightest endpoints of the export hop.
