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

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb ;
