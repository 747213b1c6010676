export DESIGN_NAME = tsu
export LANES ?= 2
export NUM_CORES ?= 4

# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t

# slow corner in LVT and RVT; SLVT stays out until timing asks for it
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
VT_LIST = RVT LVT
export LIB_FILES = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
SYNTH_VT_LIST = $(VT_LIST)
SYNTH_LIB_FILES = $(foreach vt,$(SYNTH_VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so registers map to DFFHQN cells that the scan swap can replace
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN*

# clock gates of x3 and below in the layout
export CLOCK_GATE_DONT_USE = ICGx4_* ICGx5_* ICGx2p67DC_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*

# timing corners: slow for setup and hold, fast for hold; the SRAM views are typical and serve both
export SLOW_LIB_FILES = $(LIB_FILES)
FAST_LIB_GROUPS = $(subst _SS_,_FF_,$(LIB_GROUPS))
export FAST_LIB_FILES = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(FAST_LIB_GROUPS))))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# constraints
export SDC_FILE = constraints/tsu/func.sdc
export SHIFT_SDC_FILE = constraints/tsu/shift.sdc

# synthesis
export SYNTH_BLACKBOXES ?=
SYNTH_SDC_FILE = $(SDC_FILE)

# floorplan
export DIE_AREA = 0 0 279.234 181.44
export CORE_AREA = 2.16 2.16 277.074 179.28
export CORE_UTILIZATION_MIN = 61
export CORE_UTILIZATION_MAX = 63
export PIN_TABLE = flow/pins.csv
export POSITION_MACROS = u_pos_buffer.*
export CACHE_MACROS = u_plane_cache.*
export TVC_MACROS = g_lane*
export PLANE_CACHE_CHANNEL = 12
export PLANE_CACHE_GAP = 2
export PLANE_CACHE_STACK_GAP = 2.16
export TVC_ACROSS = 0.55
export KEEPOUT_SIZE = 20
export KEEPOUT_CENTER = 0.40 0.55
export KEEPOUT_LAYERS = M1 M2 M3 M4
export KEEPOUT_CLEARANCE = 0.1

# taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# scan
export SCAN_CHAINS = 16
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST = *u_rst_sync.meta*

# spare cells, a cluster at every grid point of at most the pitch, fixed before placement
export SPARE_CELLS = flop0:SDFHx1_ASAP7_75t_R nand:NAND2x1_ASAP7_75t_R nor:NOR2x1_ASAP7_75t_R ao:AO22x1_ASAP7_75t_R \
  inv0:INVx1_ASAP7_75t_R tie:TIELOx1_ASAP7_75t_R inv1:INVx1_ASAP7_75t_R buf:BUFx2_ASAP7_75t_R oa:OA22x2_ASAP7_75t_R \
  xor:XOR2x1_ASAP7_75t_R gate:ICGx1_ASAP7_75t_R flop1:SDFHx1_ASAP7_75t_R
export SPARE_PITCH = 30
export SPARE_REACH = 30
export SPARE_CLOCK_PORT = clk

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.70
export GPL_SEED = 1
export WEST_UNITS = u_ingress u_pos_buffer u_dispatch u_config
export KEEP_PORT_BUFFERS = rst_n
export EAST_UNITS = u_plane_cache u_tri_out

# clock tree
export CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_MAX_SKEW = 30
# reach (um) within which a spare cluster's flip-flops join a free clock net without a buffer of their own
export SPARE_CLOCK_DIRECT = 15
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M5
export SETUP_MARGIN = 0
export HOLD_MARGIN = 5

# ECO on extracted wires. Hold inside a block reads 4 to 6 ps worse in flat timing at the top, so the
# ECO pads hold further than the earlier stages.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8

# SLVT cells with this much setup slack after the ECO go back to LVT
export VT_RECOVER_SLACK = 60

# final layout, its GDS and picture
FILL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_R $(kind)_ASAP7_75t_L)
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export IMAGE_WIDTH = 600

# static IR: feed points on the M9 straps under the bump array, along each pad
export BUMP_PITCH = 40
export BUMP_PAD = 16
export BUMP_POINT_STEP = 4
