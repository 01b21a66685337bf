name,figure,value
kalausi_rhc,bench_flash_cycles,512
kalausi_rhc,cell_area_um2,1693.76
kalausi_rhc,core_area_um2,104523
kalausi_rhc,die_area_um2,107490
kalausi_rhc,excepted_endpoints,374
kalausi_rhc,exceptions,20
kalausi_rhc,hold_slack_ns,0.006153
kalausi_rhc,max_delays_ns,0.941
kalausi_rhc,period_ns,0.941
kalausi_rhc,power_mw,398.833
kalausi_rhc,setup_slack_ns,0.064299
kalausi_rhc,synth_cells,5510
kalausi_rhc,timed_endpoints,10194
kalausi_rhc,wire_length_um,280656
rhc_coarse,bench_flash_cycles,512
rhc_coarse,cell_area_um2,4566.94
rhc_coarse,core_area_um2,12145.7
rhc_coarse,die_area_um2,12643.8
rhc_coarse,excepted_endpoints,0
rhc_coarse,exceptions,4
rhc_coarse,hold_slack_ns,0.008196
rhc_coarse,period_ns,0.941
rhc_coarse,power_mw,33.8138
rhc_coarse,setup_slack_ns,0.018468
rhc_coarse,synth_cells,24105
rhc_coarse,timed_endpoints,23354
rhc_coarse,wire_length_um,208861
rhc_lane,bench_flash_cycles,512
rhc_lane,cell_area_um2,7561.07
rhc_lane,core_area_um2,15250
rhc_lane,die_area_um2,15792.3
rhc_lane,excepted_endpoints,0
rhc_lane,exceptions,4
rhc_lane,hold_slack_ns,0.007902
rhc_lane,period_ns,0.941
rhc_lane,power_mw,67.398
rhc_lane,setup_slack_ns,0.003959
rhc_lane,synth_cells,45968
rhc_lane,timed_endpoints,28914
rhc_lane,wire_length_um,319077
