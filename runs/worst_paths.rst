Worst paths
===========

Excerpts of the setup reports of the whole ``signoff run`` of each level of
release build 3 (``timing/func/SS/setup.rpt``, runs/release_3.rst), base
revision, at SS with the derates, times in ns.

``hht_stage``, slack +0.0019 ns: lane 1's valid input into the enable of
its input clock gate, which the clock balancing step made RVT (78.5 ps of
setup); the ECO step after it swapped the input buffer to SLVT::

  Startpoint: lane_in_valid[1] (input port clocked by clk)
  Endpoint: g_lane_in[1].u_input_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                                0.6500    0.9567 ^ input external delay
       1    0.7122    0.0115    0.0013    0.9580 ^ lane_in_valid[1] (in)
       2   15.9033    0.0893    0.0486    1.0066 ^ input821/Y (BUFx2_ASAP7_75t_SL)
                      0.0896    0.0037    1.0103 ^ g_lane_in[1].u_input_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                      0.0264    0.0028    1.1186 ^ g_lane_in[1].u_input_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
                               -0.0280    1.0906   clock uncertainty
                               -0.0785    1.0121   library setup time
                                          0.0019   slack (MET)

The port budget gives the lane inputs 293 ps after a launch 650 ps into
the cycle, and the gate's clock arrives a subtree before its registers.

``hht``, slack +0.0057 ns: a scan output in functional mode, from a
configuration register in the north strip through 11 detour repeaters round
the partition row, all SLVT; the port's budget counts from the west strip's
reference register::

  Startpoint: u_reg_core.cfg_wdata[15]$_DFF_P_
  Endpoint: scan_out[25] (output port clocked by clk)
                      0.0203    0.0010    0.5361 ^ u_reg_core.cfg_wdata[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    2.2184    0.0391    0.0711    0.6071 v u_reg_core.cfg_wdata[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1   10.7273    0.0223    0.0493    0.7022 v detour_80/Y (BUFx8_ASAP7_75t_SL)
       1    7.3578    0.0203    0.0479    1.1691 v detour_90/Y (BUFx8_ASAP7_75t_SL)
       1    4.3360    0.0125    0.0272    1.1963 v scan_out_buffer_25/Y (BUFx6f_ASAP7_75t_SL)
                      0.0126    0.0008    1.1971 v scan_out[25] (out)
                                          0.0057   slack (MET)

The north strip's registers are clocked through 12 clock pads in series,
which the tree step added to bring that strip's subtree to the partitions'
insertion.
