# CLOCKS
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name s_axi_aclk -period $shift_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both clocks shift at 100 MHz with aligned edges. Their pins may differ by
# up to 20 ps, which is added to the uncertainty of every path between them.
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
# Scan shift with every clock gate held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival, which the
# sign-off installation's helper gives. SIGNOFF_HOME names that installation.
source $::env(SIGNOFF_HOME)/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]
set budget [expr {0.40 * $shift_period}]

# CORE PORTS
set clk_inputs [get_ports {pix_valid pix_data[*] desc_ready warp_grid_in[*]}]
set clk_outputs [get_ports {pix_ready desc_valid desc_data[*] desc_last desc_x[*] desc_y[*] warp_grid_out[*]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN
# Chain 15 holds the AXI registers and shifts on their clock.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set outside $axi_outside
  } else {
    set outside $clk_outside
  }
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CORE RESET
# rst_n is asynchronous at the pin. In test mode it bypasses the synchronizer
# and reaches the reset distribution registers directly, so its path is
# bounded to one functional core period of the grade. No clock launches it,
# so it has no hold check.
set reset_bound 842
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set reset_bound $::env(CLK_PERIOD)
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
