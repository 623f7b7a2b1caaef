# CLOCKS
# One layout serves both speed grades. The period below is the 1.188 GHz
# grade's, and CLK_PERIOD (ps) gives another grade's: 758 for 1.32 GHz, at
# which the layout is closed.
set clk_period 842
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set clk_period $::env(CLK_PERIOD)
}
set axi_period [expr {2 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The AXI clock is divided from clk outside the block, so the two are timed
# together. Their pins may differ by up to 20 ps, which is added to the
# uncertainty of every path between them.
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
  set_clock_uncertainty -setup 45 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views have a single corner, so they take the 10 % derate of a
# view that is only typical.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Scan shift and the clock-gate test enables are off in functional use. The
# scan ports carry shift data only: the SoC holds scan_in low outside shift,
# and scan_en holds scan_out low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival, which the
# sign-off installation's helper gives. SIGNOFF_HOME names that installation.
source $::env(SIGNOFF_HOME)/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

# DMA INPUT
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports pix_ready]

# DESCRIPTOR OUTPUT
set desc_outputs [get_ports {desc_valid desc_data[*] desc_last desc_x[*] desc_y[*]}]
set_input_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] [get_ports desc_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports desc_ready]
set_output_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] $desc_outputs
set_output_delay {*}$clk_outside -min 0 $desc_outputs

# WARP GRID
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {warp_grid_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {warp_grid_in[*]}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {warp_grid_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {warp_grid_out[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# CORE RESET
# rst_n is asynchronous at the pin and only reaches the synchronizer's clear
# and set pins. Its path is bounded to one core period, and it has no hold
# check because no clock launches it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
