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
# Release 1.2 is an ECO on the routed database of release 1.1, which the
# main flow rebuilds. New cells take free sites and no start cell moves.
[frozen]
start = "build/eco/flow/results/e0_start.def"        # the routed database of release 1.1
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers of release 1.2, each a new sink of the clock tree
  "u_axi_regs.frame_delayed$_SDFF_PP0_",
  "u_axi_regs.frame_status$_SDFF_PP0_",
  "u_axi_regs.frame_stretched$_DFF_P_",
  "u_count_st2.out_data[1]$_DFF_P_",
  "u_count_st3.out_data[1]$_DFF_P_",
  "u_count_st4.out_data[1]$_DFF_P_",
  "u_desc_st1.out_data[150]$_DFF_P_",
  "u_lanes.beat_tag[21]$_DFFE_PP_",
  "u_lanes.final_tag[21]$_DFF_P_",
  "u_lanes.tags[0].tag[21]$_DFF_P_",
  "u_lanes.tags[1].tag[21]$_DFF_P_",
  "u_lanes.tags[2].tag[21]$_DFF_P_",
  "u_lanes.tags[3].tag[21]$_DFF_P_",
  "u_lanes.tags[4].tag[21]$_DFF_P_",
  "u_lanes.tags[5].tag[21]$_DFF_P_",
  "u_lanes.tags[6].tag[21]$_DFF_P_",
  "u_output.desc_frame_end$_DFF_P_",
  "u_output.frame_sent$_SDFF_PP0_",
  "u_output.g_group[0].stored[21]$_DFF_P_",
  "u_output.g_group[1].stored[21]$_DFF_P_",
  "u_sent_st1.out_data[1]$_DFF_P_",
  "u_slot_control.frame_end$_DFF_P_",
  "u_slot_control.issue_tag[21]$_DFF_P_",
  "u_slot_control.last_strip$_DFF_P_",
  # the gates of the old cone of s_axi_rdata[1], removed with it
  "hold17718",
  "hold17627",
  "hold16970",
  "_066660_",
  "_066659_",
  "_066658_",
]
reason = "release 1.2 adds STATUS.FRAME_SENT: 24 registers join the clock leaves of their neighbours, and the six cells that fed only s_axi_rdata[1] are replaced by its new cone"

# TARGETS OF THE ECO
# From the plan: 24 new registers and their cones, about 100 gates; the old
# cone of s_axi_rdata[1]; the nets of the new cells, the clock leaves and
# scan hops they join.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# HAND-OFF VIEWS
# The ECO keeps the abstract of release 1.1, pins and obstructions alike.
[[rebuilt]]
committed = "views/dde.lef"
built = "build/eco/flow/views/dde.lef"

[[rebuilt]]
committed = "eco/views/dde_ss.lib"
built = "build/eco/flow/views/dde_ss.lib"

[[rebuilt]]
committed = "eco/views/dde_ff.lib"
built = "build/eco/flow/views/dde_ff.lib"
