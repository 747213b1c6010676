FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/tsu

CHECKS ?= $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/synth/tsu.v
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/tsu.def $(BUILD)/route.def $(BUILD)/cts.def) $(BUILD)/detail_place.def)
CHECK_SPEF ?=
CHECK_SCAN_LAYOUT ?= $(CHECK_LAYOUT)
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_CHAIN_COUNT ?= 16
CHECK_SDC ?= constraints/tsu/func.sdc
CHECK_PERIOD_NS ?= 0.901
CHECK_POWER_SKIP ?= 500
CHECK_POWER_CYCLES ?= 2000

CHECK_RTL ?= rtl/tsu_pkg.sv $(filter-out rtl/tsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_BENCH ?= tb/tsu_tb.sv
CHECK_BENCH_ARGS ?=
MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_FLAVOURS = $(CHECKS)/cells/flavours.v
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v $(CELL_FLAVOURS)

include tools/sim.mk

.PHONY: checks check-gated check-slvt check-fourstate check-power check-scan check-selftest check-force

checks: check-gated check-slvt check-fourstate check-power check-scan

# Inputs from the flow are stamped by content and never remade here, so a check cannot start
# a synthesis or layout run. A missing input fails the check.
# $(1) name, $(2) files
define check_input
$(CHECKS)/inputs/$(1).sha: check-force
	@mkdir -p $$(@D)
	@for file in $(2); do test -s $$$$file || { echo "checks: missing input $$$$file" >&2; exit 1; }; done
	@sha256sum $(2) | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call check_input,netlist,$(CHECK_NETLIST)))
$(eval $(call check_input,layout,$(CHECK_LAYOUT)))
$(eval $(call check_input,scan_layout,$(CHECK_SCAN_LAYOUT)))
$(eval $(call check_input,chains,$(CHECK_CHAINS)))
$(eval $(call check_input,sdc,$(CHECK_SDC) $(shell awk '$$1 == "source" {print $$2}' $(CHECK_SDC) 2> /dev/null)))

# netlists of the layouts, and cell models of every threshold flavour
$(CHECKS)/layout/tsu.v: $(CHECKS)/inputs/layout.sha checks/layout_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(CHECK_LAYOUT) LAYOUT_NETLIST=$@ openroad -no_init -exit checks/layout_netlist.tcl > $(@D)/tsu.log 2>&1 \
	  || { tail -20 $(@D)/tsu.log; exit 1; }

$(CHECKS)/scan/tsu.v: $(CHECKS)/inputs/scan_layout.sha checks/layout_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(CHECK_SCAN_LAYOUT) LAYOUT_NETLIST=$@ openroad -no_init -exit checks/layout_netlist.tcl > $(@D)/tsu.log 2>&1 \
	  || { tail -20 $(@D)/tsu.log; exit 1; }

