# The spare flop taken for STATUS.OUTPUT_STALL hangs on a clk leaf instead of s_axi_aclk.
s/^\( *SDFHx1_ASAP7_75t_L spare_05_sdfhx1_1 (.CLK(\)clknet_leaf_5_s_axi_aclk)/\1clknet_leaf_69_clk)/
