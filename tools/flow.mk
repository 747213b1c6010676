SYNTH_SCRIPT = tools/synth.tcl

# Hold repair on routed wires pads only the ends that miss the margin. By default the router's repair
# also keeps slack in hand at ends that already meet it, which added about 2,600 buffers a stage.
export HOLD_REPAIR_FLAGS = -hold_missed_only
SYNTH_EFFORT ?= medium

# $(1) stage, $(2) further environment
define layout_step
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): laypnr flow/$(1).tcl"
	@start=$$(date +%s); \
	env $(2) OUTPUT_DB=$(BUILD)/$(1).odb OUTPUT_DEF=$(BUILD)/$(1).def REPORTS_DIR=$(BUILD)/reports \
	  laypnr -exit flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log
endef

# the stages of a layout built from its RTL; a late change takes its final layout from a routed base
ifeq ($(CHANGE),)
$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs $(@D)
	@echo "synth: gatesyn $(SYNTH_SCRIPT)"
	@start=$$(date +%s); \
	env SYNTH_OUT=$(@D) SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL)" \
	  SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn $(SYNTH_SCRIPT) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/synth.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call layout_step,floorplan,NETLIST=$(NETLIST))

$(BUILD)/taps.odb: $(BUILD)/stamps/taps.sha
	$(call layout_step,taps,INPUT_DB=$(BUILD)/floorplan.odb)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.sha
	$(call layout_step,pdn,INPUT_DB=$(BUILD)/taps.odb)

$(BUILD)/scan_swap.odb: $(BUILD)/stamps/scan_swap.sha
	$(call layout_step,scan_swap,INPUT_DB=$(BUILD)/pdn.odb)

$(BUILD)/spares.odb: $(BUILD)/stamps/spares.sha
	$(call layout_step,spares,INPUT_DB=$(BUILD)/scan_swap.odb)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.sha
	$(call layout_step,global_place,INPUT_DB=$(BUILD)/spares.odb)

$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sha
	$(call layout_step,scan_stitch,INPUT_DB=$(BUILD)/global_place.odb)

