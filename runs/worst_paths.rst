Worst paths
===========

Excerpts of the setup reports of the whole ``signoff run`` of each level of
release build 6 (``timing/func/SS/setup.rpt``, runs/release_6.rst), at SS
with the derates, times in ns: the path of least slack, with its data
path's cells (the clock tree's cells left out), as
``scripts/worst_path.py`` prints them. Both partitions' are those of
release builds 4 and 5 too.

``hht_stage``, base::

  Startpoint: lane_in_valid[1] (input port clocked by clk)
  Endpoint: g_lane_in[1].u_input_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                                0.6500    0.9558 ^ input external delay
       1    0.7122    0.0115    0.0013    0.9571 ^ lane_in_valid[1] (in)
       2   15.9033    0.0893    0.0486    1.0057 ^ input821/Y (BUFx2_ASAP7_75t_SL)
                      0.0896    0.0037    1.0094 ^ g_lane_in[1].u_input_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                                          0.0027   slack (MET)

``hht``, base::

  Startpoint: u_reg_core.cfg_wdata[9]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[25] (output port clocked by clk)
       2    2.4653    0.0413    0.0729    0.5964 v u_reg_core.cfg_wdata[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1   13.1809    0.0154    0.0196    0.6427 v wire4090/Y (BUFx12f_ASAP7_75t_SL)
       1   11.6835    0.0203    0.0433    0.6861 v detour_72/Y (BUFx8_ASAP7_75t_SL)
       1   12.0999    0.0256    0.0550    0.7410 v detour_73/Y (BUFx8_ASAP7_75t_SL)
       1    9.5454    0.0231    0.0504    0.7915 v detour_74/Y (BUFx8_ASAP7_75t_SL)
       1    9.1557    0.0199    0.0435    0.8349 v detour_75/Y (BUFx8_ASAP7_75t_SL)
       1    7.0707    0.0191    0.0469    0.8819 v detour_76/Y (BUFx8_ASAP7_75t_SL)
       1    6.2047    0.0167    0.0350    0.9168 v detour_77/Y (BUFx8_ASAP7_75t_SL)
       1    6.8970    0.0176    0.0369    0.9537 v detour_78/Y (BUFx8_ASAP7_75t_SL)
       1   10.3250    0.0232    0.0397    0.9934 v detour_79/Y (BUFx8_ASAP7_75t_SL)
       1   10.7716    0.0218    0.0449    1.0383 v detour_80/Y (BUFx8_ASAP7_75t_SL)
       1   12.2717    0.0243    0.0512    1.0896 v detour_81/Y (BUFx8_ASAP7_75t_SL)
       1    6.9509    0.0213    0.0573    1.1468 v detour_82/Y (BUFx8_ASAP7_75t_L)
       1    4.1138    0.0122    0.0286    1.1755 v scan_out_buffer_25/Y (BUFx6f_ASAP7_75t_SL)
                      0.0122    0.0004    1.1759 v scan_out[25] (out)
                                          0.0091   slack (MET)

``hht_stage``, aging::

  Startpoint: g_bank[4].u_bank.u_ram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: g_bank[4].u_bank.carry_count[13]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
       2   50.2054    0.0633    0.0706    0.3067 ^ sram_clock_buffer_3/Y (BUFx12f_ASAP7_75t_L)
                      0.0486    0.0057    0.3123 ^ g_bank[4].u_bank.u_ram.u_macro/rclk (fakeregfile_128x64)
       2    3.8924    0.0085    0.2398    0.5521 v g_bank[4].u_bank.u_ram.u_macro/rdata_out[23] (fakeregfile_128x64)
       3    3.5082    0.0250    0.0389    0.5910 ^ _32223_/Y (XOR2x2_ASAP7_75t_SL)
       6    5.2589    0.0286    0.0446    0.6356 v _32225_/Y (XNOR2x2_ASAP7_75t_SL)
      10    8.4234    0.0175    0.0256    0.6612 v place6958/Y (BUFx6f_ASAP7_75t_SL)
       2    1.3924    0.0260    0.0196    0.6808 ^ _32347_/Y (AOI21x1_ASAP7_75t_L)
       2    1.9289    0.0195    0.0295    0.7103 ^ _32356_/Y (AND2x2_ASAP7_75t_L)
       2    3.3033    0.0439    0.0174    0.7277 v _32360_/Y (AOI21x1_ASAP7_75t_SL)
       1    0.9624    0.0184    0.0364    0.7641 v _32790_/Y (MAJx2_ASAP7_75t_SL)
       1    1.0868    0.0181    0.0342    0.7983 v _32791_/Y (MAJx2_ASAP7_75t_L)
       1    1.0774    0.0183    0.0341    0.8325 v _32792_/Y (MAJx2_ASAP7_75t_L)
       1    1.0234    0.0156    0.0340    0.8665 v _32793_/Y (MAJx2_ASAP7_75t_L)
       1    1.7625    0.0253    0.0413    0.9077 v _32795_/Y (OA211x2_ASAP7_75t_L)
       1    0.8042    0.0161    0.0361    0.9438 v _32825_/Y (OR3x1_ASAP7_75t_L)
       1    1.2317    0.0203    0.0398    0.9836 v _32826_/Y (AO221x1_ASAP7_75t_L)
       4    5.0158    0.0582    0.0315    1.0152 ^ _32827_/Y (OAI21x1_ASAP7_75t_SL)
       2    3.3485    0.0692    0.0293    1.0445 v _32828_/Y (NOR2x1_ASAP7_75t_SL)
      22   18.9860    0.0392    0.0443    1.0888 v place5918/Y (BUFx6f_ASAP7_75t_L)
       1   11.7378    0.0578    0.0500    1.1388 v _32878_/Y (OA21x2_ASAP7_75t_SL)
                      0.0772    0.0187    1.1575 v g_bank[4].u_bank.carry_count[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          0.0020   slack (MET)

``hht``, aging::

  Startpoint: desc_valid[3] (input port clocked by clk)
  Endpoint: u_ingress.desc_refused[1]$_SDFF_PN0_
            (rising edge-triggered flip-flop clocked by clk)
                                0.4250    0.9483 v input external delay
       1    0.8874    0.0133    0.0015    0.9498 v desc_valid[3] (in)
       2    5.4942    0.0263    0.0282    0.9780 v input519/Y (BUFx2_ASAP7_75t_SL)
       1   10.9042    0.0210    0.0241    1.0022 v place4073/Y (BUFx6f_ASAP7_75t_SL)
       4   16.8474    0.0135    0.0355    1.0377 v place4072/Y (BUFx12f_ASAP7_75t_SL)
       2    1.9835    0.0230    0.0596    1.0973 v _16378_/Y (AND4x1_ASAP7_75t_SL)
       1    0.6020    0.0140    0.0104    1.1076 ^ _16379_/Y (INVx1_ASAP7_75t_SL)
       1    0.7356    0.0204    0.0278    1.1355 ^ _16380_/Y (AND4x1_ASAP7_75t_SL)
       1    1.9492    0.0197    0.0240    1.1594 ^ _16381_/Y (OA21x2_ASAP7_75t_SL)
       1   28.4508    0.0254    0.0186    1.1781 ^ place3438/Y (BUFx6f_ASAP7_75t_SL)
       1   24.1522    0.0271    0.1133    1.2914 ^ place3437/Y (BUFx12f_ASAP7_75t_SL)
                      0.1264    0.0406    1.3319 ^ u_ingress.desc_refused[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                          0.0098   slack (MET)
