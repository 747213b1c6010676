# metal-only ECO in the router on the copy of the routed base
$(ECO_BUILD)/metal_eco.odb: $(ECO_BUILD)/stamps/metal_eco.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_FINAL)
	@echo "metal_eco: laypnr flow/metal_eco.tcl with $(ECO_SCRIPT)"
	@start=$$(date +%s); \
	env INPUT_DB=$(ECO_BUILD)/base.odb OUTPUT_DB=$@ BASE_SPEF=$(ECO_BUILD)/base.spef ECO_SCRIPT=$(ECO_SCRIPT) \
	  REPORTS_DIR=$(ECO_BUILD)/reports FINAL_DIR=$(ECO_FINAL) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  laypnr -exit flow/metal_eco.tcl > $(ECO_BUILD)/logs/metal_eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/metal_eco.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/metal_eco.log

$(ECO_FINAL)/$(DESIGN_NAME).def $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_FINAL)/$(DESIGN_NAME).spef: $(ECO_BUILD)/metal_eco.odb ;

# GDS of the patched layout, merged by KLayout as the flow's own
$(ECO_FINAL)/$(DESIGN_NAME).gds: $(ECO_FINAL)/$(DESIGN_NAME).def flow/def_to_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES)
	@echo "eco gds: KLayout flow/def_to_gds.py"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/def_to_gds.py $< $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_NAME) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/gds.log
