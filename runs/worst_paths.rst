Worst paths of the third pass
=============================

Excerpts of the setup reports of the whole ``signoff run`` of each level
(``timing/func/SS/setup.rpt``), at SS with the derates, times in ns.

``hht_stage``, slack +0.0034 ns, a lane input through its hold padding::

   Startpoint: lane_in_digest[17] (input port clocked by clk)
   Endpoint: g_lane_in[0].input_digest[17]$_DFF_P_
                                 0.6500    0.9460 v input external delay
        1    0.9128    0.0101    0.0232    0.9706 v hold9930/Y (BUFx2_ASAP7_75t_L)
        1    0.9356    0.0306    0.0796    1.0502 v hold6067/Y (HB4xp67_ASAP7_75t_L)
        1    0.9142    0.0110    0.0285    1.0787 v input728/Y (BUFx2_ASAP7_75t_L)
        1    0.6111    0.0264    0.0761    1.1548 v hold6068/Y (HB4xp67_ASAP7_75t_L)
                                           1.1549   data arrival time
                       0.0157    0.0006    1.2070 ^ g_lane_in[0].input_digest[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           1.1583   data required time
                                           0.0034   slack (MET)

The lane inputs carry the lane-hop hold margin in their budget, and the two
hold buffers that it costs are most of this path.

``hht``, slack −0.0228 ns, the export hop (before the ECO)::

   Startpoint: u_stage6 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_export.g_entry[15].record[7]$_DFF_P_
                       0.0187    0.0016    0.2180 ^ u_stage6/clk (hht_stage)
        2   13.6669    0.0941    0.4899    0.7079 ^ u_stage6/lane_out_count[71] (hht_stage)
                       0.0661    0.0025    1.2898 ^ u_export.g_entry[15].record[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        2    9.1296    0.0131    0.0178    1.1930 ^ strip_clock_root_east/Y (BUFx16f_ASAP7_75t_SL)
                       0.0134    0.0001    1.3301 ^ u_export.g_entry[15].record[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           1.2670   data required time

The partition's view gives its lane output 490 ps after its clock pin, and
the export register is clocked 387 ps after the ``clk`` port, less than the
partition's own registers, so the hop loses the difference (runs/top_route_3.rst).
