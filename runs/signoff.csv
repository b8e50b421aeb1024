name,figure,value
ymir_hzb,cell_area_um2,13223.7
ymir_hzb,core_area_um2,42578.3
ymir_hzb,die_area_um2,43856.6
ymir_hzb,hold_slack_ns,0.009502
ymir_hzb,period_ns,0.8888
ymir_hzb,setup_slack_ns,0.049506
ymir_hzb,synth_cells,63655
