# constraints
export SDC_FILE = constraints/tsu_1250/func.sdc
export SHIFT_SDC_FILE = constraints/tsu_1250/shift.sdc

# Synthesis keeps the constraints and thresholds of the 1.11 GHz grade. Mapped at 800 ps, the netlist
# starts at 63.33% of the fixed core, above the floorplan's bound of 63%.
SYNTH_SDC_FILE = constraints/tsu/func.sdc
SYNTH_VT_LIST = RVT LVT

# layout and both timing corners with SLVT
VT_LIST = RVT LVT SLVT
export SC_LEF += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export GDS_FILES += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Filler placement needs fill cells of every threshold in the rows, so SLVT gets its own.
export FILL_CELLS = $(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_R $(kind)_ASAP7_75t_L $(kind)_ASAP7_75t_SL)
