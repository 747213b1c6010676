ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_EQUIV = $(ECO_BUILD)/equiv_patched
ECO_EQUIV_WALL_S ?= $(EQUIV_WALL_S)
ECO_REFERENCE_SETTINGS = DESIGN_NAME LANES SYNTH_BLACKBOXES EQUIV_LIBS SCAN_OUTPUT EQUIV_THREADS ECO_RTL
ECO_SYNTH_SETTINGS = $(EQUIV_SETTINGS) ECO_RTL

# synthesis of $(1) with the script's own settings, into the folder $(2), with options $(3) for synthesize
# and commands $(4) after the script
eco_synthesize = env SYNTH_OUT=$(2) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(1)" \
  SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  gatesyn -e 'rename synthesize synthesize_plain' 'proc synthesize {args} {synthesize_plain {*}$$args $(3)}' \
  'source $(SYNTH_SCRIPT)' $(4) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

.PHONY: equiv-eco equiv-eco-synth equiv-eco-final

# the quick netlist-level change first, then the layout's
equiv-eco:
	@test -n "$(CHANGE)" || { echo "equiv-eco: name the change, CHANGE=$(CHANGES)"; exit 1; }
	@$(MAKE) --no-print-directory equiv-eco-synth
	@$(MAKE) --no-print-directory equiv-eco-final

