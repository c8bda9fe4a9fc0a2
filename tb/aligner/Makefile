SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/aligner
MODEL := $(ROOT)/model
CORE_RTL := $(sort $(wildcard $(ROOT)/rtl/core/*.v))
ASIC_CELLS := $(sort $(wildcard $(ROOT)/rtl/cells/asic/*.v))

VERILATOR_FLAGS := --cc --exe --build -j 2 --top-module otn_core -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -O2 -CFLAGS "-std=c++17 -O2 -I$(MODEL)" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

SEEDS := 1 2

.PHONY: test build clean

build: $(BUILD)/Votn_core

$(BUILD)/Votn_core: core_tb.cpp $(CORE_RTL) $(ASIC_CELLS) $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(CORE_RTL) $(ASIC_CELLS) $(abspath core_tb.cpp) \
	    $(MODEL)/otn_model.cpp > $(BUILD)/build.txt 2>&1 || { tail -30 $(BUILD)/build.txt; exit 1; }

test: build
	@rm -f $(BUILD)/summary.txt
	@for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    timeout 300 $(BUILD)/Votn_core +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	        > $(BUILD)/seed-$$seed.txt 2>&1; status=$$?; \
	    cat $(BUILD)/seed-$$seed.txt; \
	    last=$$(tail -n 1 $(BUILD)/seed-$$seed.txt); \
	    if [[ "$$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
	        echo "$${BASH_REMATCH[1]} $${BASH_REMATCH[2]}" >> $(BUILD)/summary.txt; \
	        if [ $$status -ne 0 ] && [ "$${BASH_REMATCH[2]}" = 0 ]; then echo "0 1" >> $(BUILD)/summary.txt; fi; \
	    else \
	        echo "run ended without a summary line (exit $$status)"; echo "0 1" >> $(BUILD)/summary.txt; \
	    fi; \
	done
	@awk '{p += $$1; f += $$2} END {printf "aligner: %d passed, %d failed\n", p, f; exit f != 0 || p == 0}' $(BUILD)/summary.txt

clean:
	rm -rf $(BUILD)