$(CELL_FLAVOURS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --physical $(CELL_MODEL_DIR) $@

# gated flip-flops, on the synthesized and the layout netlist
check-gated: $(CHECKS)/inputs/netlist.sha $(CHECKS)/layout/tsu.v
	python3 checks/gated_flops.py $(CHECK_NETLIST)
	python3 checks/gated_flops.py $(CHECKS)/layout/tsu.v

check-slvt: $(CHECKS)/inputs/layout.sha
	@echo "layout $(CHECK_LAYOUT)"
	python3 checks/slvt_share.py $(CHECK_LAYOUT)

# outputs known from the internal reset on, with no initial state, with data inputs at zero and at X
# $(1) run, $(2) design sources, $(3) plusargs
define fourstate_run
	$(call sim_fourstate,$(2) $(MACRO_MODELS) tests/fourstate/tsu_fourstate_tb.sv $(3),tsu_fourstate_tb,$(CHECKS)/fourstate/$(1).log) \
	  || { grep -v warning $(CHECKS)/fourstate/$(1).log | tail -25; exit 1; }
	@echo "$(1): $$(grep -h 'cycles checked' $(CHECKS)/fourstate/$(1).log)"
endef

check-fourstate: $(CELL_FLAVOURS) $(CHECKS)/inputs/netlist.sha $(CHECKS)/layout/tsu.v
	@mkdir -p $(CHECKS)/fourstate
	$(call fourstate_run,rtl,$(CHECK_RTL))
	$(call fourstate_run,rtl_x_data,$(CHECK_RTL),+x_data)
	$(call fourstate_run,netlist,$(CHECK_NETLIST))
	$(call fourstate_run,netlist_x_data,$(CHECK_NETLIST),+x_data)
	$(call fourstate_run,layout,$(CHECKS)/layout/tsu.v)
	$(call fourstate_run,layout_x_data,$(CHECKS)/layout/tsu.v,+x_data)

# power of the idle and mono runs against stereo full load, standard cells only
CHECKS_POWER = $(CHECKS)/power
CHECKS_POWER_RUNS = workload mono idle
CHECKS_POWER_SOURCES = $(CHECKS)/layout/tsu.v $(MACRO_MODELS) $(CHECK_BENCH)

$(CHECKS_POWER)/%.log: $(CHECKS)/layout/tsu.v $(CELL_FLAVOURS) $(CHECK_BENCH)
	@mkdir -p $(@D)
	$(call sim_bench,$(CHECKS_POWER_SOURCES),tsu_tb,+test=$* $(CHECK_BENCH_ARGS) +period_ns=$(CHECK_PERIOD_NS),$@.new) \
	  || { grep -v warning $@.new | tail -20; exit 1; }
	mv $@.new $@

$(CHECKS_POWER)/%.window: $(CHECKS_POWER)/%.log checks/power.py
	python3 checks/power.py window $< $* --period-ns $(CHECK_PERIOD_NS) --skip $(CHECK_POWER_SKIP) --cycles $(CHECK_POWER_CYCLES) > $@.new
	mv $@.new $@

$(CHECKS_POWER)/%.saif: $(CHECKS_POWER)/%.window
	$(call sim_activity,$(CHECKS_POWER_SOURCES),tsu_tb,+test=$* $(CHECK_BENCH_ARGS) +period_ns=$(CHECK_PERIOD_NS),$(CHECKS_POWER)/$*.activity.log,$@.new,tsu_tb.dut,$<) \
	  || { grep -v warning $(CHECKS_POWER)/$*.activity.log | tail -20; exit 1; }
	mv $@.new $@

$(CHECKS_POWER)/%.pins.saif: $(CHECKS_POWER)/%.saif checks/saif_pins.py
	python3 checks/saif_pins.py $(CHECKS)/layout/tsu.v $< $@.new
	mv $@.new $@

# $(1) pin activity, $(2) report, $(3) instance table
define power_run
	POWER_PLATFORM=$(PLATFORM_DIR) POWER_DESIGN=$(CHECK_LAYOUT) POWER_SPEF=$(CHECK_SPEF) POWER_SDC=$(CHECK_SDC) \
	  POWER_SAIF=$(1) POWER_REPORT=$(2).new POWER_INSTANCES=$(3).new openroad -no_init -exit checks/power.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	mv $(3).new $(3)
	mv $(2).new $(2)
endef

$(CHECKS_POWER)/%.power: $(CHECKS_POWER)/%.pins.saif checks/power.tcl $(CHECKS)/inputs/sdc.sha
	$(call power_run,$<,$@,$(CHECKS_POWER)/$*.instances)

# Flip-flop clock pins alone: the same activity with no toggles at the data pins of every flip-flop.
# Their duty is kept, because the clock pin's internal power depends on the state of D, SI, SE and QN.
$(CHECKS_POWER)/%.clock_pins.saif: $(CHECKS_POWER)/%.saif checks/saif_pins.py
	python3 checks/saif_pins.py --still-pins D,SI,SE,QN $(CHECKS)/layout/tsu.v $< $@.new
	mv $@.new $@

$(CHECKS_POWER)/%.clock_pins.power: $(CHECKS_POWER)/%.clock_pins.saif checks/power.tcl $(CHECKS)/inputs/sdc.sha
	$(call power_run,$<,$@,$(CHECKS_POWER)/$*.clock_pins.instances)

.SECONDARY: $(foreach run,$(CHECKS_POWER_RUNS),$(addprefix $(CHECKS_POWER)/$(run),.log .window .saif .pins.saif .clock_pins.saif))

# the same power by class and unit, in breakdown.csv and breakdown.rst
$(CHECKS_POWER)/breakdown.csv: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_POWER)/$(run).power) checks/power.py
	python3 checks/power.py breakdown $(CHECKS_POWER) $(CHECKS)/layout/tsu.v --period-ns $(CHECK_PERIOD_NS)

