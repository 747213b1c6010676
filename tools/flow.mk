SYNTH_SCRIPT = tools/synth.tcl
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

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs $(@D)
	@echo "synth: gatesyn $(SYNTH_SCRIPT)"
	@start=$$(date +%s); \
	env SYNTH_OUT=$(@D) SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL)" \
	  SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SDC_FILE) \
	  SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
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

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.sha
	$(call layout_step,global_place,INPUT_DB=$(BUILD)/scan_swap.odb)

$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sha
	$(call layout_step,scan_stitch,INPUT_DB=$(BUILD)/global_place.odb CHAINS_FILE=$(BUILD)/scan_chains.txt)

$(BUILD)/detail_place.odb: $(BUILD)/stamps/detail_place.sha
	$(call layout_step,detail_place,INPUT_DB=$(BUILD)/scan_stitch.odb)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sha
	$(call layout_step,cts,INPUT_DB=$(BUILD)/detail_place.odb CORNERS="slow fast")

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route.sha
	$(call layout_step,global_route,INPUT_DB=$(BUILD)/cts.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/detail_route.odb: $(BUILD)/stamps/detail_route.sha
	$(call layout_step,detail_route,INPUT_DB=$(BUILD)/global_route.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sha
	$(call layout_step,eco,INPUT_DB=$(BUILD)/detail_route.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(BUILD)/final.odb: $(BUILD)/stamps/final.sha
	$(call layout_step,final,INPUT_DB=$(BUILD)/eco.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 FINAL_DIR=$(FINAL))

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

# one corner a session
VIEW_SESSION = INPUT_DB=$(BUILD)/final.odb SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef CLOCK_TREE_BUILT=1 \
  SDC_FILE=$(VIEWS)/$(DESIGN_NAME).sdc VIEWS_DIR=$(VIEWS)

$(VIEWS)/$(DESIGN_NAME)_slow.lib: $(BUILD)/stamps/views_slow.sha
	$(call session_step,views_slow,flow/views.tcl,$(VIEW_SESSION) CORNERS=slow ABSTRACT_LEF=1)

$(VIEWS)/$(DESIGN_NAME)_fast.lib: $(BUILD)/stamps/views_fast.sha
	$(call session_step,views_fast,flow/views.tcl,$(VIEW_SESSION) CORNERS=fast)

# GDS merged by KLayout, picture by OpenROAD
PYTHON_EXE ?= python3

$(FINAL)/$(DESIGN_NAME).gds: $(BUILD)/stamps/gds.sha
	@echo "gds: KLayout flow/def_to_gds.py"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/def_to_gds.py $(FINAL)/$(DESIGN_NAME).def $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_NAME) > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/gds.log

$(FINAL)/layout.png: $(FINAL)/$(DESIGN_NAME).def flow/layout_image.tcl
	@echo "picture: openroad flow/layout_image.tcl"
	@env DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl \
	  > $(BUILD)/logs/layout_image.log 2>&1 || { tail -30 $(BUILD)/logs/layout_image.log; exit 1; }

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb ;

# look-ahead global route of the placed design, for its congestion map
$(BUILD)/reports/congestion.rpt: $(BUILD)/detail_place.odb flow/congestion.tcl
	$(call session_step,congestion,flow/congestion.tcl,INPUT_DB=$(BUILD)/detail_place.odb CONGESTION_REPORT=$@.new)
	@touch $@.new && mv $@.new $@
