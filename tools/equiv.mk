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
$(EQUIV_DIR)/reference/ref.v: $(BUILD)/stamps/equiv.sha
	@mkdir -p $(@D)
	@echo "equiv: gatesyn ref"
	@gatesyn ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port $(SCAN_OUTPUT) \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $@ $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }

# The synthesis script is run again with -stages added to its synthesize call, because the stages
# guide the search. They are trusted for nothing, and the same inputs give the same netlist, so a
# netlist that differs from the flow's only means a slower or open search.
$(EQUIV_DIR)/synth/stages/ladder.txt: $(BUILD)/stamps/equiv.sha | $(EQUIV_DIR)/reference/ref.v
	@rm -rf $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth
	@echo "equiv: gatesyn $(SYNTH_SCRIPT) -stages"
	@env SYNTH_OUT=$(EQUIV_DIR)/synth SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL)" \
	  SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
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

# A control mutant that survives the sign-off sample, proved equivalent on the lane that carries it.
# The hints give every register of the next netlist in a chain as a function of the one before. The
# committed lane's last-slot bits are the mutant's bits ANDed with the valid bits, and not the other
# way round, so the mutant is the golden side: the chain runs from the mutated reference over the
# committed reference to the netlist of the committed lane. Mode reset compares both ways.
MUTANT ?= lane_slot_last_reset
MUTANT_PATCH = tests/mutants/$(MUTANT).patch
MUTANT_DIR ?= $(BUILD)/mutant
MUTANT_TOP = tsu_lane
MUTANT_LANE = 1
MUTANT_RESET_CYCLES ?= 15
MUTANT_WALL_S ?= 900
MUTANT_MASKED = slot_last
MUTANT_MASK = slot_valid

# Two unchanged units are compared at their pins. The top bits of a product register in the setup
# unit were still undecided after 24 minutes. With the reciprocal unit inside, the checker's proof
# checker refused to replay any difference ("loop entry"), so a bad input ended as exit 2, not 1.
MUTANT_BOXES = tsu_setup tsu_recip

# bad input: lane 1's valid bits lose their reset as well
MUTANT_EDIT_broken = s/^( *)slot_valid <= '0;/\1slot_valid <= (LANE == 1) ? {slot_valid[SLOTS-2:0], pend} : '0;/

MUTANT_REFERENCE = gatesyn ref --top $(MUTANT_TOP) -G LANES=$(LANES) -G LANE=$(MUTANT_LANE) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MUTANT_BOXES)) --threads $(EQUIV_THREADS)

.PHONY: equiv-mutant equiv-mutant-broken
.PRECIOUS: $(MUTANT_DIR)/%/rtl/tsu_lane.sv $(MUTANT_DIR)/%/reference/ref.v $(MUTANT_DIR)/%/chain/hints.lec

equiv-mutant: $(MUTANT_DIR)/$(MUTANT)/verdict.txt

# must fail, with exit 1 of the checker
equiv-mutant-broken: $(MUTANT_DIR)/broken/verdict.txt

# committed lane
$(MUTANT_DIR)/design/ref.v: $(RTL)
	@mkdir -p $(@D)
	@echo "equiv-mutant: gatesyn ref $(MUTANT_TOP) LANE=$(MUTANT_LANE)"
	@$(MUTANT_REFERENCE) --findings $(@D)/findings.txt -o $(@D)/new.v $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	@mv $(@D)/new.v.boxes $@.boxes
	@mv $(@D)/new.v $@

