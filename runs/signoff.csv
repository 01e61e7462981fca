name,figure,value
hht,bench_latency_cycles,40
hht,bench_stage1_contention,0.1577
hht,bench_stage1_grant_rate,3.199
hht,bench_stage2_contention,0.0965
hht,bench_stage3_contention,0.072
hht,bench_stage4_contention,0.0539
hht,bench_stage5_contention,0.0493
hht,bench_stage6_contention,0.0449
hht,bench_stages,6
hht,bench_updates_per_cycle,4
hht,cell_area_um2,2132.97
hht,core_area_um2,128715
hht,die_area_um2,130380
hht,excepted_endpoints,976
hht,exceptions,16
hht,hold_slack_ns,0.011874
hht,latency_slack_cycles,2
hht,max_delays_ns,4.943
hht,period_ns,0.943
hht,power_mw,415.026
hht,setup_slack_ns,0.009105
hht,synth_cells,9879
hht,timed_endpoints,12954
hht,wire_length_um,193454
hht.aging,bench_latency_cycles,40
hht.aging,bench_stage1_contention,0.1577
hht.aging,bench_stage1_grant_rate,3.199
hht.aging,bench_stage2_contention,0.0965
hht.aging,bench_stage3_contention,0.072
hht.aging,bench_stage4_contention,0.0539
hht.aging,bench_stage5_contention,0.0493
hht.aging,bench_stage6_contention,0.0449
hht.aging,bench_stages,6
hht.aging,bench_updates_per_cycle,4
hht.aging,cell_area_um2,2190.67
hht.aging,core_area_um2,128715
hht.aging,die_area_um2,130380
hht.aging,excepted_endpoints,1204
hht.aging,exceptions,16
hht.aging,hold_slack_ns,0.012545
hht.aging,latency_slack_cycles,2
hht.aging,max_delays_ns,4.943
hht.aging,period_ns,0.943
hht.aging,power_mw,416.385
hht.aging,setup_slack_ns,0.009751
hht.aging,synth_cells,10332
hht.aging,timed_endpoints,13214
hht.aging,wire_length_um,198240
hht_stage,bench_latency_cycles,40
hht_stage,bench_stage1_contention,0.1577
hht_stage,bench_stage1_grant_rate,3.199
hht_stage,bench_stage2_contention,0.0965
hht_stage,bench_stage3_contention,0.072
hht_stage,bench_stage4_contention,0.0539
hht_stage,bench_stage5_contention,0.0493
hht_stage,bench_stage6_contention,0.0449
hht_stage,bench_stages,6
hht_stage,bench_updates_per_cycle,4
hht_stage,cell_area_um2,5041.5
hht_stage,core_area_um2,14595.9
hht_stage,die_area_um2,15209.9
hht_stage,excepted_endpoints,0
hht_stage,exceptions,2
hht_stage,hold_slack_ns,0.001246
hht_stage,period_ns,0.943
hht_stage,power_mw,68.5794
hht_stage,setup_slack_ns,0.002741
hht_stage,synth_cells,28447
hht_stage,timed_endpoints,22588
hht_stage,wire_length_um,305857
hht_stage.aging,bench_latency_cycles,40
hht_stage.aging,bench_stage1_contention,0.1577
hht_stage.aging,bench_stage1_grant_rate,3.199
hht_stage.aging,bench_stage2_contention,0.0965
hht_stage.aging,bench_stage3_contention,0.072
hht_stage.aging,bench_stage4_contention,0.0539
hht_stage.aging,bench_stage5_contention,0.0493
hht_stage.aging,bench_stage6_contention,0.0449
hht_stage.aging,bench_stages,6
hht_stage.aging,bench_updates_per_cycle,4
hht_stage.aging,cell_area_um2,5451.96
hht_stage.aging,core_area_um2,14595.9
hht_stage.aging,die_area_um2,15209.9
hht_stage.aging,excepted_endpoints,0
hht_stage.aging,exceptions,2
hht_stage.aging,hold_slack_ns,0.007433
hht_stage.aging,period_ns,0.943
hht_stage.aging,power_mw,68.7864
hht_stage.aging,setup_slack_ns,0.002024
hht_stage.aging,synth_cells,31061
hht_stage.aging,timed_endpoints,22744
hht_stage.aging,wire_length_um,318835
