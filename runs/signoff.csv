name,figure,value
ymir_hzb,bench_cycles,11385
ymir_hzb,bench_plane_tiles_per_kcycle,993
ymir_hzb,bench_raw_tiles_per_kcycle,250
ymir_hzb,cell_area_um2,13216.6
ymir_hzb,core_area_um2,42578.3
ymir_hzb,die_area_um2,43856.6
ymir_hzb,excepted_endpoints,444
ymir_hzb,exceptions,16
ymir_hzb,hold_slack_ns,0.008719
ymir_hzb,max_delays_ns,10.8888
ymir_hzb,period_ns,0.8888
ymir_hzb,power_mw,82.0522
ymir_hzb,setup_slack_ns,0.064232
ymir_hzb,synth_cells,63655
ymir_hzb,timed_endpoints,82906
ymir_hzb,wire_length_um,576515
ymir_hzb_b0,b0_change_share,0.00628356
ymir_hzb_b0,bench_cycles,11385
ymir_hzb_b0,bench_plane_tiles_per_kcycle,993
ymir_hzb_b0,bench_raw_tiles_per_kcycle,250
ymir_hzb_b0,cell_area_um2,13259.9
ymir_hzb_b0,core_area_um2,42578.3
ymir_hzb_b0,die_area_um2,43856.6
ymir_hzb_b0,excepted_endpoints,444
ymir_hzb_b0,exceptions,16
ymir_hzb_b0,hold_slack_ns,0.003719
ymir_hzb_b0,max_delays_ns,10.8888
ymir_hzb_b0,period_ns,0.8888
ymir_hzb_b0,power_mw,82.0807
ymir_hzb_b0,setup_slack_ns,0.064368
ymir_hzb_b0,synth_cells,63655
ymir_hzb_b0,timed_endpoints,82906
ymir_hzb_b0,wire_length_um,577239
ymir_hzb_b1,b1_change_share,0.00429612
ymir_hzb_b1,bench_cycles,11385
ymir_hzb_b1,bench_plane_tiles_per_kcycle,993
ymir_hzb_b1,bench_raw_tiles_per_kcycle,250
ymir_hzb_b1,cell_area_um2,13288.2
ymir_hzb_b1,core_area_um2,42578.3
ymir_hzb_b1,die_area_um2,43856.6
ymir_hzb_b1,excepted_endpoints,444
ymir_hzb_b1,exceptions,16
ymir_hzb_b1,hold_slack_ns,0.003719
ymir_hzb_b1,max_delays_ns,10.8888
ymir_hzb_b1,period_ns,0.8888
ymir_hzb_b1,power_mw,82.0839
ymir_hzb_b1,setup_slack_ns,0.039135
ymir_hzb_b1,synth_cells,66458
ymir_hzb_b1,timed_endpoints,82906
ymir_hzb_b1,wire_length_um,580816
ymir_hzb_d0,bench_cycles,11385
ymir_hzb_d0,bench_plane_tiles_per_kcycle,993
ymir_hzb_d0,bench_raw_tiles_per_kcycle,250
ymir_hzb_d0,cell_area_um2,13755.1
ymir_hzb_d0,core_area_um2,33180.1
ymir_hzb_d0,die_area_um2,34217.5
ymir_hzb_d0,excepted_endpoints,444
ymir_hzb_d0,exceptions,16
ymir_hzb_d0,hold_slack_ns,0.007139
ymir_hzb_d0,max_delays_ns,10.8888
ymir_hzb_d0,period_ns,0.8888
ymir_hzb_d0,power_mw,81.3306
ymir_hzb_d0,setup_slack_ns,0.059704
ymir_hzb_d0,synth_cells,64531
ymir_hzb_d0,timed_endpoints,83322
ymir_hzb_d0,wire_length_um,527422
ymir_hzb_d1,bench_cycles,11385
ymir_hzb_d1,bench_plane_tiles_per_kcycle,993
ymir_hzb_d1,bench_raw_tiles_per_kcycle,250
ymir_hzb_d1,cell_area_um2,13755.1
ymir_hzb_d1,core_area_um2,33180.1
ymir_hzb_d1,die_area_um2,34217.5
ymir_hzb_d1,excepted_endpoints,444
ymir_hzb_d1,exceptions,16
ymir_hzb_d1,hold_slack_ns,0.007139
ymir_hzb_d1,max_delays_ns,10.8888
ymir_hzb_d1,period_ns,0.8888
ymir_hzb_d1,power_mw,81.3312
ymir_hzb_d1,setup_slack_ns,0.059704
ymir_hzb_d1,synth_cells,64624
ymir_hzb_d1,timed_endpoints,83330
ymir_hzb_d1,wire_length_um,527851
ymir_hzb_fast,bench_cycles,11657
ymir_hzb_fast,bench_plane_tiles_per_kcycle,993
ymir_hzb_fast,bench_raw_tiles_per_kcycle,250
ymir_hzb_fast,cell_area_um2,14206.6
ymir_hzb_fast,core_area_um2,42578.3
ymir_hzb_fast,die_area_um2,43856.6
ymir_hzb_fast,excepted_endpoints,444
ymir_hzb_fast,exceptions,16
ymir_hzb_fast,hold_slack_ns,0.006459
ymir_hzb_fast,max_delays_ns,10.8
ymir_hzb_fast,period_ns,0.8
ymir_hzb_fast,power_mw,66.9916
ymir_hzb_fast,setup_slack_ns,0.040341
ymir_hzb_fast,synth_cells,66237
ymir_hzb_fast,timed_endpoints,84430
ymir_hzb_fast,wire_length_um,596290
