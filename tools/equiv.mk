EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 8
EQUIV_CLOCKS = clk
SCAN_OUTPUT = scan_out

NETLIST_TO_CHECK ?= $(NETLIST)
EQUIV_CHECK = $(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST_TO_CHECK))))
EQUIV_RUN = $(EQUIV_DIR)/$(EQUIV_CHECK)

# the checker refuses paths through a symbolic link
EQUIV_LIBS = $(realpath $(LIB_FILES) $(ADDITIONAL_LIBS))

.PHONY: equiv

# reference without the scan outputs
$(EQUIV_DIR)/reference/ref.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@echo "equiv: gatesyn ref"
	@gatesyn ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port $(SCAN_OUTPUT) \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $@ $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }

# The synthesis script is run again with -stages added to its synthesize call, because the stages
# guide the search. They are trusted for nothing, and the same inputs give the same netlist, so a
# netlist that differs from the flow's only means a slower or open search.
$(EQUIV_DIR)/synth/stages/ladder.txt: $(BUILD)/stamps/synth.sha | $(EQUIV_DIR)/reference/ref.v
	@rm -rf $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth
	@echo "equiv: gatesyn $(SYNTH_SCRIPT) -stages"
	@env SYNTH_OUT=$(EQUIV_DIR)/synth SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL)" \
	  SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SDC_FILE) \
	  SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn -e 'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain {*}$$args -stages $(EQUIV_DIR)/synth/stages}' \
	  'source $(SYNTH_SCRIPT)' > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(DESIGN_NAME).v $(NETLIST) \
	  || echo "equiv: the stages come from a netlist that differs from $(NETLIST)"

# netlist of a layout stage
$(EQUIV_DIR)/%.v: $(BUILD)/%.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "equiv: laypnr flow/write_netlist.tcl $<"
	@env INPUT_DB=$< OUTPUT_NETLIST=$@ laypnr -exit flow/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; exit 1; }

# Inputs are linked into a folder below the one the checker runs in, which it requires. The scan
# outputs come off the netlist as off the reference, and scan_en is held low.
# The proof takes no assumption on x (golden_x free): the netlist must agree whatever an x of the
# reference holds. The reference's findings are listed for the log.
equiv: $(NETLIST_TO_CHECK) $(EQUIV_DIR)/reference/ref.v $(EQUIV_DIR)/synth/stages/ladder.txt
	@rm -rf $(EQUIV_RUN)
	@mkdir -p $(EQUIV_RUN)/in
	@cp -al $(EQUIV_DIR)/reference/ref.v $(EQUIV_DIR)/reference/ref.v.boxes $(EQUIV_DIR)/synth/stages $(EQUIV_RUN)/in/
	@sed -E -e '1,/\);/ s/(^|[ (])$(SCAN_OUTPUT),[[:space:]]*/\1/' \
	  -e 's/^([[:space:]]*)output (\[[0-9]+:[0-9]+\] )?$(SCAN_OUTPUT);/\1wire \2$(SCAN_OUTPUT);/' \
	  $(NETLIST_TO_CHECK) > $(EQUIV_RUN)/in/net.v
	@if grep -qE '^[[:space:]]*output .*\b$(SCAN_OUTPUT);' $(EQUIV_RUN)/in/net.v; then \
	  echo "equiv: $(SCAN_OUTPUT) is still an output of $(NETLIST_TO_CHECK)"; exit 1; fi
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference/findings.txt | sed 's/^/equiv: reference finding: /' || true
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {$(SCAN_ENABLE): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_RUN)/job.yaml
	@echo "equiv: eqcheck $(NETLIST_TO_CHECK)"
	@cd $$(realpath $(EQUIV_RUN)) && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict:/Verdict:/'; \
	echo "equiv: $(EQUIV_CHECK) exit $$status, elapsed $$(( $$(date +%s) - start )) s" | tee -a eqcheck.out; \
	[ $$status -eq 0 ] || echo "equiv: report in $(EQUIV_RUN)/report.json"; \
	exit $$status
