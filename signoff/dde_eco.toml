include = ["signoff/dde.limits.toml", "signoff/dde_feed_points.toml"]
design = "eco/design.json"

related_clocks = [["clk", "s_axi_aclk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizer and the tester drives it on the shift clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and reaches only the two-flop synchronizer"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# A bench of the RTL alone with scan_en raised over a few pixels: the SRAM
# chip enables are held off, so the bank accesses of those cycles are lost and
# the descriptors near them differ from the model, while all others match. It
# reaches the chip enables' scan_en term, which the twelve runs hold low. The
# bound assertion fails if any macro's chip enable is high while the top's
# scan_en is high.
[[extra_bench]]
top = "dde_tb"
files = ["build/eco/src/tb/dde_tb.sv", "tests/scan_en/dde_chip_enable_check.sv"]
plusargs = ["+test=scan_en"]

[vars]
results = "build/eco/flow/results"     # -D results=FOLDER for a kept copy of a layout

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole 32-bit words, so the two lowest address bits are ignored, and no register has bits above 25"

# FROZEN LAYOUT
# Release 1.4 is a metal-only change of the routed database of release 1.3,
# which the main flow rebuilds. Spare cells are rewired, and no cell is
# added, removed, moved or resized. The four flops that the change takes are
# renamed to their registers' names.
[frozen]
start = "build/flow/results/6_final.def"             # the routed database of release 1.3
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]   # M1 is held by the mask comparison, see doc/eco.rst
reason = "release 1.4 adds STATUS.OUTPUT_STALL from the spare cells of release 1.3, in M2 to M7 and V1 to V6 alone"

# TARGETS OF THE ECO
# From the plan: no cell added, removed, moved or resized; about 90 nets
# whose pins change (the new cells' nets, the tie nets that they leave and
# the old cone of s_axi_rdata[2]), and at most twice that rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180

# HAND-OFF VIEWS
# The ECO keeps the abstract of release 1.3, pins and obstructions alike.
[[rebuilt]]
committed = "views/dde.lef"
built = "build/eco/flow/views/dde.lef"

[[rebuilt]]
committed = "eco/views/dde_ss.lib"
built = "build/eco/flow/views/dde_ss.lib"

[[rebuilt]]
committed = "eco/views/dde_ff.lib"
built = "build/eco/flow/views/dde_ff.lib"
