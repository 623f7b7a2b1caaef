# DESIGN
export DESIGN_NAME = dde
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/func.sdc
# The layout is closed at the fast grade's period (ps), and signed off at
# both grades' periods.
export CLK_PERIOD = 758

# LIBRARIES
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The platform's small sizes stay out to ease routing. Scan flops and clock
# gates are only placed by hand, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.2
export CORE_MIN_HEIGHT = 96
# Core width and height frozen with the RTL (die 505.494 x 103.680 um).
export CORE_FROZEN = 501.174 99.360
export CORE_MARGIN = 2.16
export REGION_SHARES = 44 64 24
export SLICE_PITCH = 45.5
export SLICE_GAP = 2
export MACRO_HALO = 2
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export WARP_GRID_PIN_PITCH = 0.432
export CLOCK_PIN_OFFSET = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export TAPCELL_ROW_MIN_WIDTH = 4
export TAPCELL_HALO_X = 0.054

# SCAN
export SCAN_CHAINS = 16
export SCAN_SWAP_CELLS = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                         DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                         DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
export SCAN_UNSWAPPED_CELLS = DFFASRHQNx1_ASAP7_75t_L
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L
# Where a chain passes from one clock leaf to a later one, a latch that is
# open while the launching leaf is low holds the data for half a cycle.
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_CELLS = DLL*_ASAP7_75t_*
# A join gets a latch only if its shift hold misses by more than this.
export SCAN_LOCKUP_SLACK = -15

# PLACEMENT
# The bus stations are fixed at their planned places for the final global
# placement. The bus report allows them the tolerance below.
export PLACE_DENSITY = 0.60
export BUS_PLAN = scripts/bus_plan.tcl
export STATION_HALF_BAND = 4
export STATION_TOLERANCE = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARE CELLS
# Clusters on a grid of SPARE_ROWS rows and, per region from west to east,
# SPARE_COLUMNS columns. In the first region the second flop of each
# cluster is clocked by s_axi_aclk.
export SPARE_COLUMNS = 2 6 3 6 1
export SPARE_ROWS = 3
export SPARE_CELLS = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                     INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L \
                     NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                     AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
                     XOR2x2_ASAP7_75t_L HB1xp67_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 17
export SPARE_AXI_REGION = 0
export SPARE_STATION_CLEARANCE = 1
export SPARE_DISTANCE = 40

# CORNERS
# Repairs from the clock tree on see both corners, setup binding at the slow
# one and hold at the fast one. SLVT cells come in there too, for repair
# and the clock tree's buffers only, and are counted against their share.
export SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SLOW_LIB_FILES = $(LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
export SLVT_CELLS = *_ASAP7_75t_SL
export SLVT_MAX_SHARE = 32

# CLOCK TREE
export CTS_WIRE_LAYER = M5
export CTS_CLOCK_LAYERS = M5-M6
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export CTS_BALANCE_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BALANCE_STEP = 10
# The SRAMs lead the registers by 60 to 80 ps at the fast corner, for their
# 50 ps hold, and by at most 110 ps at the slow one, where their typical
# clock-to-output must still cover hold at the registers they feed.
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_OFFSET = 60
export SRAM_CLOCK_OFFSET_RANGE = 20
export SRAM_CLOCK_OFFSET_SLOW_MAX = 110
export SRAM_CLOCK_STAGE_LENGTH = 60
export SRAM_CLOCK_STAGE_DELAY = 15
export HOLD_SLACK_MARGIN = 10
# The delay cells stay out of synthesis and setup repair with the other
# small cells, and serve hold repair alone.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.25
# The plan's hold margins: 10 ps at the clock tree and 5 ps on extracted
# wires. A metal-only change can add no hold buffer where it has no spare,
# so the margin is kept for the paths next to a change.
export ROUTED_HOLD_MARGIN = 5

# FINISH
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