check-power: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_POWER)/$(run).power) $(CHECKS_POWER)/breakdown.csv
	@echo "layout $(CHECK_LAYOUT)"
	python3 checks/power.py judge $(CHECKS_POWER)

# the same power by kind, flip-flops split into clock pin and data, in kinds.csv and kinds.rst
$(CHECKS_POWER)/kinds.csv: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_POWER)/$(run).power $(CHECKS_POWER)/$(run).clock_pins.power) \
  checks/power_kinds.py checks/power.py
	python3 checks/power_kinds.py kinds $(CHECKS_POWER) $(CHECKS)/layout/tsu.v

# Clock power spent on loads that change nothing, per clock gate and per register, from every value
# change of the stereo window. The value change file takes about 2 GB, so it is removed once read.
CHECKS_POWER_CHANGES = $(CHECKS_POWER)/workload.vcd

$(CHECKS_POWER)/gate_loads.csv: $(CHECKS_POWER)/workload.window $(CHECKS_POWER)/workload.power $(CHECKS_POWER)/workload.clock_pins.power \
  checks/power_kinds.py checks/power.py
	$(if $(value sim_changes),,$(error the simulator's include defines no sim_changes))
	$(call sim_changes,$(CHECKS_POWER_SOURCES),tsu_tb,+test=workload $(CHECK_BENCH_ARGS) +period_ns=$(CHECK_PERIOD_NS),$(CHECKS_POWER)/workload.changes.log,$(CHECKS_POWER_CHANGES),$<) \
	  || { grep -v warning $(CHECKS_POWER)/workload.changes.log | tail -20; rm -f $(CHECKS_POWER_CHANGES); exit 1; }
	python3 checks/power_kinds.py loads $(CHECKS_POWER) $(CHECKS)/layout/tsu.v $(CHECKS_POWER_CHANGES) $< --period-ns $(CHECK_PERIOD_NS) \
	  || { rm -f $(CHECKS_POWER_CHANGES); exit 1; }
	rm -f $(CHECKS_POWER_CHANGES)

.PHONY: power-kinds
power-kinds: $(CHECKS_POWER)/kinds.csv $(CHECKS_POWER)/gate_loads.csv

# The same runs on the placed layout, before the clock tree, so that RTL changes can be compared
# without the tree's spread from one layout to the next. The clock is ideal and the wires are
# estimated from placement, so the DEF is read rather than the database.
CHECK_PLACED ?= $(BUILD)/detail_place.def
CHECKS_PLACED = $(CHECKS)/power_placed
CHECKS_PLACED_NETLIST = $(CHECKS)/placed/tsu.v
CHECKS_PLACED_SOURCES = $(CHECKS_PLACED_NETLIST) $(MACRO_MODELS) $(CHECK_BENCH)

$(eval $(call check_input,placed,$(CHECK_PLACED)))

$(CHECKS_PLACED_NETLIST): $(CHECKS)/inputs/placed.sha checks/layout_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(CHECK_PLACED) LAYOUT_NETLIST=$@.new openroad -no_init -exit checks/layout_netlist.tcl > $(@D)/tsu.log 2>&1 \
	  || { tail -20 $(@D)/tsu.log; exit 1; }
	mv $@.new $@

$(CHECKS_PLACED)/%.log: $(CHECKS_PLACED_NETLIST) $(CELL_FLAVOURS) $(CHECK_BENCH)
	@mkdir -p $(@D)
	$(call sim_bench,$(CHECKS_PLACED_SOURCES),tsu_tb,+test=$* $(CHECK_BENCH_ARGS) +period_ns=$(CHECK_PERIOD_NS),$@.new) \
	  || { grep -v warning $@.new | tail -20; exit 1; }
	mv $@.new $@

$(CHECKS_PLACED)/%.window: $(CHECKS_PLACED)/%.log checks/power.py
	python3 checks/power.py window $< $* --period-ns $(CHECK_PERIOD_NS) --skip $(CHECK_POWER_SKIP) --cycles $(CHECK_POWER_CYCLES) > $@.new
	mv $@.new $@

$(CHECKS_PLACED)/%.saif: $(CHECKS_PLACED)/%.window
	$(call sim_activity,$(CHECKS_PLACED_SOURCES),tsu_tb,+test=$* $(CHECK_BENCH_ARGS) +period_ns=$(CHECK_PERIOD_NS),$(CHECKS_PLACED)/$*.activity.log,$@.new,tsu_tb.dut,$<) \
	  || { grep -v warning $(CHECKS_PLACED)/$*.activity.log | tail -20; exit 1; }
	mv $@.new $@

$(CHECKS_PLACED)/%.pins.saif: $(CHECKS_PLACED)/%.saif checks/saif_pins.py
	python3 checks/saif_pins.py $(CHECKS_PLACED_NETLIST) $< $@.new
	mv $@.new $@

$(CHECKS_PLACED)/%.clock_pins.saif: $(CHECKS_PLACED)/%.saif checks/saif_pins.py
	python3 checks/saif_pins.py --still-pins D,SI,SE,QN $(CHECKS_PLACED_NETLIST) $< $@.new
	mv $@.new $@

# $(1) pin activity, $(2) report, $(3) instance table
define placed_power_run
	POWER_PLATFORM=$(PLATFORM_DIR) POWER_DESIGN=$(CHECK_PLACED) POWER_SDC=$(CHECK_SDC) \
	  POWER_SAIF=$(1) POWER_REPORT=$(2).new POWER_INSTANCES=$(3).new openroad -no_init -exit checks/power.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	mv $(3).new $(3)
	mv $(2).new $(2)
endef

$(CHECKS_PLACED)/%.power: $(CHECKS_PLACED)/%.pins.saif checks/power.tcl $(CHECKS)/inputs/placed.sha $(CHECKS)/inputs/sdc.sha
	$(call placed_power_run,$<,$@,$(CHECKS_PLACED)/$*.instances)

$(CHECKS_PLACED)/%.clock_pins.power: $(CHECKS_PLACED)/%.clock_pins.saif checks/power.tcl $(CHECKS)/inputs/placed.sha $(CHECKS)/inputs/sdc.sha
	$(call placed_power_run,$<,$@,$(CHECKS_PLACED)/$*.clock_pins.instances)

.SECONDARY: $(foreach run,$(CHECKS_POWER_RUNS),$(addprefix $(CHECKS_PLACED)/$(run),.log .window .saif .pins.saif .clock_pins.saif))

$(CHECKS_PLACED)/kinds.csv: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_PLACED)/$(run).power $(CHECKS_PLACED)/$(run).clock_pins.power) \
  checks/power_kinds.py checks/power.py
	python3 checks/power_kinds.py kinds $(CHECKS_PLACED) $(CHECKS_PLACED_NETLIST) > $(CHECKS_PLACED)/kinds.log 2>&1 \
	  || { cat $(CHECKS_PLACED)/kinds.log; exit 1; }

