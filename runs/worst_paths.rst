Worst paths
===========

Excerpts of the setup reports of the whole ``signoff run`` of each level
(``timing/func/SS/setup.rpt``), at SS with the derates, times in ns: the
partition of the clean rebuild, which the release build repeated exactly
(runs/stage_route_4.rst, runs/release_1.rst), and both tops of the release
build.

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

``hht`` of the release build (runs/release_1.rst), base, slack +0.0044
ns: a scan output in functional mode, 11 detour repeaters round the
partition row from the north strip to the south edge, eight of them swapped
to SLVT by the ECO step; the port's budget counts from the west strip's
reference register::

  Endpoint: scan_out[25] (output port clocked by clk)
                      0.0197    0.0012    0.4508 ^ u_reg_core.cfg_wdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1    9.0253    0.0202    0.0374    0.8937 v detour_62/Y (BUFx8_ASAP7_75t_SL)
       1   12.7232    0.0245    0.0467    0.9403 v detour_63/Y (BUFx8_ASAP7_75t_SL)
       1   10.1841    0.0243    0.0576    0.9980 v detour_64/Y (BUFx8_ASAP7_75t_L)
       1   10.8683    0.0242    0.0537    1.0517 v detour_65/Y (BUFx8_ASAP7_75t_L)
       1    6.9032    0.0209    0.0538    1.1054 v detour_66/Y (BUFx8_ASAP7_75t_L)
                      0.0126    0.0007    1.1350 v scan_out[25] (out)
                      0.0236    0.0056    1.4174 ^ u_ingress.lane_digest[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.2500    1.1394   output external delay

``hht``, aging, slack +0.0038 ns, the export hop into an entry's clock gate
(the aging compare logic is longer than the base's); the ECO step swapped
the gates of two entries to SLVT and moved the entry gates' clock later
by two LVT swaps above them::

  Endpoint: u_export.g_entry[1].u_entry_gate.u_icg
                      0.0213    0.0019    0.2404 ^ u_stage6/clk (hht_stage)
       3   14.4471    0.0759    0.4631    0.7035 v u_stage6/lane_out_count[50] (hht_stage)
                      0.0281    0.0064    1.2307 v u_export.g_entry[1].u_entry_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                      0.0154    0.0006    1.3027 ^ u_export.g_entry[1].u_entry_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                               -0.0401    1.2345   library setup time
                                          0.0038   slack (MET)

The aging top's worst setup is +0.0017 ns on ``scan_out[25]``, a path of
the same kind as the base's.
