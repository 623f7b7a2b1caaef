kind = "block"
kit = "asap7"
cells = 98000                      # ceiling: twice the planned 49,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"            # M8 and M9 carry the top's grid

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 1.0 }

[timing]
max_delay_ns = 0.842

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.684
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "s_axi_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["warp_grid_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_pixel_rate_mps"
min = 133.0

# OUTLINE
# The shorter derivative: 60 % starting utilization of release 1.5's cell
# and macro area (7,894.7 and 17,204.9 um2), at the same die height of
# 103.680 um, gives at most 425.34 x 103.680 um
[[goal]]
figure = "die_area_um2"
max = 44100.0
