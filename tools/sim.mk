ifndef SIM_MK
SIM_MK = 1

SIM_THREADS ?= 1

# kit cell models with renamed copies for the other thresholds, timing checks off
SIM_CELLS = $(foreach file,$(CELL_MODELS),-v $(file)) -nospecify

SIM_BASE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# leaves out the design's assertions, for runs on designs broken on purpose
SIM_NO_ASSERT = --no-assert

# four-state run from X
# $(1) sources, $(2) top, $(3) log
define sim_fourstate
	$(SIM_BASE) $(1) $(SIM_CELLS) --top $(2) > $(3) 2>&1
endef

# Flip-flops start from a random state and memories from zero, so that power sees no X.
# The seed is fixed, so the run that finds the window and the run that records activity agree.
SIM_START = -initreg random:1 --x-initial 0

# bench run
# $(1) sources, $(2) top, $(3) plusargs, $(4) log
define sim_bench
	$(SIM_BASE) $(1) $(SIM_CELLS) --top $(2) $(SIM_START) $(3) > $(4) 2>&1
endef

# bench run with net activity of one window in SAIF, stopped at the window's end; that stop
# gives a failing exit code, so the status file tells it from a failed run
# $(1) sources, $(2) top, $(3) plusargs, $(4) log, $(5) SAIF, $(6) scope, $(7) file with the window's start and end in ps
define sim_activity
	read window_start window_end < $(7); \
	$(SIM_BASE) $(1) $(SIM_CELLS) --top $(2) $(SIM_START) $(3) \
	  --activity $(5) --activity-scope $(6) --activity-from $$window_start -timeout $$window_end \
	  --status $(4).status --status-ended > $(4) 2>&1 \
	  || grep -q '^timeout' $(4).status
endef

# bench run with every value change in VCD, stopped at the window's end; that stop gives a failing
# exit code, so the status file tells it from a failed run
# $(1) sources, $(2) top, $(3) plusargs, $(4) log, $(5) VCD, $(6) file with the window's start and end in ps
define sim_changes
	read window_start window_end < $(6); \
	$(SIM_BASE) $(1) $(SIM_CELLS) --top $(2) $(SIM_START) $(3) -vcd $(5) -timeout $$window_end \
	  --status $(4).status --status-ended > $(4) 2>&1 \
	  || grep -q '^timeout' $(4).status
endef

endif