$(BUILD)/detail_place.odb: $(BUILD)/stamps/detail_place.sha
	$(call layout_step,detail_place,INPUT_DB=$(BUILD)/scan_stitch.odb)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sha
	$(call layout_step,cts,INPUT_DB=$(BUILD)/detail_place.odb CORNERS="slow fast" CHAINS_FILE=$(BUILD)/scan_chains.txt)

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route.sha
	$(call layout_step,global_route,INPUT_DB=$(BUILD)/cts.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/detail_route.odb: $(BUILD)/stamps/detail_route.sha
	$(call layout_step,detail_route,INPUT_DB=$(BUILD)/global_route.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sha
	$(call layout_step,eco,INPUT_DB=$(BUILD)/detail_route.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/final.odb: $(BUILD)/stamps/final.sha
	$(call layout_step,final,INPUT_DB=$(BUILD)/eco.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 FINAL_DIR=$(FINAL))
endif

# sessions that time or describe the final layout and write no database
# $(1) name, $(2) script, $(3) environment
define session_step
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): laypnr $(2)"
	@start=$$(date +%s); \
	env $(3) REPORTS_DIR=$(BUILD)/reports laypnr -exit $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log
endef

FINAL_TIMING = INPUT_DB=$(BUILD)/final.odb SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef CORNERS="slow fast" CLOCK_TREE_BUILT=1

$(BUILD)/reports/final_func_checks.txt: $(BUILD)/stamps/final_func.sha
	$(call session_step,final_func,flow/final_timing.tcl,$(FINAL_TIMING) MODE=func SDC_FILE=$(SDC_FILE))

$(BUILD)/reports/final_shift_checks.txt: $(BUILD)/stamps/final_shift.sha
	$(call session_step,final_shift,flow/final_timing.tcl,$(FINAL_TIMING) MODE=shift SDC_FILE=$(SHIFT_SDC_FILE))

# views of the final layout: a timing model a corner, each in a session of its own
VIEW_SESSION = INPUT_DB=$(BUILD)/final.odb SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef CLOCK_TREE_BUILT=1

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(BUILD)/stamps/views_%.sha
	@mkdir -p $(@D)
	$(call session_step,views_$*,flow/views.tcl,$(VIEW_SESSION) SDC_FILE=$(MODEL_SDC) CORNERS=$* \
	  VIEW_LIBERTY=$@ PORT_TIMING=$(BUILD)/reports/views_$*_ports.txt)

$(VIEWS)/$(DESIGN_NAME).lef: $(BUILD)/stamps/views_abstract.sha
	@mkdir -p $(@D)
	$(call session_step,views_abstract,flow/view_abstract.tcl,INPUT_DB=$(BUILD)/final.odb VIEW_LEF=$@ ABSTRACT_SYMMETRY="$(ABSTRACT_SYMMETRY)")

$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(BUILD)/stamps/views_%_sdc.sha
	@mkdir -p $(@D)
	$(call session_step,views_$*_sdc,flow/view_sdc.tcl,$(VIEW_SESSION) CORNERS="slow fast" SDC_FILE=$(MODE_SDC_$*) VIEW_SDC=$@)

# read-back of the views: the abstract in the router, timing views in OpenSTA, layout in KLayout
# $(1) name, $(2) script, $(3) environment
define sta_step
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): sta $(2)"
	@env $(3) sta -no_init -no_splash -exit $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(BUILD)/reports/views_lef.txt: $(VIEWS)/$(DESIGN_NAME).lef flow/view_check_lef.tcl
	$(call session_step,views_lef,flow/view_check_lef.tcl,VIEW_LEF=$< REPORT_FILE=$@)

$(BUILD)/reports/views_%_liberty.txt: $(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_func.sdc \
  $(FINAL)/$(DESIGN_NAME).def flow/view_check_liberty.tcl
	$(call sta_step,views_$*_liberty,flow/view_check_liberty.tcl,VIEW_LIBERTY=$< PORT_TIMING=$(BUILD)/reports/views_$*_ports.txt \
	  VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_SDC=$(VIEWS)/$(DESIGN_NAME)_func.sdc LAYOUT_DEF=$(FINAL)/$(DESIGN_NAME).def \
	  PORT_GROUPS="$(VIEW_PORT_GROUPS)" ARC_TOLERANCE=$(VIEW_ARC_TOLERANCE) REPORT_FILE=$@)

$(BUILD)/reports/views_netlist.txt: $(VIEWS)/$(DESIGN_NAME).v $(VIEW_SPEFS) $(VIEW_SDCS) flow/view_check_netlist.tcl
	$(call sta_step,views_netlist,flow/view_check_netlist.tcl,LIBERTY_FILES="$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)" \
	  VIEW_NETLIST=$< VIEW_SPEFS="$(VIEW_SPEFS)" VIEW_SDCS="$(VIEW_SDCS)" REPORT_FILE=$@)

$(BUILD)/reports/views_layout.txt: $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(FINAL)/$(DESIGN_NAME).def flow/view_check_layout.py
	@echo "views_layout: KLayout flow/view_check_layout.py"
	@cmp $(VIEWS)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).gds
	@$(PYTHON_EXE) flow/view_check_layout.py --gds $< --lef $(VIEWS)/$(DESIGN_NAME).lef --def $(FINAL)/$(DESIGN_NAME).def \
	  --tech-lef $(TECH_LEF) --tech $(KLAYOUT_TECH) --top $(DESIGN_NAME) --top-signal-layer $(MAX_ROUTING_LAYER) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(BUILD)/logs/views_layout.log 2>&1 || { tail -30 $(BUILD)/logs/views_layout.log; exit 1; }
	@cp $(BUILD)/logs/views_layout.log $@

# scan chain definitions traced in the final database
$(VIEWS)/$(DESIGN_NAME)_chains.txt: $(BUILD)/stamps/chains.sha
	@mkdir -p $(@D)
	$(call session_step,chains,flow/write_chains.tcl,INPUT_DB=$(BUILD)/final.odb CHAINS_FILE=$@)

# GDS merged by KLayout, picture by OpenROAD
PYTHON_EXE ?= python3

$(FINAL)/$(DESIGN_NAME).gds: $(BUILD)/stamps/gds.sha
	@echo "gds: KLayout flow/def_to_gds.py"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/def_to_gds.py $(FINAL)/$(DESIGN_NAME).def $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_NAME) > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/gds.log

$(FINAL)/layout.png: $(FINAL)/$(DESIGN_NAME).def flow/layout_image.tcl $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	@echo "picture: openroad flow/layout_image.tcl"
	@env DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl \
	  > $(BUILD)/logs/layout_image.log 2>&1 || { tail -30 $(BUILD)/logs/layout_image.log; exit 1; }

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/scan_chains.txt: $(BUILD)/cts.odb ;

# look-ahead global route of the placed design, for its congestion map
$(BUILD)/reports/congestion.rpt: $(BUILD)/detail_place.odb flow/congestion.tcl
	$(call session_step,congestion,flow/congestion.tcl,INPUT_DB=$(BUILD)/detail_place.odb CONGESTION_REPORT=$@.new)
	@touch $@.new && mv $@.new $@
