include = ["signoff/dde.limits.toml", "signoff/dde_feed_points.toml"]
design = "design.json"

related_clocks = [["clk", "s_axi_aclk"]]

# The specification's grade, 1.188 GHz, on the layout closed at 1.32 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "" }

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
files = ["tb/dde_tb.sv", "tests/scan_en/dde_chip_enable_check.sv"]
plusargs = ["+test=scan_en"]

# A bench of STATUS against output stalls, marker errors and core resets,
# in the cases that the locked testbench leaves out: a stall in the drain
# after a marker error, two bits set at one edge, a write of 1 to all three
# bits at a setting edge, and a core reset swept across a withheld slot's
# edges.
[[extra_bench]]
top = "dde_status_tb"
files = ["tests/output_stall/dde_status_tb.sv"]
plusargs = ["+test=drain_stall +seed=1", "+test=same_edge +seed=2", "+test=clear_all +seed=3", "+test=reset_sweep +seed=4"]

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

# FAULTS
# One more stage makes the return path 6 cycles, still inside its bound, and
# the assertion on its planned 5 cycles fails.
[[fault]]
patch = "tests/faults/cell_return_extra_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/warp_grid_extra_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_to_bank_delay.patch"
fails = "bench"

[[fault]]
name = "moved_bus_station"
build = "sed -i -f tests/cases/bus_station_moved.def.sed build/flow/results/6_final.def"
command = "make bus-report DEF=build/flow/results/6_final.def"
says = "um from its place"
needs = ["build/flow/results/6_final.def"]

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
committed = "views/dde_func.sdc"
built = "build/flow/views/dde_func.sdc"

[[rebuilt]]
committed = "views/dde_shift.sdc"
built = "build/flow/views/dde_shift.sdc"
