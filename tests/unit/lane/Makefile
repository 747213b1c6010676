# unit tests of the view lane

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/unit
VERILATOR ?= verilator
PYTHON ?= python3
# extra module folder, searched after rtl/ (empty for the full library)
LIBRARY ?=

LANE_SETS := 2:0 2:1 1:0 3:0 3:2
SEEDS := 1 2 3
HOLDS := 0 20

LIBRARY_FLAG := $(if $(LIBRARY),--library $(LIBRARY))
LINT_SEARCH := -y $(ROOT)/rtl $(if $(LIBRARY),-y $(LIBRARY)) -y $(ROOT)/tb/models

.PHONY: all lint run rate clean

all: lint run rate

lint:
	for set in $(LANE_SETS); do \
	  $(VERILATOR) --lint-only -Wall $(LINT_SEARCH) -GLANES=$${set%:*} -GLANE=$${set#*:} \
	    $(ROOT)/rtl/tsu_pkg.sv $(ROOT)/rtl/tsu_lane.sv --top-module tsu_lane || exit 1; \
	done

run:
	for set in $(LANE_SETS); do \
	  for seed in $(SEEDS); do \
	    for hold in $(HOLDS); do \
	      $(PYTHON) run_lane.py $(LIBRARY_FLAG) --build $(BUILD) --lanes $${set%:*} --lane $${set#*:} \
	        --seed $$seed --hold $$hold || exit 1; \
	    done; \
	  done; \
	done

# strips of one new vertex per triangle-view leave one result every four cycles
rate:
	for set in $(LANE_SETS); do \
	  $(PYTHON) run_lane.py $(LIBRARY_FLAG) --build $(BUILD) --lanes $${set%:*} --lane $${set#*:} --back-to-back || exit 1; \
	done

clean:
	rm -rf $(BUILD)
