include = ["signoff/dde_fast.limits.toml", "signoff/dde_feed_points.toml"]
design = "design_fast.json"

related_clocks = [["clk", "s_axi_aclk"]]

# The 1.32 GHz grade, on the one layout of both grades
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "758" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "758" }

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

[vars]
results = "build/flow/results"         # -D results=FOLDER for a kept copy of a layout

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

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/dde.lef"
built = "build/flow/views/dde.lef"

[[rebuilt]]
committed = "views/dde_ss.lib"
built = "build/flow/views/dde_ss.lib"

[[rebuilt]]
committed = "views/dde_ff.lib"
built = "build/flow/views/dde_ff.lib"

[[rebuilt]]
committed = "views/dde_fast_func.sdc"
built = "build/flow/views/dde_fast_func.sdc"

[[rebuilt]]
committed = "views/dde_fast_shift.sdc"
built = "build/flow/views/dde_fast_shift.sdc"