.PHONY: power-placed
power-placed: $(CHECKS_PLACED)/kinds.csv
	@echo "layout $(CHECK_PLACED), ideal clock, wires estimated from placement"
	python3 checks/power.py figures $(CHECKS_PLACED)
	@awk '/^Standard cells by kind/ {shown = 1} shown {print} shown && /^=/ && ++rules == 3 {exit}' $(CHECKS_PLACED)/kinds.rst

# scan shift through every chain
check-scan: $(CHECKS)/scan/tsu.v $(CHECKS)/inputs/chains.sha $(CELL_FLAVOURS)
	python3 checks/scan_shift.py --count $(CHECK_CHAIN_COUNT) $(CHECKS)/scan/tsu.v $(CHECK_CHAINS) $(CHECKS)/scan/chains.table
	$(call sim_bench,$(CHECKS)/scan/tsu.v $(MACRO_MODELS) checks/scan_shift_tb.sv,scan_shift_tb,+chains=$(CHECKS)/scan/chains.table,$(CHECKS)/scan/shift.log) \
	  || { grep -v warning $(CHECKS)/scan/shift.log | tail -25; exit 1; }
	@grep -q "SCAN PASS" $(CHECKS)/scan/shift.log
	@grep "bits right" $(CHECKS)/scan/shift.log | head -4
	@grep -h "SCAN PASS" $(CHECKS)/scan/shift.log

