export FLOW_HOME ?= /opt/orfs/flow

# Speed grades: tsu at 901 ps and tsu_1250 at 800 ps. Both build the top module tsu, each into its
# own folder, and flow/tsu_1250.mk holds what the faster grade sets otherwise.
GRADES = tsu tsu_1250
GRADE ?= tsu
ifneq ($(words $(GRADE)),1)
$(error GRADE must name one of $(GRADES))
endif
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif

# A metal-only change of a released grade is built in build/eco/GRADE from a copy of the grade's
# routed layout and signed off under eco/CHANGE_GRADE.toml. The rehearsal takes one spare buffer.
CHANGES = rehearsal
ifneq ($(CHANGE),)
ifeq ($(filter $(CHANGE),$(CHANGES)),)
$(error CHANGE=$(CHANGE) is none of $(CHANGES))
endif
BUILD ?= build/eco/$(GRADE)
BASE_BUILD = build/$(GRADE)
SIGNOFF_CONFIG = eco/$(CHANGE)_$(GRADE).toml
SIGNOFF_OUT = build/signoff/$(CHANGE)_$(GRADE)
else
BUILD ?= build/$(GRADE)
BASE_BUILD = $(BUILD)
SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_OUT = build/signoff/$(GRADE)
endif

include flow/settings.mk
ifeq ($(GRADE),tsu_1250)
include flow/tsu_1250.mk
endif

# the grade's clock period in ns, from its functional constraints
CLOCK_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "period" {print $$3 / 1000; exit}' $(SDC_FILE) 2> /dev/null)

