// No SRAM macro may be enabled while the block's scan_en input is high.
module dde_chip_enable_check (
  input logic clk,
  input logic chip_enable,
  input logic scan_en
);

  chip_enable_off_in_scan: assert property (@(posedge clk) !(scan_en && chip_enable))
    else $error("%m: SRAM chip enable high while scan_en is high");

endmodule

// BINDS
// The checks go into the macros, not the wrappers, because the mutant runs
// flatten the RTL and keep only the macro instances. scan_en comes from the
// top port, so a lost scan_en on the way to a wrapper is seen as well.
bind fakeram_256x128 dde_chip_enable_check chip_enable_check (
  .clk         (clk),
  .chip_enable (ce_in),
  .scan_en     (dde_tb.dut.scan_en)
);

bind fakeram_256x64 dde_chip_enable_check chip_enable_check (
  .clk         (clk),
  .chip_enable (ce_in),
  .scan_en     (dde_tb.dut.scan_en)
);

bind fakeram7_256x32 dde_chip_enable_check chip_enable_check (
  .clk         (clk),
  .chip_enable (ce_in),
  .scan_en     (dde_tb.dut.scan_en)
);
