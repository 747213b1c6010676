# unit tests of the arithmetic library, setup and planes against model/

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/arith/unit
VERILATOR ?= verilator
PYTHON ?= python3
JOBS ?= 2
COUNT ?= 50000
TRIANGLES ?= 20000
SEED ?= 1

MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
LIBRARY := $(addprefix $(ROOT)/rtl/,tsu_pkg.sv clock_gate.sv recip_seed.sv fp_mul.sv fp_add_round.sv fp_add.sv \
           fp_from_int.sv fp_snap.sv tsu_recip.sv)
SETUP := $(addprefix $(ROOT)/rtl/,tsu_setup.sv tsu_planes.sv)
VFLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl

# every mutation must make a testbench fail
MUTATIONS := mul_ties add_sticky snap_range setup_tiles planes_negate
mutation_mul_ties := fp_mul.sv@@round_up    = guard & (sticky | frac[0]);@@round_up    = guard;
mutation_add_sticky := fp_add.sv@@small_shifted[0] | lost@@small_shifted[0]
mutation_snap_range := fp_snap.sv@@round_up && (trunc_1_q@@!round_up && (trunc_1_q
mutation_setup_tiles := tsu_setup.sv@@tile_right  = clip_right ?@@tile_right  = clip_left ?
mutation_planes_negate := tsu_planes.sv@@(valid_q[T_MUL1 + 1] && late_dy1_nonzero_q) || @@

.PHONY: all lint seed vectors run broken mutate mutation clean

all: lint seed run broken mutate

lint:
	for top in fp_mul fp_add fp_snap recip_seed tsu_recip tsu_setup tsu_planes; do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -I$(ROOT)/rtl $(MODELS) $(LIBRARY) $(SETUP) --top-module $$top || exit 1; \
	done
	for width in 25 51; do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -I$(ROOT)/rtl $(MODELS) $(LIBRARY) --top-module fp_from_int -GW=$$width || exit 1; \
	done

seed:
	$(PYTHON) gen_recip_seed.py --check $(ROOT)/rtl/recip_seed.sv

$(BUILD)/vectors/mul.hex: gen_vectors.py $(ROOT)/model/fp32.py
	$(PYTHON) gen_vectors.py --out $(BUILD)/vectors --count $(COUNT) --seed $(SEED)

$(BUILD)/tri.hex: gen_tri_vectors.py $(ROOT)/model/fp32.py $(ROOT)/model/tsu_model.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_tri_vectors.py --out $@ --count $(TRIANGLES) --seed $(SEED)

vectors: $(BUILD)/vectors/mul.hex $(BUILD)/tri.hex

$(BUILD)/arith/tb_arith: $(MODELS) $(LIBRARY) tb_arith_port.sv tb_arith.sv
	mkdir -p $(BUILD)/arith
	$(VERILATOR) $(VFLAGS) --top-module tb_arith --Mdir $(BUILD)/arith -o tb_arith $^ > $(BUILD)/arith/build.log

$(BUILD)/tri/tb_tri: $(MODELS) $(LIBRARY) $(SETUP) tb_tri.sv
	mkdir -p $(BUILD)/tri
	$(VERILATOR) $(VFLAGS) --top-module tb_tri --Mdir $(BUILD)/tri -o tb_tri $^ > $(BUILD)/tri/build.log

run: vectors $(BUILD)/arith/tb_arith $(BUILD)/tri/tb_tri
	$(BUILD)/arith/tb_arith +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) +hold=20
	$(BUILD)/arith/tb_arith +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) +hold=0
	$(BUILD)/tri/tb_tri +vectors=$(BUILD)/tri.hex +verilator+seed+$(SEED) +hold=20 +gap=50
	$(BUILD)/tri/tb_tri +vectors=$(BUILD)/tri.hex +verilator+seed+$(SEED) +hold=0 +gap=0

# a wrong expected value must be reported
broken: $(BUILD)/arith/tb_arith $(BUILD)/tri/tb_tri
	for unit in mul add snap recip i2f; do \
	  $(PYTHON) gen_vectors.py --out $(BUILD)/broken_$$unit --count 2000 --break $$unit > /dev/null || exit 1; \
	  if $(BUILD)/arith/tb_arith +vectors=$(BUILD)/broken_$$unit > $(BUILD)/broken_$$unit.log 2>&1; then \
	    echo "broken $$unit vector not detected"; exit 1; \
	  else \
	    echo "broken $$unit vector detected: $$(grep -m1 ERROR $(BUILD)/broken_$$unit.log)"; \
	  fi; \
	done
	$(PYTHON) gen_tri_vectors.py --out $(BUILD)/broken_tri.hex --count 2000 --break > /dev/null
	if $(BUILD)/tri/tb_tri +vectors=$(BUILD)/broken_tri.hex > $(BUILD)/broken_tri.log 2>&1; then \
	  echo "broken plane word not detected"; exit 1; \
	else \
	  echo "broken plane word detected: $$(grep -m1 ERROR $(BUILD)/broken_tri.log)"; \
	fi

# each mutation edits one copied source file, rebuilds both testbenches and expects a failure
mutate: vectors
	for m in $(MUTATIONS); do \
	  $(MAKE) --no-print-directory mutation MUTATION=$$m || exit 1; \
	done

mutation:
	rm -rf $(BUILD)/mutation/$(MUTATION)
	mkdir -p $(BUILD)/mutation/$(MUTATION)/rtl
	cp $(LIBRARY) $(SETUP) $(BUILD)/mutation/$(MUTATION)/rtl/
	$(PYTHON) mutate.py $(BUILD)/mutation/$(MUTATION)/rtl '$(mutation_$(MUTATION))'
	cd $(BUILD)/mutation/$(MUTATION) && \
	  $(VERILATOR) $(VFLAGS) -Irtl --top-module tb_arith --Mdir arith -o tb_arith $(MODELS) \
	    $(addprefix rtl/,$(notdir $(LIBRARY))) $(CURDIR)/tb_arith_port.sv $(CURDIR)/tb_arith.sv > build_arith.log && \
	  $(VERILATOR) $(VFLAGS) -Irtl --top-module tb_tri --Mdir tri -o tb_tri $(MODELS) \
	    $(addprefix rtl/,$(notdir $(LIBRARY) $(SETUP))) $(CURDIR)/tb_tri.sv > build_tri.log
	if $(BUILD)/mutation/$(MUTATION)/arith/tb_arith +vectors=$(BUILD)/vectors > $(BUILD)/mutation/$(MUTATION)/arith.log 2>&1 && \
	   $(BUILD)/mutation/$(MUTATION)/tri/tb_tri +vectors=$(BUILD)/tri.hex > $(BUILD)/mutation/$(MUTATION)/tri.log 2>&1; then \
	  echo "mutation $(MUTATION) not detected"; exit 1; \
	else \
	  echo "mutation $(MUTATION) detected: $$(grep -h -m1 ERROR $(BUILD)/mutation/$(MUTATION)/*.log | head -1)"; \
	fi

clean:
	rm -rf $(BUILD)