RTL = $(sort $(wildcard rtl/*.sv))
NETLIST = $(BASE_BUILD)/synth/$(DESIGN_NAME).v
FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
MODEL_SDC = $(BUILD)/model_func.sdc

# the abstract may be flipped about the x axis (MX) but never about the y axis, which would turn the
# west ports east
ABSTRACT_SYMMETRY = X

CHECKS = $(BUILD)/checks
CHECK_SDC = $(SDC_FILE)
CHECK_PERIOD_NS = $(or $(CLOCK_PERIOD_NS),$(error no clock period in $(SDC_FILE)))
CHECK_LAYOUT = $(FINAL)/$(DESIGN_NAME).def
CHECK_SPEF = $(FINAL)/$(DESIGN_NAME).spef
CHECK_SCAN_LAYOUT = $(FINAL)/$(DESIGN_NAME).def
CHECK_CHAINS = $(VIEWS)/$(DESIGN_NAME)_chains.txt

include tools/flow.mk
include tools/equiv.mk
include checks/checks.mk

.DEFAULT_GOAL := all

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: kinds congestion all synth floorplan place cts global_route route eco final gds views route-check signoff release check ci clean FORCE \
  constraints constraints-check layout-sums stamp-check

all: place

# content stamps: a stage is redone when the content of its inputs or the values of its
# settings change, never for a newer date alone
# $(1) stage, $(2) input files, $(3) settings
define stamp
STAMPS += $(1)
STAMP_INPUTS_$(1) = $(2)
STAMP_SETTINGS_$(1) = $(3)
$(BUILD)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# files that a constraint file sources
sdc_sourced = $(shell awk '$$1 == "source" {print $$2}' $(1) 2> /dev/null)
SDC_SOURCED := $(call sdc_sourced,$(SDC_FILE))
SHIFT_SDC_SOURCED := $(call sdc_sourced,$(SHIFT_SDC_FILE))
SYNTH_SDC_SOURCED := $(call sdc_sourced,$(SYNTH_SDC_FILE))

# what flow/open.tcl reads besides the database, for the slow corner alone and for both
KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES) $(ADDITIONAL_LIBS) $(SET_RC_TCL)
LAYOUT_COMMON = flow/open.tcl $(KIT_VIEWS) $(SDC_FILE) $(SDC_SOURCED)
CORNER_COMMON = $(LAYOUT_COMMON) $(FAST_LIB_FILES) $(RCX_RULES)
SHIFT_COMMON = flow/open.tcl $(KIT_VIEWS) $(FAST_LIB_FILES) $(RCX_RULES) $(SHIFT_SDC_FILE) $(SHIFT_SDC_SOURCED)
REPORTS_COMMON = flow/report_timing.tcl flow/report_clock.tcl

SYNTH_SETTINGS = DESIGN_NAME LANES SYNTH_BLACKBOXES SYNTH_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_EFFORT \
  SYNTH_SDC_FILE NUM_CORES
EQUIV_SETTINGS = $(filter-out NUM_CORES,$(SYNTH_SETTINGS)) LIB_FILES SCAN_OUTPUT EQUIV_THREADS
LAYOUT_SETTINGS = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS CLOCK_GATE_DONT_USE SET_RC_TCL SCAN_ENABLE
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) DIE_AREA CORE_AREA CORE_UTILIZATION_MIN CORE_UTILIZATION_MAX PLANE_CACHE_CHANNEL PLANE_CACHE_GAP PLANE_CACHE_STACK_GAP \
  TVC_ACROSS POSITION_MACROS CACHE_MACROS TVC_MACROS KEEPOUT_SIZE KEEPOUT_CENTER KEEPOUT_LAYERS KEEPOUT_CLEARANCE PIN_TABLE SCAN_CHAINS SCAN_ENABLE MAKE_TRACKS PLACE_SITE
TAP_SETTINGS = $(LAYOUT_SETTINGS) TAP_CELL_NAME TAPCELL_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
PDN_SETTINGS = $(LAYOUT_SETTINGS)
SCAN_SETTINGS = $(LAYOUT_SETTINGS) SCAN_FLOP_MAP SCAN_ENABLE SCAN_CHAINS SCAN_SYNC_FIRST
SPARE_SETTINGS = $(LAYOUT_SETTINGS) SPARE_CELLS SPARE_PITCH SPARE_REACH SPARE_CLOCK_PORT SCAN_ENABLE SCAN_FLOP_MAP CACHE_MACROS MACRO_ROWS_HALO_X TAP_CELL_NAME \
  CORE_UTILIZATION_MIN CORE_UTILIZATION_MAX
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY GPL_SEED WEST_UNITS EAST_UNITS KEEP_PORT_BUFFERS POSITION_MACROS CACHE_MACROS PLANE_CACHE_CHANNEL MACRO_ROWS_HALO_X MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_CORES
TIMING_SETTINGS = $(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN NUM_CORES
CTS_SETTINGS = $(TIMING_SETTINGS) CLOCK_BUFFERS CLOCK_MAX_SKEW SPARE_CLOCK_DIRECT SCAN_ENABLE SCAN_CHAINS SCAN_SYNC_FIRST HOLD_REPAIR_FLAGS
ROUTE_SETTINGS = $(TIMING_SETTINGS) SCAN_ENABLE HOLD_REPAIR_FLAGS
ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN VT_RECOVER_SLACK
FINAL_SETTINGS = $(ROUTE_SETTINGS) FILL_CELLS TAP_CELL_NAME
GDS_SETTINGS = KLAYOUT_TECH TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY DESIGN_NAME

SYNTH_INPUTS = $(RTL) $(SYNTH_SDC_FILE) $(SYNTH_SDC_SOURCED) $(SYNTH_SCRIPT) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SYNTH_LIB_FILES) $(ADDITIONAL_LIBS)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stamp,equiv,$(SYNTH_INPUTS) $(EQUIV_LIBS),$(EQUIV_SETTINGS)))
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(PIN_TABLE) $(MAKE_TRACKS) $(LAYOUT_COMMON),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,taps,$(BUILD)/floorplan.odb flow/taps.tcl $(LAYOUT_COMMON),$(TAP_SETTINGS)))
$(eval $(call stamp,pdn,$(BUILD)/taps.odb flow/pdn.tcl $(LAYOUT_COMMON),$(PDN_SETTINGS)))
$(eval $(call stamp,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(SCAN_SETTINGS)))
$(eval $(call stamp,spares,$(BUILD)/scan_swap.odb flow/spares.tcl $(LAYOUT_COMMON),$(SPARE_SETTINGS)))
$(eval $(call stamp,global_place,$(BUILD)/spares.odb flow/global_place.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS)))
$(eval $(call stamp,scan_stitch,$(BUILD)/global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON),$(SCAN_SETTINGS)))
$(eval $(call stamp,detail_place,$(BUILD)/scan_stitch.odb flow/detail_place.tcl flow/report_timing.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS)))
$(eval $(call stamp,cts,$(BUILD)/detail_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_chains.tcl $(REPORTS_COMMON) $(CORNER_COMMON),$(CTS_SETTINGS)))
$(eval $(call stamp,global_route,$(BUILD)/cts.odb flow/global_route.tcl $(REPORTS_COMMON) $(CORNER_COMMON),$(ROUTE_SETTINGS)))
$(eval $(call stamp,detail_route,$(BUILD)/global_route.odb flow/detail_route.tcl $(REPORTS_COMMON) $(CORNER_COMMON),$(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(BUILD)/detail_route.odb flow/eco.tcl $(REPORTS_COMMON) $(CORNER_COMMON),$(ECO_SETTINGS)))
$(eval $(call stamp,final,$(BUILD)/eco.odb flow/final.tcl $(CORNER_COMMON),$(FINAL_SETTINGS)))
$(eval $(call stamp,final_func,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef flow/final_timing.tcl $(REPORTS_COMMON) $(CORNER_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,final_shift,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef flow/final_timing.tcl $(REPORTS_COMMON) $(SHIFT_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,gds,$(FINAL)/$(DESIGN_NAME).def flow/def_to_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES),$(GDS_SETTINGS)))
$(eval $(call stamp,feed_points,$(FINAL)/$(DESIGN_NAME).def flow/feed_points.py,BUMP_PITCH BUMP_PAD BUMP_POINT_STEP))
$(eval $(call stamp,views_slow,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef $(MODEL_SDC) flow/views.tcl $(CORNER_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,views_fast,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef $(MODEL_SDC) flow/views.tcl $(CORNER_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,views_abstract,$(BUILD)/final.odb flow/view_abstract.tcl $(LAYOUT_COMMON),$(LAYOUT_SETTINGS) MAX_ROUTING_LAYER DESIGN_NAME ABSTRACT_SYMMETRY))
$(eval $(call stamp,views_func_sdc,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef flow/view_sdc.tcl $(CORNER_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,views_shift_sdc,$(BUILD)/final.odb $(FINAL)/$(DESIGN_NAME).spef flow/view_sdc.tcl $(SHIFT_COMMON),$(TIMING_SETTINGS)))
$(eval $(call stamp,chains,$(BUILD)/final.odb flow/write_chains.tcl flow/scan_chains.tcl,SCAN_CHAINS))

synth: $(NETLIST) $(BUILD)/synth/units.txt
floorplan: $(BUILD)/spares.def
place: $(BUILD)/detail_place.def
	@head -3 $(BUILD)/reports/detail_place_timing.txt

$(BUILD)/synth/units.txt: $(NETLIST) flow/unit_cells.py
	python3 flow/unit_cells.py $(NETLIST) > $@

cts: $(BUILD)/cts.def
	@head -3 $(BUILD)/reports/cts_timing.txt

global_route: $(BUILD)/global_route.def
	@head -3 $(BUILD)/reports/global_route_timing.txt

route: $(BUILD)/detail_route.def
	@head -3 $(BUILD)/reports/detail_route_timing.txt

eco: $(BUILD)/eco.def
	@head -3 $(BUILD)/reports/eco_timing.txt

final: $(BUILD)/reports/final_func_checks.txt $(BUILD)/reports/final_shift_checks.txt $(FINAL)/$(DESIGN_NAME).gds \
  $(FINAL)/layout.png $(FINAL)/feed_points.toml
	@head -3 $(BUILD)/reports/final_func_timing.txt

gds: $(FINAL)/$(DESIGN_NAME).gds

# worst setup and hold by kind of path, with the SLVT share and the hold buffers: placement and tree on
# the placement estimate, the final layout on its extracted wires
KIND_STAGES = detail_place cts final
KIND_ENV_detail_place = CORNERS="slow fast"
KIND_ENV_cts = CORNERS="slow fast" CLOCK_TREE_BUILT=1
KIND_ENV_final = CORNERS="slow fast" CLOCK_TREE_BUILT=1 SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef

kinds: $(foreach stage,$(KIND_STAGES),$(BUILD)/reports/$(stage)_kinds.txt)
	@head -1 $(lastword $^)

$(BUILD)/reports/%_kinds.txt: $(BUILD)/%.odb flow/report_kinds.tcl flow/open.tcl $(SDC_FILE)
	$(call session_step,$*_kinds,flow/report_kinds.tcl,INPUT_DB=$< $(KIND_ENV_$*) SDC_FILE=$(SDC_FILE) KINDS_REPORT=$@)

congestion: $(BUILD)/reports/congestion.rpt $(BUILD)/detail_place.def flow/congestion_map.py
	python3 flow/congestion_map.py $(BUILD)/detail_place.def $< $(BUILD)/reports/congestion.png --log $(BUILD)/logs/congestion.log

$(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).spef: $(BUILD)/final.odb ;

$(FINAL)/feed_points.toml: $(BUILD)/stamps/feed_points.sha
	python3 flow/feed_points.py $(FINAL)/$(DESIGN_NAME).def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --step $(BUMP_POINT_STEP) > $@

# Hand-off views of the final layout, each read back once by the tool that takes it. ASAP7's
# extraction rules hold one RC corner, so every sign-off corner gets the same parasitics.
VIEW_SPEF_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SPEFS = $(foreach corner,$(VIEW_SPEF_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef _slow.lib _fast.lib .v) $(VIEW_SPEFS) $(VIEW_SDCS)
VIEW_CHECKS = $(addprefix $(BUILD)/reports/views_,layout.txt lef.txt slow_liberty.txt fast_liberty.txt netlist.txt)
MODE_SDC_func = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)

# scan chain definitions traced in the final database
SCAN_VIEWS = $(VIEWS)/$(DESIGN_NAME)_chains.txt

# models against the block's own timing: the port groups shown, and the largest gap allowed in ps
VIEW_PORT_GROUPS = pos_ prim_ plane_ tri_
VIEW_ARC_TOLERANCE = 2

views: $(VIEW_FILES) $(SCAN_VIEWS) $(VIEW_CHECKS)
	@ls -l $(VIEW_FILES) $(SCAN_VIEWS)

$(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).v: $(VIEWS)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME)_%.spef: $(FINAL)/$(DESIGN_NAME).spef
	@mkdir -p $(@D)
	cp $< $@

# The models' constraints leave out the input drivers, which the models would otherwise count into
# every arc.
$(MODEL_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# the routed layout against its reports and the pending list, whose rows name the grade
route-check: $(BUILD)/reports/final_func_checks.txt $(BUILD)/reports/final_shift_checks.txt
	python3 flow/route_check.py --reports $(BUILD)/reports --pending signoff/pending --config $(GRADE)
	python3 flow/test_route_check.py

# The sign-off configuration of each grade reads the grade's default build folder, so a build
# elsewhere is refused rather than judged against another layout.
ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
ifneq ($(BUILD),$(if $(CHANGE),build/eco/$(GRADE),build/$(GRADE)))
$(error $(SIGNOFF_CONFIG) reads another build folder than $(BUILD))
endif
endif

# the whole sign-off of the final layout, then the project's own checks against signoff/pending
OWN_CHECKS = check-gated check-slvt check-fourstate check-power check-scan check-spares route-check

signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j 6 --out $(SIGNOFF_OUT)
	python3 checks/own_checks.py --config $(GRADE) --pending signoff/pending $(OWN_CHECKS)

# The release: every sign-off check under the release bars, then the own checks, with nothing
# open. The release faults plant bugs in the chain file and the power reports, so both are built
# before the sign-off starts.
release: final views $(CHECKS)/power/breakdown.csv $(CHECK_CHAINS)
	signoff run $(SIGNOFF_CONFIG) --release -j 6 --out $(SIGNOFF_OUT)
	python3 checks/own_checks.py --config $(GRADE) --release --pending signoff/pending $(OWN_CHECKS)

# the settings that the floorplan check reads, with the grade's values
CHECK_SETTINGS = DIE_AREA CORE_AREA CORE_UTILIZATION_MIN CORE_UTILIZATION_MAX KEEPOUT_SIZE KEEPOUT_CENTER KEEPOUT_LAYERS SCAN_CHAINS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_TABLE POSITION_MACROS CACHE_MACROS TVC_MACROS SCAN_SYNC_FIRST \
  SPARE_CELLS SPARE_PITCH SPARE_REACH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME FILL_CELLS

$(BUILD)/check_settings.mk: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(CHECK_SETTINGS),'$(name) = $($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

CHECK_INPUTS = --floorplan $(BUILD)/floorplan.def --spares $(BUILD)/spares.def --placed $(BUILD)/detail_place.def \
  --chains $(BUILD)/scan_chains.txt --scan-layout $(BUILD)/cts.def \
  --settings $(BUILD)/check_settings.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

check: $(BUILD)/spares.def $(BUILD)/detail_place.def $(BUILD)/cts.def $(BUILD)/scan_chains.txt $(BUILD)/check_settings.mk
	python3 flow/check_floorplan.py $(CHECK_INPUTS)
	python3 flow/test_check_floorplan.py $(CHECK_INPUTS)

# the spare cells of the final layout against the spares stage, which the final layout is never remade for
.PHONY: check-spares
$(eval $(call check_input,spares,$(BASE_BUILD)/floorplan.def $(BASE_BUILD)/spares.def $(FINAL)/$(DESIGN_NAME).def))

check-spares: $(CHECKS)/inputs/spares.sha $(BUILD)/check_settings.mk
	python3 flow/check_floorplan.py --spares-only --floorplan $(BASE_BUILD)/floorplan.def --spares $(BASE_BUILD)/spares.def \
	  --placed $(FINAL)/$(DESIGN_NAME).def --settings $(BUILD)/check_settings.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(if $(CHANGE),--taken $(BUILD)/reports/$(CHANGE)_map.txt)
ifneq ($(CHANGE),)
	@# bad input: the last spare taken listed as a free spare of the same kind in another cluster
	@mkdir -p $(CHECKS)/spares
	@python3 -c 'import re, sys; lines = open(sys.argv[1]).read().split("\n")[:-1]; used = {l.split()[1] for l in lines}; \
	  role, name, master = lines[-1].split(); number, kind = re.match(r"spare_(\d+)_(\w+)", name).groups(); \
	  other = next(f"spare_{n:02d}_{kind}" for n in range(100) if f"spare_{n:02d}_{kind}" not in used); \
	  print("\n".join(lines[:-1] + [f"{role} {other} {master}"]))' $(BUILD)/reports/$(CHANGE)_map.txt > $(CHECKS)/spares/taken_wrong.txt
	@if python3 flow/check_floorplan.py --spares-only --floorplan $(BASE_BUILD)/floorplan.def --spares $(BASE_BUILD)/spares.def \
	  --placed $(FINAL)/$(DESIGN_NAME).def --settings $(BUILD)/check_settings.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --taken $(CHECKS)/spares/taken_wrong.txt > $(CHECKS)/spares/taken_wrong.log 2>&1; then \
	  echo "check-spares: a list naming $$(tail -1 $(CHECKS)/spares/taken_wrong.txt | cut -d' ' -f2) in place of the spare taken passed"; exit 1; fi
	@grep -q "neither tied nor open" $(CHECKS)/spares/taken_wrong.log \
	  || { echo "check-spares: the wrong list failed for another reason"; tail -3 $(CHECKS)/spares/taken_wrong.log; exit 1; }
	@echo "check-spares: the list with a free spare in place of the last one taken fails: $$(grep -o 'first .*' $(CHECKS)/spares/taken_wrong.log | head -1)"
endif

# Every file that a stage's recipe names or its scripts and constraints source, every setting that
# they read and every file that a setting names must be in the stage's stamp. A make variable in the
# recipe may also be a path in the build folder, whose files are the flow's own products. The rest of
# the environment is the run's own, and so are the programs (PYTHON_EXE), like the router itself.
STAGE_RUN_VARIABLES = INPUT_DB OUTPUT_DB OUTPUT_DEF REPORTS_DIR CORNERS CLOCK_TREE_BUILT FINAL_DIR CHAINS_FILE NETLIST SDC_FILE \
  SPEF_FILE MODE REPORT_STEM VIEW_LIBERTY VIEW_LEF VIEW_SDC PORT_TIMING PYTHON_EXE
STAMP_CHECK_ARGUMENTS = --database $(BUILD)/make_database.txt --build $(BUILD) --run-variables $(STAGE_RUN_VARIABLES)

stamp-check:
	@mkdir -p $(BUILD)
	@printf '%s\n' $(foreach stage,$(STAMPS),'stage $(stage)' $(foreach file,$(STAMP_INPUTS_$(stage)),'input $(file)') \
	  $(foreach name,$(STAMP_SETTINGS_$(stage)),'setting $(name) $($(name))')) > $(BUILD)/stamps.txt
	@$(MAKE) --no-print-directory -pqr GRADE=$(GRADE) BUILD=$(BUILD) FORCE > $(BUILD)/make_database.txt
	python3 flow/stamp_check.py $(BUILD)/stamps.txt $(STAMP_CHECK_ARGUMENTS)
	python3 flow/test_stamp_check.py $(BUILD)/stamps.txt $(STAMP_CHECK_ARGUMENTS)

# SDC of each grade and mode, written from the templates and the grades' table
constraints:
	python3 constraints/generate.py

constraints-check:
	python3 constraints/generate.py --check

# The grade's layout against its committed sums, its final DEF and abstract. Layout that moves needs
# a reason and a new sign-off of the grade before its sums change.
LAYOUT_SUMS = $(if $(CHANGE),eco/$(CHANGE)_$(GRADE)_layout.sha256,flow/$(GRADE)_layout.sha256)

layout-sums:
	@test -f $(LAYOUT_SUMS) || { echo "layout-sums: no $(LAYOUT_SUMS) for grade $(GRADE)"; exit 1; }
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(LAYOUT_SUMS)

# Metal-only change: a script in eco/ connects spare cells in a copy of the grade's routed base, and
# only the nets whose pins changed are routed again. The base is a released layout, so it is copied
# as it stands and built only from its own committed sources.
ECO_SCRIPT = eco/$(CHANGE).tcl
ECO_BASE = $(BASE_BUILD)/final.odb
ECO_BUILD = build/eco/$(GRADE)
ECO_FINAL = $(ECO_BUILD)/final
ECO_INPUTS = $(ECO_BUILD)/base.odb flow/metal_eco.tcl $(ECO_SCRIPT) flow/report_timing.tcl flow/layout_checks.tcl $(CORNER_COMMON)
METAL_ECO_SETTINGS = $(TIMING_SETTINGS) FILL_CELLS TAP_CELL_NAME SCAN_ENABLE ECO_SCRIPT

.PHONY: change-base metal-eco

change-base:
	$(MAKE) --no-print-directory final GRADE=$(GRADE) CHANGE=

$(ECO_BUILD)/base.odb: $(if $(CHANGE),change-base) FORCE
	@test -f $(ECO_BASE) || { echo "metal eco: no routed base $(ECO_BASE)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(ECO_BASE) $@ || cp $(ECO_BASE) $@

$(ECO_BUILD)/stamps/metal_eco.sha: FORCE $(ECO_INPUTS)
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS) | cut -c1-64; printf '%s\n' $(foreach name,$(METAL_ECO_SETTINGS),'$(name)=$($(name))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

metal-eco:
	@test -n "$(CHANGE)" || { echo "metal-eco: name the change, CHANGE=$(CHANGES)"; exit 1; }
	$(MAKE) --no-print-directory final GRADE=$(GRADE) CHANGE=$(CHANGE)
	@cat $(ECO_BUILD)/reports/metal_eco.txt

include tools/eco.mk

# the change's layout by unit, with the spares that it took marked
ifneq ($(CHANGE),)
$(FINAL)/$(CHANGE).png: $(FINAL)/$(DESIGN_NAME).def $(ECO_BUILD)/final.odb flow/unit_map.py
	python3 flow/unit_map.py $< $@ --taken $(BUILD)/reports/$(CHANGE)_map.txt

final: $(FINAL)/$(CHANGE).png
endif

# The rehearsal of a metal-only fix on the grade's final layout, judged by the sign-off's frozen,
# timing, routing, logic, DRC and LVS checks and the spare check with the spares that it took.
.PHONY: rehearsal
REHEARSAL_CHECKS = frozen,timing,routing,logic,drc,lvs

rehearsal:
	$(MAKE) --no-print-directory final check-spares GRADE=$(GRADE) CHANGE=rehearsal
	signoff run eco/rehearsal_$(GRADE).toml --only $(REHEARSAL_CHECKS) -j 6 --out build/signoff/rehearsal_$(GRADE)

# A finer clock enable that drops a load which changes the register must fail the assertion beside
# it in the bench.
ENABLE_FAULT = tests/faults/zero_slice_dropped.patch
ENABLE_FAULT_SAYS = zero_slice_kept
ENABLE_FAULT_OUT = build/tb/enable_fault

.PHONY: check-enable-fault
check-enable-fault:
	@if TB_OUT=$(ENABLE_FAULT_OUT) tb/run.sh --patch $(ENABLE_FAULT) workload; then \
	  echo "check-enable-fault: the bench passed with $(ENABLE_FAULT)"; exit 1; fi
	@grep -q 'Assertion failed.*$(ENABLE_FAULT_SAYS)' $(ENABLE_FAULT_OUT)/fault/workload.log \
	  || { echo "check-enable-fault: $(ENABLE_FAULT_SAYS) did not fail"; tail -5 $(ENABLE_FAULT_OUT)/fault/workload.log; exit 1; }
	@echo "check-enable-fault: $(ENABLE_FAULT) fails $$(grep -m1 -o 'Assertion failed in [^:]*' $(ENABLE_FAULT_OUT)/fault/workload.log)"

# continuous integration: constraints and stamps, sources, bench and mutants once, then both grades
# through the final layout and views with the early sign-off of their placed designs, their floorplan,
# spare-cell and routed checks and layout sums. The proofs of the 1.11 GHz grade run beside the
# 1.25 GHz grade's layout. Each branch makes its goals one at a time, since a check reads what an
# earlier goal of the same line builds.
.PHONY: ci-tsu-1250 ci-proofs

ci:
	$(MAKE) constraints-check
	$(MAKE) stamp-check GRADE=tsu
	$(MAKE) stamp-check GRADE=tsu_1250
	signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci
	signoff run signoff/tsu_1250.toml --only lock,design --out build/signoff/ci_tsu_1250
	$(MAKE) check-selftest
	$(MAKE) check-enable-fault
	tb/run.sh --lanes 1
	tb/run.sh --lanes 3
	$(MAKE) place check GRADE=tsu
	signoff run signoff/tsu.toml --early build/tsu/detail_place.def --out build/signoff/early
	$(MAKE) final views route-check check-spares GRADE=tsu
	$(MAKE) layout-sums GRADE=tsu
	$(MAKE) -j 2 --output-sync=recurse ci-tsu-1250 ci-proofs

ci-tsu-1250:
	$(MAKE) -j1 place check GRADE=tsu_1250
	signoff run signoff/tsu_1250.toml --early build/tsu_1250/detail_place.def --out build/signoff/early_tsu_1250
	$(MAKE) -j1 final views route-check check-spares GRADE=tsu_1250
	$(MAKE) -j1 layout-sums GRADE=tsu_1250

ci-proofs:
	$(MAKE) -j1 equiv NETLIST_TO_CHECK=build/tsu/final/tsu.v GRADE=tsu
	$(MAKE) -j1 equiv-mutant GRADE=tsu
	! $(MAKE) -j1 equiv-mutant-broken GRADE=tsu
	$(MAKE) -j1 equiv-enables GRADE=tsu
	$(MAKE) -j1 equiv-enables-broken GRADE=tsu
	python3 checks/gated_flops.py build/tsu/synth/tsu.v

clean:
	rm -rf $(BUILD)