# every check seen to fail on a bad input
CHECKS_SELFTEST = $(CHECKS)/selftest

# power of a four-cell layout, $(1) its extracted wires, $(2) report
power_small = POWER_PLATFORM=$(PLATFORM_DIR) POWER_DESIGN=tests/checks/power_spef/layout.def POWER_SDC=tests/checks/power_spef/clock.sdc \
  POWER_SAIF=tests/checks/power_spef/activity.saif POWER_SPEF=tests/checks/power_spef/$(1) POWER_REPORT=$(2) openroad -no_init -exit checks/power.tcl

# power of the same layout placed, with wires estimated, $(1) layout, $(2) report
power_estimated = POWER_PLATFORM=$(PLATFORM_DIR) POWER_DESIGN=$(1) POWER_SDC=tests/checks/power_spef/clock.sdc \
  POWER_SAIF=tests/checks/power_spef/activity.saif POWER_REPORT=$(2) openroad -no_init -exit checks/power.tcl

# $(1) what, $(2) command that must fail, $(3) text that its output must hold
define expect_failure
	@if ( $(2) ) > $(CHECKS_SELFTEST)/last.log 2>&1; then \
	  echo "selftest: $(1) passed but must fail"; cat $(CHECKS_SELFTEST)/last.log; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECKS_SELFTEST)/last.log $(4); then \
	  echo "selftest: $(1) failed for another reason than '$(3)'"; grep -v warning $(CHECKS_SELFTEST)/last.log $(4) | tail -5; exit 1; \
	else \
	  echo "selftest: $(1) fails as it must: $$(grep -h -m1 -e '$(3)' $(CHECKS_SELFTEST)/last.log $(4))"; \
	fi
endef

