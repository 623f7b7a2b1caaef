name,figure,value
dde,bench_pixel_rate_mps,142.6
dde,cell_area_um2,10012.5
dde,core_area_um2,49796.6
dde,die_area_um2,52409.6
dde,excepted_endpoints,14
dde,exceptions,9
dde,hold_slack_ns,0.009973
dde,max_delays_ns,0.842
dde,period_ns,0.842
dde,power_mw,108.74
dde,setup_slack_ns,0.077937
dde,synth_cells,44256
dde,timed_endpoints,70794
dde,wire_length_um,584125
dde_fast,bench_pixel_rate_mps,158.4
dde_fast,cell_area_um2,10012.5
dde_fast,core_area_um2,49796.6
dde_fast,die_area_um2,52409.6
dde_fast,excepted_endpoints,14
dde_fast,exceptions,9
dde_fast,hold_slack_ns,0.009973
dde_fast,max_delays_ns,0.758
dde_fast,period_ns,0.758
dde_fast,power_mw,120.531
dde_fast,setup_slack_ns,0.022565
dde_fast,synth_cells,44256
dde_fast,timed_endpoints,70794
dde_fast,wire_length_um,584125