$(MUTANT_DIR)/synth/$(MUTANT_TOP).v: $(RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC_FILE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "equiv-mutant: gatesyn $(SYNTH_SCRIPT) $(MUTANT_TOP) LANE=$(MUTANT_LANE) -stages"
	@env SYNTH_OUT=$(@D) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(MUTANT_TOP) SYNTH_RTL="$(RTL)" \
	  SYNTH_PARAMETERS="LANES $(LANES) LANE $(MUTANT_LANE)" SYNTH_BLACKBOXES="$(MUTANT_BOXES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn -e 'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain {*}$$args -stages $(@D)/stages}' \
	  'source $(SYNTH_SCRIPT)' > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

# The mutated sources are a patched copy of rtl/. A patch or edit that leaves tsu_lane.sv as it was
# fails, so that a stale patch never proves the committed lane against itself.
$(MUTANT_DIR)/%/rtl/tsu_lane.sv: $(RTL) $(MUTANT_PATCH)
	@rm -rf $(MUTANT_DIR)/$*/rtl
	@mkdir -p $(MUTANT_DIR)/$*/rtl
	@cp $(RTL) $(MUTANT_DIR)/$*/rtl/
	@patch --quiet --batch -p1 -d $(MUTANT_DIR)/$* < $(MUTANT_PATCH)
	@cp $@ $@.patched
	@sed -E -i "$(MUTANT_EDIT_$*)" $@
	@if [ -n "$(MUTANT_EDIT_$*)" ] && cmp -s $@ $@.patched; then \
	  echo "equiv-mutant: the edit of $* changes nothing"; rm -f $@; exit 1; fi
	@rm $@.patched
	@{ diff -u rtl/tsu_lane.sv $@ || true; } | grep '^[-+] ' | sed 's/^/equiv-mutant: $* /' \
	  || { echo "equiv-mutant: $* leaves rtl/tsu_lane.sv unchanged"; rm -f $@; exit 1; }

$(MUTANT_DIR)/%/reference/ref.v: $(MUTANT_DIR)/%/rtl/tsu_lane.sv
	@mkdir -p $(@D)
	@echo "equiv-mutant: gatesyn ref $(MUTANT_TOP) LANE=$(MUTANT_LANE), $*"
	@$(MUTANT_REFERENCE) --findings $(@D)/findings.txt -o $(@D)/new.v $(addprefix $(MUTANT_DIR)/$*/,$(RTL)) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	@mv $(@D)/new.v.boxes $@.boxes
	@mv $(@D)/new.v $@

# registers of a reference, one a line: output net, cell, width
mutant_registers = awk '/^  \\\$$dff / {on = 1} on && /WIDTH/ {match($$0, /[0-9]+\)/); width = substr($$0, RSTART, RLENGTH - 1)} \
  on && /^  \) / {cell = $$2} on && /\.Q\(/ {net = $$0; sub(/^ *\.Q\( */, "", net); sub(/ *\),? *$$/, "", net)} \
  on && /^  \);/ {print net "\t" cell "\t" width; on = 0}' $(1) | sort

# Every register of the committed reference equals its namesake in the mutated one, except the
# masked register, which equals the mutant's ANDed with its mask. The start lines let the mutant
# power up as the committed lane does. The checker takes nothing in the hints on trust.
$(MUTANT_DIR)/%/chain/hints.lec: $(MUTANT_DIR)/%/reference/ref.v $(MUTANT_DIR)/design/ref.v
	@mkdir -p $(@D)
	@if grep -qE '\\\$$(adff|adffe|aldff|aldffe|dffe|dffsr|dffsre|sdff|sdffe|sdffce|dlatch|mem|mem_v2) ' $^; then \
	  echo "equiv-mutant: a reference holds registers that the hints do not cover"; exit 1; fi
	@$(call mutant_registers,$<) > $(@D)/mutant.tsv
	@$(call mutant_registers,$(MUTANT_DIR)/design/ref.v) > $(@D)/design.tsv
	@cmp -s <(cut -f1,3 $(@D)/mutant.tsv) <(cut -f1,3 $(@D)/design.tsv) \
	  || { echo "equiv-mutant: the two references hold other registers"; exit 1; }
	@cat $(MUTANT_DIR)/design/ref.v $(MUTANT_DIR)/design/ref.v.boxes > $(@D)/design.v
	@paste $(@D)/mutant.tsv $(@D)/design.tsv | awk -F '\t' -v top=$(MUTANT_TOP) -v masked='$(MUTANT_MASKED)' -v mask='$(MUTANT_MASK)' ' \
	  { net[NR] = $$1; cell[NR] = $$2; width[NR] = $$3; partner[NR] = $$5; position[$$1] = NR } \
	  END { \
	    if (!(masked in position) || !(mask in position)) exit 1; \
	    print "middle design design.v " top; print "chain design"; print "link A design"; \
	    for (i = 1; i <= NR; i++) { \
	      print "word a" i " = A:@q:" cell[i] "[" width[i] - 1 ":0]"; \
	      print "word d" i " = design:@q:" partner[i] "[" width[i] - 1 ":0]" } \
	    for (i = 1; i <= NR; i++) print "map d" i " = a" i (net[i] == masked ? " & a" position[mask] : ""); \
	    for (i = 1; i <= NR; i++) print "start a" i " = d" i }' > $@.new \
	  || { echo "equiv-mutant: no register $(MUTANT_MASKED) or $(MUTANT_MASK) in the references"; exit 1; }
	@mv $@.new $@

# Clock gates find no partner of their own across a chain, so the control rule is off. It looks for
# pulses on clocks and resets, which the equivalence of the whole netlist covers.
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_DIR)/%/chain/hints.lec $(MUTANT_DIR)/synth/$(MUTANT_TOP).v FORCE
	@rm -rf $(MUTANT_DIR)/$*/run $@
	@mkdir -p $(MUTANT_DIR)/$*/run/in/stages $(MUTANT_DIR)/$*/run/in/chain
	@cp -al $(MUTANT_DIR)/$*/reference/ref.v $(MUTANT_DIR)/$*/reference/ref.v.boxes $(MUTANT_DIR)/$*/run/in/
	@cp -al $(MUTANT_DIR)/synth/$(MUTANT_TOP).v $(MUTANT_DIR)/$*/run/in/net.v
	@cp -al $(MUTANT_DIR)/synth/stages/. $(MUTANT_DIR)/$*/run/in/stages/
	@cp -al $(MUTANT_DIR)/$*/chain/hints.lec $(MUTANT_DIR)/$*/chain/design.v $(MUTANT_DIR)/$*/run/in/chain/
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
	  echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "mode: reset"; \
	  echo "reset: {rst: 1}"; \
	  echo "reset_cycles: $(MUTANT_RESET_CYCLES)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages', 'in/chain']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(MUTANT_DIR)/$*/run/job.yaml
	@echo "equiv-mutant: eqcheck $* against the committed lane"
	@start=$$(date +%s); \
	( cd $$(realpath $(MUTANT_DIR)/$*/run) && timeout $$(( $(MUTANT_WALL_S) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	grep -h 'Verdict:' $(MUTANT_DIR)/$*/run/eqcheck.out | sed 's/^.*Verdict:/Verdict:/'; \
	peak=$$(grep -o '"peak_rss_mb": *[0-9]*' $(MUTANT_DIR)/$*/run/report.json 2> /dev/null | grep -o '[0-9]*$$'); \
	echo "equiv-mutant: $* exit $$status, elapsed $$(( $$(date +%s) - start )) s, peak $${peak:-unknown} MB" \
	  | tee -a $(MUTANT_DIR)/$*/run/eqcheck.out; \
	[ $$status -eq 0 ] || echo "equiv-mutant: report in $(MUTANT_DIR)/$*/run/report.json"; \
	echo "exit $$status" > $@; \
	exit $$status

# Finer clock enables. Each proof takes the design with the earlier, coarser enable as the golden
# side, written as a reference from the committed RTL with the parameter that restores that enable,
# and the synthesized design with the finer enable as the candidate. Mode reset compares them from
# 15 cycles of reset on, since the dropped loads leave a register unchanged only in states that a
# reset reaches. The stages of the candidate's synthesis guide the search.
ENABLES_DIR ?= $(BUILD)/enables
ENABLES_WALL_S ?= 900
ENABLES_RESET_CYCLES ?= 15
ENABLES = fp_mul plane_cache mutant_keep

# per proof: top, parameters of the candidate and of the golden side (name value pairs), boxes,
# outputs left out of the comparison, reset and held inputs. The enables of the dispatcher and the
# lanes have no parameter: with every unit around them boxed, their proofs found no relation between
# the registers within 600 s and ended with no answer.
ENABLES_TOP_fp_mul = fp_mul
ENABLES_NEW_fp_mul = ZERO_SKIP 7
ENABLES_OLD_fp_mul = ZERO_SKIP 0

ENABLES_TOP_plane_cache = tsu_plane_cache
ENABLES_NEW_plane_cache = LANES $(LANES)
ENABLES_OLD_plane_cache = LANES $(LANES) FREE_BY_QUARTER 0

# A survivor of the sign-off's control mutants that forces a zero-slice enable on: a slice that
# never keeps its zero. It is proved equal to fp_mul without the zero skip, which makes the mutant
# harmless wherever fp_mul stands.
ENABLES_TOP_mutant_keep = fp_mul
ENABLES_NEW_mutant_keep = ZERO_SKIP 7
ENABLES_OLD_mutant_keep = ZERO_SKIP 0
ENABLES_EDIT_mutant_keep = s/\(sig_b\[6\*k \+: 6\] == 6'd0\) \& \(part_q\[k\] == 30'd0\)/(sig_b[6*k +: 6] == 6'd0) \& 1'b0/

# bad input: a zero slice of b is not clocked even where its product still holds another value
ENABLES_TOP_broken = fp_mul
ENABLES_NEW_broken = ZERO_SKIP 7
ENABLES_OLD_broken = ZERO_SKIP 0
ENABLES_EDIT_broken = s/\(sig_b\[6\*k \+: 6\] == 6'd0\) & \(part_q\[k\] == 30'd0\)/(sig_b[6*k +: 6] == 6'd0)/

enables_reset = $(or $(ENABLES_RESET_$(1)),rst: 1)
enables_parameters = $(if $(1),-G $(word 1,$(1))=$(word 2,$(1)) $(call enables_parameters,$(wordlist 3,$(words $(1)),$(1))))
enables_unport = -e '1,/\);/ s/(^|[ (])\\?$(1)(\[[0-9]+\])? ?,[[:space:]]*/\1/g' \
  -e 's/^([[:space:]]*)output (\[[0-9]+:[0-9]+\] )?(\\?$(1)(\[[0-9]+\])? ?);/\1wire \2\3;/'
enables_rtl = $(if $(ENABLES_EDIT_$(1)),$(addprefix $(ENABLES_DIR)/$(1)/,$(RTL)),$(RTL)) $(ENABLES_SOURCES_$(1))

.PHONY: equiv-enables equiv-enables-broken $(addprefix equiv-enables-,$(ENABLES))
.PRECIOUS: $(ENABLES_DIR)/%/old/ref.v $(ENABLES_DIR)/%/synth/netlist.v $(ENABLES_DIR)/%/rtl/stamp

# Every proof runs, and the table of results follows. Only equivalent passes: not equivalent,
# undecided (exit 2) and a job that did not run all fail.
equiv-enables:
	@status=0; \
	for name in $(ENABLES); do \
	  $(MAKE) --no-print-directory $(ENABLES_DIR)/$$name/passed || status=1; \
	done; \
	echo "equiv-enables: results"; \
	for name in $(ENABLES); do \
	  printf '  %-14s %s\n' $$name "$$(cat $(ENABLES_DIR)/$$name/result.txt 2> /dev/null || echo 'not run')"; \
	done; \
	exit $$status

$(addprefix equiv-enables-,$(ENABLES)): equiv-enables-%:
	@$(MAKE) --no-print-directory $(ENABLES_DIR)/$*/passed

# passes only when the checker finds the bad input not equivalent (exit 1)
equiv-enables-broken:
	@$(MAKE) --no-print-directory $(ENABLES_DIR)/broken/passed || true
	@grep -qx 'not equivalent.*' $(ENABLES_DIR)/broken/result.txt 2> /dev/null \
	  || { echo "equiv-enables-broken: the bad input did not end not equivalent"; exit 1; }
	@echo "equiv-enables-broken: not equivalent, as it must be"

# edited sources of a bad input, which must differ from the committed ones
$(ENABLES_DIR)/%/rtl/stamp: $(RTL) tools/equiv.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(RTL) $(@D)/
	@sed -i -E "$(ENABLES_EDIT_$*)" $(addprefix $(@D)/,$(notdir $(RTL)))
	@{ for file in $(RTL); do diff -u $$file $(@D)/$$(basename $$file); done || true; } | grep '^[-+] ' \
	  | sed 's/^/equiv-enables: $* /' || { echo "equiv-enables: the edit of $* changes nothing"; exit 1; }
	@touch $@

$(ENABLES_DIR)/%/old/ref.v: $(RTL) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv-enables: gatesyn ref $(ENABLES_TOP_$*) $(ENABLES_OLD_$*)"
	@gatesyn ref --top $(ENABLES_TOP_$*) $(call enables_parameters,$(ENABLES_OLD_$*)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(ENABLES_BOXES_$*)) $(addprefix --remove-port ,$(ENABLES_PORTS_$*)) --boxes-by-parameters \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $(@D)/new.v $(RTL) $(ENABLES_SOURCES_$*) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	@mv $(@D)/new.v.boxes $@.boxes
	@mv $(@D)/new.v $@

$(ENABLES_DIR)/%/synth/netlist.v: $(RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC_FILE) tools/equiv.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "equiv-enables: gatesyn $(SYNTH_SCRIPT) $(ENABLES_TOP_$*) $(ENABLES_NEW_$*) -stages"
	@env SYNTH_OUT=$(@D) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(ENABLES_TOP_$*) SYNTH_RTL="$(call enables_rtl,$*)" \
	  SYNTH_PARAMETERS="$(ENABLES_NEW_$*)" SYNTH_BLACKBOXES="$(ENABLES_BOXES_$*)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" SYNTH_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  gatesyn -e 'read_rtl -boxes_by_parameters' 'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain {*}$$args -stages $(@D)/stages}' \
	  'source $(SYNTH_SCRIPT)' > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@mv $(@D)/$(ENABLES_TOP_$*).v $@

$(ENABLES_DIR)/broken/synth/netlist.v: $(ENABLES_DIR)/broken/rtl/stamp
$(ENABLES_DIR)/mutant_keep/synth/netlist.v: $(ENABLES_DIR)/mutant_keep/rtl/stamp

# The outputs left out become wires of the candidate, as the scan outputs do in the job above. The
# clock gates of the finer enables have no partner in the golden side, so the control rule is off,
# as in the mutant job.
$(ENABLES_DIR)/%/passed: $(ENABLES_DIR)/%/old/ref.v $(ENABLES_DIR)/%/synth/netlist.v FORCE
	@rm -rf $(ENABLES_DIR)/$*/run $(ENABLES_DIR)/$*/result.txt $@
	@mkdir -p $(ENABLES_DIR)/$*/run/in/stages
	@cp -al $(ENABLES_DIR)/$*/old/ref.v $(ENABLES_DIR)/$*/old/ref.v.boxes $(ENABLES_DIR)/$*/run/in/
	@cp -al $(ENABLES_DIR)/$*/synth/stages/. $(ENABLES_DIR)/$*/run/in/stages/
	@sed -E -e '' $(foreach port,$(ENABLES_PORTS_$*),$(call enables_unport,$(port))) \
	  $(ENABLES_DIR)/$*/synth/netlist.v > $(ENABLES_DIR)/$*/run/in/net.v
	@for port in $(ENABLES_PORTS_$*); do \
	  if grep -qE "^[[:space:]]*output .*\b$$port\b" $(ENABLES_DIR)/$*/run/in/net.v; then \
	    echo "equiv-enables: $$port is still an output of the $* candidate"; exit 1; fi; \
	done
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(ENABLES_TOP_$*)'"; \
	  echo "verilog_design2_top: '$(ENABLES_TOP_$*)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "mode: reset"; \
	  echo "reset: {$(call enables_reset,$*)}"; \
	  echo "reset_cycles: $(ENABLES_RESET_CYCLES)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  $(if $(ENABLES_CONSTANTS_$*),echo "constants: {$(ENABLES_CONSTANTS_$*)}";) \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(ENABLES_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ENABLES_DIR)/$*/run/job.yaml
	@echo "equiv-enables: eqcheck $* ($(ENABLES_TOP_$*)), the earlier enable against the finer one"
	@start=$$(date +%s); \
	( cd $$(realpath $(ENABLES_DIR)/$*/run) && timeout $$(( $(ENABLES_WALL_S) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -h 'Verdict:' $(ENABLES_DIR)/$*/run/eqcheck.out | sed 's/^.*Verdict:/Verdict:/'; \
	peak=$$(grep -o '"peak_rss_mb": *[0-9]*' $(ENABLES_DIR)/$*/run/report.json 2> /dev/null | grep -o '[0-9]*$$'); \
	case $$status in \
	  0) grep -q 'Verdict: EQUIVALENT' $(ENABLES_DIR)/$*/run/eqcheck.out && result=equivalent || { result='not checked'; status=5; } ;; \
	  1) result='not equivalent' ;; \
	  2) result=undecided ;; \
	  *) result='not checked' ;; \
	esac; \
	echo "$$result, exit $$status, $$elapsed s, peak $${peak:-unknown} MB" > $(ENABLES_DIR)/$*/result.txt; \
	echo "equiv-enables: $* $$(cat $(ENABLES_DIR)/$*/result.txt)" | tee -a $(ENABLES_DIR)/$*/run/eqcheck.out; \
	[ $$status -eq 0 ] || { echo "equiv-enables: report in $(ENABLES_DIR)/$*/run/report.json"; exit $$status; }
	@touch $@