check-selftest: $(CELL_FLAVOURS)
	@mkdir -p $(CHECKS_SELFTEST)/noreset
	python3 checks/gated_flops.py tests/checks/gated.v
	$(call expect_failure,gated flops below the limit,python3 checks/gated_flops.py tests/checks/ungated.v,is below)
	$(call expect_failure,gated flops behind a gate tied open,python3 checks/gated_flops.py tests/checks/gated_tied.v,ENA tied to 1)
	python3 checks/gated_flops.py --min-pct 80 tests/checks/gated_spare.v
	$(call expect_failure,gated flops with a memory behind a gate tied open,python3 checks/gated_flops.py tests/checks/gated_macro_tied.v,memory_gate: ENA tied to 1)
	$(call expect_failure,gated flops without flip-flops,python3 checks/gated_flops.py tests/checks/no_flops.v,no flip-flops)
	$(call expect_failure,gated flops on an unreadable netlist,python3 checks/gated_flops.py tests/checks/broken.v,bad connection list)
	$(call expect_failure,gated flops on a missing netlist,python3 checks/gated_flops.py $(CHECKS_SELFTEST)/none.v,no such file)
	python3 checks/slvt_share.py tests/checks/gated.v
	$(call expect_failure,SLVT share above the limit,python3 checks/slvt_share.py tests/checks/slvt_heavy.def,is above)
	$(call expect_failure,SLVT share on an unreadable DEF,python3 checks/slvt_share.py tests/checks/broken.def,COMPONENTS gives)
	$(call expect_failure,SLVT share on a missing layout,python3 checks/slvt_share.py $(CHECKS_SELFTEST)/none.def,no such file)
	$(call expect_failure,power above the limits,python3 checks/power.py judge tests/checks/power_high,power: FAIL)
	$(call expect_failure,power with a run missing,python3 checks/power.py judge $(CHECKS_SELFTEST)/none,missing input)
	$(call expect_failure,power window of a failed bench run,python3 checks/power.py window tests/checks/bench_failed.log workload,did not pass)
	python3 checks/power.py breakdown tests/checks/power_split tests/checks/power_split/layout.v --csv $(CHECKS_SELFTEST)/power_split.csv --rst $(CHECKS_SELFTEST)/power_split.rst > $(CHECKS_SELFTEST)/power_split.log
	$(call expect_failure,power breakdown of an unreadable instance table,python3 checks/power.py breakdown tests/checks/power_split_broken tests/checks/power_split/layout.v --csv $(CHECKS_SELFTEST)/power_broken.csv --rst $(CHECKS_SELFTEST)/power_broken.rst,unparsed line)
	$(call expect_failure,power breakdown that misses part of the design,python3 checks/power.py breakdown tests/checks/power_split_short tests/checks/power_split/layout.v --csv $(CHECKS_SELFTEST)/power_short.csv --rst $(CHECKS_SELFTEST)/power_short.rst,add up to)
	$(call expect_failure,power breakdown with a cell of an unknown threshold voltage,python3 checks/power.py breakdown tests/checks/power_split_flavour tests/checks/power_split_flavour/layout.v --csv $(CHECKS_SELFTEST)/power_flavour.csv --rst $(CHECKS_SELFTEST)/power_flavour.rst,of no threshold voltage)
	python3 checks/power_kinds.py kinds tests/checks/power_kinds tests/checks/power_kinds/layout.v --runs workload --csv $(CHECKS_SELFTEST)/power_kinds.csv --rst $(CHECKS_SELFTEST)/power_kinds.rst > $(CHECKS_SELFTEST)/power_kinds.log
	$(call expect_failure,power kinds that miss part of the design,python3 checks/power_kinds.py kinds tests/checks/power_kinds_short tests/checks/power_kinds/layout.v --clock-pins tests/checks/power_kinds --runs workload --csv $(CHECKS_SELFTEST)/kinds_short.csv --rst $(CHECKS_SELFTEST)/kinds_short.rst,add up to)
	$(call expect_failure,power kinds of an unreadable instance table,python3 checks/power_kinds.py kinds tests/checks/power_kinds_broken tests/checks/power_kinds/layout.v --clock-pins tests/checks/power_kinds --runs workload --csv $(CHECKS_SELFTEST)/kinds_broken.csv --rst $(CHECKS_SELFTEST)/kinds_broken.rst,unparsed line)
	$(call expect_failure,power kinds with a run missing,python3 checks/power_kinds.py kinds tests/checks/power_kinds tests/checks/power_kinds/layout.v --runs workload mono --csv $(CHECKS_SELFTEST)/kinds_mono.csv --rst $(CHECKS_SELFTEST)/kinds_mono.rst,missing input)
	python3 checks/power_kinds.py loads tests/checks/power_kinds tests/checks/power_kinds/layout.v tests/checks/power_kinds/workload.vcd tests/checks/power_kinds/workload.window --period-ns 1 \
	  --gates-csv $(CHECKS_SELFTEST)/gate_loads.csv --registers-csv $(CHECKS_SELFTEST)/register_loads.csv --rst $(CHECKS_SELFTEST)/loads.rst > $(CHECKS_SELFTEST)/loads.log
	$(call expect_failure,gate loads of value changes that stop inside the window,python3 checks/power_kinds.py loads tests/checks/power_kinds tests/checks/power_kinds/layout.v tests/checks/power_kinds_short/workload.vcd tests/checks/power_kinds/workload.window --period-ns 1 --gates-csv $(CHECKS_SELFTEST)/loads_short.csv --registers-csv $(CHECKS_SELFTEST)/loads_short_registers.csv --rst $(CHECKS_SELFTEST)/loads_short.rst,where the window holds)
	$(call power_small,layout.spef,$(CHECKS_SELFTEST)/power_small.power) > $(CHECKS_SELFTEST)/power_small.log 2>&1 \
	  || { tail -5 $(CHECKS_SELFTEST)/power_small.log; exit 1; }
	$(call expect_failure,power with the wires of another layout,$(call power_small,other.spef,$(CHECKS_SELFTEST)/power_other.power),have no parasitics)
	$(call power_estimated,tests/checks/power_placed/layout.def,$(CHECKS_SELFTEST)/power_placed.power) > $(CHECKS_SELFTEST)/power_placed.log 2>&1 \
	  || { tail -5 $(CHECKS_SELFTEST)/power_placed.log; exit 1; }
	@grep -q "^wires estimated from placement" $(CHECKS_SELFTEST)/power_placed.power
	$(call expect_failure,power estimated on a layout that is not placed,$(call power_estimated,tests/checks/power_spef/layout.def,$(CHECKS_SELFTEST)/power_unplaced.power),are not placed)
	$(call expect_failure,placed power with a run missing,python3 checks/power.py figures tests/checks/power_kinds,missing input)
	$(call expect_failure,placed power of a layout that the bench cannot run,$(MAKE) --no-print-directory power-placed BUILD=$(CHECKS_SELFTEST)/placed CHECK_PLACED=tests/checks/power_placed/layout.def CELL_FLAVOURS=$(CELL_FLAVOURS),power_placed/workload.log] Error)
	sed 's/\.d *( *rst_n *)/.d (1'"'"'b1)/' rtl/tsu.sv > $(CHECKS_SELFTEST)/noreset/tsu.sv
	@! cmp -s rtl/tsu.sv $(CHECKS_SELFTEST)/noreset/tsu.sv || { echo "selftest: no reset input found to remove in rtl/tsu.sv"; exit 1; }
	$(call expect_failure,four-state with the reset input removed,$(call sim_fourstate,$(SIM_NO_ASSERT) $(filter-out rtl/tsu.sv,$(CHECK_RTL)) $(CHECKS_SELFTEST)/noreset/tsu.sv $(MACRO_MODELS) tests/fourstate/tsu_fourstate_tb.sv,tsu_fourstate_tb,$(CHECKS_SELFTEST)/noreset/run.log),FOURSTATE FAIL,$(CHECKS_SELFTEST)/noreset/run.log)
	python3 checks/scan_shift.py --count 2 tests/checks/scan_pair.v tests/checks/scan_pair_chains.txt $(CHECKS_SELFTEST)/scan_good.table
	@$(call sim_bench,tests/checks/scan_pair.v checks/scan_shift_tb.sv,scan_shift_tb,+chains=$(CHECKS_SELFTEST)/scan_good.table,$(CHECKS_SELFTEST)/scan_good.log)
	@grep "SCAN PASS" $(CHECKS_SELFTEST)/scan_good.log
	$(call expect_failure,scan chain definitions that miss a flip-flop,python3 checks/scan_shift.py --count 2 tests/checks/scan_pair.v tests/checks/scan_pair_short.txt $(CHECKS_SELFTEST)/scan_short.table,in no chain)
	$(call expect_failure,scan chain definitions out of order,python3 checks/scan_shift.py --count 2 tests/checks/scan_pair.v tests/checks/scan_pair_swapped.txt $(CHECKS_SELFTEST)/scan_swapped.table,stage 0 is first.a in the netlist)
	$(call expect_failure,scan chain definitions with a stage of the wrong polarity,python3 checks/scan_shift.py --count 2 tests/checks/scan_pair.v tests/checks/scan_pair_flipped.txt $(CHECKS_SELFTEST)/scan_flipped.table,takes the true value)
	$(call expect_failure,scan shift through a chain of the wrong length,$(call sim_bench,tests/checks/scan_pair.v checks/scan_shift_tb.sv,scan_shift_tb,+chains=tests/checks/scan_pair_long.table,$(CHECKS_SELFTEST)/scan_long.log),SCAN FAIL,$(CHECKS_SELFTEST)/scan_long.log)
	$(call expect_failure,scan shift with the wrong polarity at scan_out,$(call sim_bench,tests/checks/scan_pair.v checks/scan_shift_tb.sv,scan_shift_tb,+chains=tests/checks/scan_pair_polarity.table,$(CHECKS_SELFTEST)/scan_polarity.log),SCAN FAIL,$(CHECKS_SELFTEST)/scan_polarity.log)
	$(call expect_failure,scan shift without chain definitions,python3 checks/scan_shift.py tests/checks/scan_pair.v $(CHECKS_SELFTEST)/none.txt $(CHECKS_SELFTEST)/none.table,missing chain definitions)
	python3 checks/test_own_checks.py
	@echo "selftest: every check fails on its bad input"
