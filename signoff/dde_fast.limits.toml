kind = "block"
kit = "asap7"
cells = 98000                      # ceiling: twice the planned 49,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"            # M8 and M9 carry the top's grid

[power]
# The stated SRAM power scaled by the clock ratio 0.842 / 0.758
macro_mw = { fakeram_256x128 = 3.333, fakeram_256x64 = 2.222, fakeram7_256x32 = 1.111 }

[timing]
max_delay_ns = 0.758

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.758
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.516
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
# 133 Mpixel/s at 1.188 GHz, scaled to 1.32 GHz
[[goal]]
figure = "bench_pixel_rate_mps"
min = 147.8

# OUTLINE
# Fixed at RTL freeze from 50 % starting utilization: die 505.494 x 103.680 um
[[goal]]
figure = "die_area_um2"
max = 52410.0
