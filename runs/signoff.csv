name,figure,value
dde,bench_pixel_rate_mps,142.6
dde,cell_area_um2,9767.01
dde,core_area_um2,49796.6
dde,die_area_um2,52409.6
dde,excepted_endpoints,14
dde,exceptions,9
dde,hold_slack_ns,0.009418
dde,max_delays_ns,0.842
dde,period_ns,0.842
dde,power_mw,108.902
dde,setup_slack_ns,0.030036
dde,synth_cells,42720
dde,timed_endpoints,70800
dde,wire_length_um,573912
dde_eco,bench_pixel_rate_mps,142.6
dde_eco,cell_area_um2,9767.01
dde_eco,core_area_um2,49796.6
dde_eco,die_area_um2,52409.6
dde_eco,excepted_endpoints,14
dde_eco,exceptions,9
dde_eco,hold_slack_ns,0.009418
dde_eco,max_delays_ns,0.842
dde_eco,period_ns,0.842
dde_eco,power_mw,108.905
dde_eco,setup_slack_ns,0.030036
dde_eco,synth_cells,42844
dde_eco,timed_endpoints,70808
dde_eco,wire_length_um,575593
