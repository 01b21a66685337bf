name,figure,value
rhc_coarse,bench_flash_cycles,512
rhc_coarse,cell_area_um2,4699.64
rhc_coarse,core_area_um2,12145.7
rhc_coarse,die_area_um2,12643.8
rhc_coarse,excepted_endpoints,0
rhc_coarse,exceptions,4
rhc_coarse,hold_slack_ns,0.00709
rhc_coarse,period_ns,0.941
rhc_coarse,power_mw,33.7447
rhc_coarse,setup_slack_ns,0.010656
rhc_coarse,synth_cells,24105
rhc_coarse,timed_endpoints,23354
rhc_coarse,wire_length_um,196925
