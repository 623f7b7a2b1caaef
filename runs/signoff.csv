name,figure,value
dde,bench_pixel_rate_mps,142.6
dde,cell_area_um2,10008.2
dde,core_area_um2,49796.6
dde,die_area_um2,52409.6
dde,excepted_endpoints,14
dde,exceptions,9
dde,hold_slack_ns,0.0095
dde,max_delays_ns,0.842
dde,period_ns,0.842
dde,power_mw,107.933
dde,setup_slack_ns,0.022338
dde,synth_cells,42928
dde,timed_endpoints,71628
dde,wire_length_um,748567
