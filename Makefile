FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/tsu
export BUILD

include flow/settings.mk

RTL = $(sort $(wildcard rtl/*.sv))
NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
LAYOUT_COMMON = flow/open.tcl $(SDC_FILE)

include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: all synth floorplan place cts route signoff check ci clean FORCE

all: place

# content stamps: a stage is redone when the content of its inputs or the values of its
# settings change, never for a newer date alone
# $(1) stage, $(2) input files, $(3) settings
define stamp
$(BUILD)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_SETTINGS = DESIGN_NAME LANES SYNTH_BLACKBOXES LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_EFFORT
LAYOUT_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS SET_RC_TCL SCAN_ENABLE
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) CORE_UTILIZATION CORE_MIN_HEIGHT CORE_MARGIN PLANE_CACHE_CHANNEL PLANE_CACHE_GAP \
  TVC_ACROSS POSITION_MACROS CACHE_MACROS TVC_MACROS KEEPOUT_SIZE KEEPOUT_CENTER KEEPOUT_LAYERS IO_PLACER_H IO_PLACER_V SCAN_CHAINS SCAN_ENABLE MAKE_TRACKS PLACE_SITE
TAP_SETTINGS = $(LAYOUT_SETTINGS) TAP_CELL_NAME TAPCELL_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
PDN_SETTINGS = $(LAYOUT_SETTINGS)
SCAN_SETTINGS = $(LAYOUT_SETTINGS) SCAN_FLOP_MAP SCAN_ENABLE SCAN_CHAINS SCAN_SYNC_FIRST
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY GPL_SEED WEST_UNITS EAST_UNITS POSITION_MACROS CACHE_MACROS PLANE_CACHE_CHANNEL MACRO_ROWS_HALO_X MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_CORES

$(eval $(call stamp,synth,$(RTL) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,taps,$(BUILD)/floorplan.odb flow/taps.tcl $(LAYOUT_COMMON),$(TAP_SETTINGS)))
$(eval $(call stamp,pdn,$(BUILD)/taps.odb flow/pdn.tcl $(LAYOUT_COMMON),$(PDN_SETTINGS)))
$(eval $(call stamp,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(SCAN_SETTINGS)))
$(eval $(call stamp,global_place,$(BUILD)/scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS)))
$(eval $(call stamp,scan_stitch,$(BUILD)/global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON),$(SCAN_SETTINGS)))
$(eval $(call stamp,detail_place,$(BUILD)/scan_stitch.odb flow/detail_place.tcl flow/report_timing.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS)))

synth: $(NETLIST) $(BUILD)/synth/units.txt
floorplan: $(BUILD)/scan_swap.def
place: $(BUILD)/detail_place.def
	@head -3 $(BUILD)/reports/detail_place_timing.txt

$(BUILD)/synth/units.txt: $(NETLIST) flow/unit_cells.py
	python3 flow/unit_cells.py $(NETLIST) > $@

cts route signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

CHECK_INPUTS = --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/detail_place.def --chains $(BUILD)/scan_chains.txt \
  --settings flow/settings.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

check: $(BUILD)/detail_place.def $(BUILD)/scan_chains.txt
	python3 flow/check_floorplan.py $(CHECK_INPUTS)
	python3 flow/test_check_floorplan.py $(CHECK_INPUTS)

# continuous integration: sources, bench and mutants, the flow as far as it goes, the floorplan and scan
# check, and the early sign-off of the placed design
ci:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants
	$(MAKE) place check
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/detail_place.def

clean:
	rm -rf $(BUILD)
