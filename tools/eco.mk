# metal-only change in the router on the copy of the routed base, as the change's final layout
ifneq ($(CHANGE),)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/metal_eco.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_FINAL)
	@echo "metal_eco: laypnr flow/metal_eco.tcl with $(ECO_SCRIPT)"
	@start=$$(date +%s); \
	env INPUT_DB=$(ECO_BUILD)/base.odb OUTPUT_DB=$@ BASE_SPEF=$(ECO_BUILD)/base.spef ECO_SCRIPT=$(ECO_SCRIPT) \
	  REPORTS_DIR=$(ECO_BUILD)/reports FINAL_DIR=$(ECO_FINAL) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  laypnr -exit flow/metal_eco.tcl > $(ECO_BUILD)/logs/metal_eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/metal_eco.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/metal_eco.log
endif
