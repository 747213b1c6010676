ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/front/unit
VERILATOR ?= verilator
JOBS ?= 2

RTL := $(addprefix $(ROOT)/rtl/,clock_gate.sv sync_2ff.sv sram_2p_128x64.sv \
       tsu_ingress.sv tsu_pos_buffer.sv tsu_config.sv tsu_dispatch.sv)
MODELS := $(addprefix $(ROOT)/tb/models/,ICGx1_ASAP7_75t_R.sv fakeregfile_128x64.sv)
SOURCES := $(MODELS) $(RTL) tb_front.sv

LANE_COUNTS := 1 2 3
MUTATIONS := 1 2 3 4

.PHONY: all run lint mutate clean

all: lint run mutate

lint:
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module tsu_dispatch
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module tsu_ingress
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module tsu_pos_buffer
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module tsu_config
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module sync_2ff
	for lanes in 1 3; do \
	  $(VERILATOR) --lint-only -Wall -GLANES=$$lanes -I$(ROOT)/rtl $(MODELS) $(RTL) --top-module tsu_dispatch || exit 1; \
	done

$(BUILD)/lanes%/tb_front: $(SOURCES) Makefile
	mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -GLANES=$* \
	  --x-initial unique --x-assign unique \
	  --top-module tb_front --Mdir $(BUILD)/lanes$* -o tb_front $(SOURCES) > $(BUILD)/lanes$*/build.log

run: $(foreach n,$(LANE_COUNTS),$(BUILD)/lanes$(n)/tb_front)
	for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/lanes$$lanes/tb_front +seed=1 +verilator+rand+reset+2 || exit 1; \
	done

# every mutation must make the testbench fail
mutate: $(BUILD)/lanes2/tb_front
	for m in $(MUTATIONS); do \
	  if $(BUILD)/lanes2/tb_front +seed=1 +verilator+rand+reset+2 +mutate=$$m > $(BUILD)/mutate$$m.log 2>&1; then \
	    echo "mutation $$m not detected"; exit 1; \
	  else \
	    echo "mutation $$m detected: $$(grep -m1 ERROR $(BUILD)/mutate$$m.log)"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
