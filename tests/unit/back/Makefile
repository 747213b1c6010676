# unit tests of the plane cache and the descriptor output

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/back/unit
VERILATOR ?= verilator
JOBS ?= 2

RTL := $(addprefix $(ROOT)/rtl/,clock_gate.sv sram_1p_256x128.sv tsu_plane_cache.sv tsu_tri_out.sv)
MODELS := $(addprefix $(ROOT)/tb/models/,ICGx1_ASAP7_75t_R.sv fakeram_256x128.sv)
SOURCES := $(MODELS) $(RTL) tb_back.sv

LANE_COUNTS := 1 2 3
MUTATIONS := 1 2 3 4

.PHONY: all run lint lint-top mutate clean

all: lint run mutate

lint:
	for lanes in $(LANE_COUNTS); do \
	  $(VERILATOR) --lint-only -Wall -GLANES=$$lanes $(MODELS) $(RTL) --top-module tsu_plane_cache || exit 1; \
	  $(VERILATOR) --lint-only -Wall -GLANES=$$lanes -GWRITE_DEPTH=6 $(MODELS) $(RTL) --top-module tsu_plane_cache || exit 1; \
	  $(VERILATOR) --lint-only -Wall -GLANES=$$lanes $(MODELS) $(RTL) --top-module tsu_tri_out || exit 1; \
	done
	$(VERILATOR) --lint-only -Wall $(MODELS) $(RTL) --top-module sram_1p_256x128

# the whole block, once every unit is in rtl/
lint-top:
	for lanes in $(LANE_COUNTS); do \
	  $(VERILATOR) --lint-only -Wall -GLANES=$$lanes -y $(ROOT)/rtl -y $(ROOT)/tb/models \
	    $(ROOT)/rtl/tsu.sv --top-module tsu || exit 1; \
	done

$(BUILD)/lanes%/tb_back: $(SOURCES)
	mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -GLANES=$* \
	  --top-module tb_back --Mdir $(BUILD)/lanes$* -o tb_back $(SOURCES) > $(BUILD)/lanes$*/build.log

# a deeper write queue, two lanes
$(BUILD)/depth6/tb_back: $(SOURCES)
	mkdir -p $(BUILD)/depth6
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -GLANES=2 -GWRITE_DEPTH=6 \
	  --top-module tb_back --Mdir $(BUILD)/depth6 -o tb_back $(SOURCES) > $(BUILD)/depth6/build.log

run: $(foreach n,$(LANE_COUNTS),$(BUILD)/lanes$(n)/tb_back) $(BUILD)/depth6/tb_back
	for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/lanes$$lanes/tb_back +seed=1 || exit 1; \
	done
	$(BUILD)/depth6/tb_back +seed=1

# every mutation must make the testbench fail
mutate: $(BUILD)/lanes2/tb_back
	for m in $(MUTATIONS); do \
	  if $(BUILD)/lanes2/tb_back +seed=1 +mutate=$$m > $(BUILD)/mutate$$m.log 2>&1; then \
	    echo "mutation $$m not detected"; exit 1; \
	  else \
	    echo "mutation $$m detected: $$(grep -m1 ERROR $(BUILD)/mutate$$m.log)"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