$(ECO_EQUIV)/stamps/reference.sha: FORCE $(ECO_RTL)
	@test -n "$(ECO_RTL)" || { echo "equiv-eco: no patched RTL in $(ECO_SOURCE)/rtl (make eco-source)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_RTL) | cut -c1-64; printf '%s\n' $(foreach name,$(ECO_REFERENCE_SETTINGS),'$(name)=$($(name))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EQUIV)/stamps/synth.sha: FORCE $(SYNTH_INPUTS) $(ECO_RTL)
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(ECO_RTL) | cut -c1-64; printf '%s\n' $(foreach name,$(ECO_SYNTH_SETTINGS),'$(name)=$($(name))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# reference of the patched RTL, without the scan outputs
$(ECO_EQUIV)/patched_reference/ref.v: $(ECO_EQUIV)/stamps/reference.sha
	@mkdir -p $(@D)
	@echo "equiv-eco: gatesyn ref of $(ECO_SOURCE)/rtl"
	@gatesyn ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port $(SCAN_OUTPUT) \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $(@D)/new.v $(ECO_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	@mv $(@D)/new.v.boxes $@.boxes
	@mv $(@D)/new.v $@

# The base's synthesis again, for the record of how it built each operator. It must give the base's
# netlist, or the record is not the base's.
$(ECO_EQUIV)/base_synth/choices.txt: $(ECO_EQUIV)/stamps/synth.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "equiv-eco: gatesyn $(SYNTH_SCRIPT), base RTL, report_choices"
	@$(call eco_synthesize,$(RTL),$(@D),,'report_choices > $@')
	@cmp -s $(@D)/$(DESIGN_NAME).v $(BASE_BUILD)/synth/$(DESIGN_NAME).v \
	  || { echo "equiv-eco: the base's synthesis gives another netlist than $(BASE_BUILD)/synth/$(DESIGN_NAME).v"; rm $@; exit 1; }

# The patched RTL synthesized with the base's operators (synthesize -like), and its stages. The stages
# of the base's own synthesis cannot guide a proof against the patched RTL: every step from the
# patched reference to the base's first stage already differs by the change, and the checker then
# ends with no answer. This netlist is the bridge in the chain of proofs below.
$(ECO_EQUIV)/patched_synth/stages/ladder.txt: $(ECO_EQUIV)/base_synth/choices.txt
	@rm -rf $(ECO_EQUIV)/patched_synth
	@mkdir -p $(ECO_EQUIV)/patched_synth
	@echo "equiv-eco: gatesyn $(SYNTH_SCRIPT), patched RTL like the base, -stages"
	@$(call eco_synthesize,$(ECO_RTL),$(ECO_EQUIV)/patched_synth,-like $< -stages $(ECO_EQUIV)/patched_synth/stages)
	@grep -h 'FLOW-063' $(ECO_EQUIV)/patched_synth/synth.log | sed 's/^/equiv-eco: /' || true

# Each job proves that its netlist replaces the golden side (mode replace), so the chain below
# proves the layout's netlist against the patched RTL. Only exit 0 passes, so an undecided point
# (exit 2) fails.
# $(1) golden, $(2) netlist, $(3) name of the run, $(4) further job lines, $(5) hints
define eco_equiv_run
	@test -f $(2) || { echo "equiv-eco: no netlist $(2)"; exit 1; }
	@rm -rf $(ECO_EQUIV)/$(3)
	@mkdir -p $(ECO_EQUIV)/$(3)/in
	@cp -al $(ECO_EQUIV)/patched_reference/ref.v.boxes $(5) $(ECO_EQUIV)/$(3)/in/
	@for side in golden:$(1) net:$(2); do \
	  sed -E -e '1,/\);/ s/(^|[ (])$(SCAN_OUTPUT),[[:space:]]*/\1/' \
	    -e 's/^([[:space:]]*)output (\[[0-9]+:[0-9]+\] )?$(SCAN_OUTPUT);/\1wire \2$(SCAN_OUTPUT);/' \
	    $${side#*:} > $(ECO_EQUIV)/$(3)/in/$${side%%:*}.v; \
	  if grep -qE '^[[:space:]]*output .*\b$(SCAN_OUTPUT);' $(ECO_EQUIV)/$(3)/in/$${side%%:*}.v; then \
	    echo "equiv-eco: $(SCAN_OUTPUT) is still an output of $${side#*:}"; exit 1; fi; \
	done
	@{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {$(SCAN_ENABLE): 0}"; \
	  $(if $(4),printf '%s\n' $(4);) \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(ECO_EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_EQUIV)/$(3)/job.yaml
	@echo "equiv-eco: eqcheck $(2) against $(1)"
	@start=$$(date +%s); \
	( cd $$(realpath $(ECO_EQUIV)/$(3)) && timeout $$(( $(ECO_EQUIV_WALL_S) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	grep -h 'Verdict:' $(ECO_EQUIV)/$(3)/eqcheck.out | sed 's/^.*Verdict:/Verdict:/'; \
	peak=$$(grep -o '"peak_rss_mb": *[0-9]*' $(ECO_EQUIV)/$(3)/report.json 2> /dev/null | grep -o '[0-9]*$$'); \
	echo "equiv-eco: $(3) exit $$status, elapsed $$(( $$(date +%s) - start )) s, peak $${peak:-unknown} MB" \
	  | tee -a $(ECO_EQUIV)/$(3)/eqcheck.out; \
	case $$status in \
	  0) grep -q 'Verdict: EQUIVALENT' $(ECO_EQUIV)/$(3)/eqcheck.out \
	       || { echo "equiv-eco: $(3) fails, exit 0 with no verdict line"; exit 1; } ;; \
	  1) echo "equiv-eco: $(3) fails, not equivalent" ;; \
	  2) echo "equiv-eco: $(3) fails, undecided" ;; \
	  *) echo "equiv-eco: $(3) fails, not checked" ;; \
	esac; \
	[ $$status -eq 0 ] || echo "equiv-eco: report in $(ECO_EQUIV)/$(3)/report.json"; \
	exit $$status
endef

# first step: the bridge netlist against the patched RTL, guided by the bridge's own stages
$(ECO_EQUIV)/eco_reference/passed: $(ECO_EQUIV)/patched_reference/ref.v $(ECO_EQUIV)/patched_synth/stages/ladder.txt
	$(call eco_equiv_run,$<,$(ECO_EQUIV)/patched_synth/$(DESIGN_NAME).v,eco_reference,"coarse_cells: true" "hints: ['in/stages']",$(ECO_EQUIV)/patched_synth/stages)
	@touch $@

# The netlist-level change by its content, never by its rule, which needs the layout.
$(ECO_EQUIV)/stamps/change_netlist.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BUILD)/synth/$(DESIGN_NAME).v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Second step: the netlist-level change against the bridge. The bridge loads the four drop bits
# through the control gate, a library clock gate, while the change holds them by feedback in spare
# flip-flops that are clocked on every cycle. This job alone takes library clock gates as enables
# (clock_gates: as_enables), because taken as cells the gate leaves the bridge's bits unclocked on
# cycles where the spare flip-flops see an edge.
$(ECO_EQUIV)/eco_synth/passed: $(ECO_EQUIV)/stamps/change_netlist.sha $(ECO_EQUIV)/eco_reference/passed
	$(call eco_equiv_run,$(ECO_EQUIV)/patched_synth/$(DESIGN_NAME).v,$(ECO_BUILD)/synth/$(DESIGN_NAME).v,eco_synth,"clock_gates: as_enables")
	@touch $@

equiv-eco-synth: $(ECO_BUILD)/synth/$(DESIGN_NAME).v
	@$(MAKE) --no-print-directory $(ECO_EQUIV)/eco_synth/passed

# Third step: the layout's netlist against the netlist-level change, whose spare flip-flops it
# shares. The layout's netlist is no prerequisite, so that a check never starts the layout change.
equiv-eco-final: $(ECO_EQUIV)/eco_synth/passed
	$(call eco_equiv_run,$(ECO_BUILD)/synth/$(DESIGN_NAME).v,$(ECO_FINAL)/$(DESIGN_NAME).v,eco_final,)
