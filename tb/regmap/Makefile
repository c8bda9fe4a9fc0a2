SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/regmap
PYTHON ?= python3
CORE_RTL := $(sort $(wildcard $(ROOT)/rtl/core/*.v))
ASIC_CELLS := $(sort $(wildcard $(ROOT)/rtl/cells/asic/*.v))
REGMAP := $(ROOT)/host/otnctl/regmap.json

VERILATOR_FLAGS := --cc --exe --build -j 2 --top-module otn_core -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -O2 -CFLAGS "-std=c++17 -O2" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

# the specification's figures for a 400 MHz core clock
FAST_FIGURES := -GPM_PERIOD_LONGEST=400000000 -GPM_PERIOD_RESET=400000000 \
    -GLOF_CLOCKS=1200000 -GLOM_CLOCKS=1200000 \
    -CFLAGS -DPM_PERIOD_LONGEST=400000000 -CFLAGS -DPM_PERIOD_RESET=400000000

PROTOTYPE_SIM := $(BUILD)/prototype/Votn_core
FAST_SIM := $(BUILD)/fast/Votn_core
TABLE := $(BUILD)/table.txt

# build:seed
RUNS := prototype:1 fast:2

WRONG_CHECKS := windows time-counting latency stored-values live-values unmapped ring

.PHONY: test bad build clean

build: $(PROTOTYPE_SIM) $(FAST_SIM) $(TABLE)

$(TABLE): $(REGMAP) table.py
	@mkdir -p $(BUILD)
	$(PYTHON) table.py $(REGMAP) > $@

$(PROTOTYPE_SIM): regmap_tb.cpp $(CORE_RTL) $(ASIC_CELLS)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) $(ASIC_CELLS) $(CORE_RTL) $(abspath regmap_tb.cpp) \
	    > $(dir $@)build.txt 2>&1 || { tail -30 $(dir $@)build.txt; exit 1; }

$(FAST_SIM): regmap_tb.cpp $(CORE_RTL) $(ASIC_CELLS)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(FAST_FIGURES) -Mdir $(dir $@) $(ASIC_CELLS) $(CORE_RTL) $(abspath regmap_tb.cpp) \
	    > $(dir $@)build.txt 2>&1 || { tail -30 $(dir $@)build.txt; exit 1; }

test: build
	@rm -f $(BUILD)/summary.txt
	@for run in $(RUNS); do \
	    name=$${run%%:*}; seed=$${run#*:}; log=$(BUILD)/$$name.txt; \
	    echo "== $$name, seed $$seed"; \
	    timeout 600 $(BUILD)/$$name/Votn_core +verilator+rand+reset+2 +verilator+seed+$$seed --table=$(TABLE) \
	        > $$log 2>&1; status=$$?; \
	    cat $$log; \
	    last=$$(tail -n 1 $$log); \
	    if [[ "$$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
	        echo "$${BASH_REMATCH[1]} $${BASH_REMATCH[2]}" >> $(BUILD)/summary.txt; \
	        if [ $$status -ne 0 ] && [ "$${BASH_REMATCH[2]}" = 0 ]; then echo "0 1" >> $(BUILD)/summary.txt; fi; \
	    else \
	        echo "run ended without a summary line (exit $$status)"; echo "0 1" >> $(BUILD)/summary.txt; \
	    fi; \
	done
	@awk '{p += $$1; f += $$2} END {printf "%d passed, %d failed\n", p, f; exit f != 0}' $(BUILD)/summary.txt

# each check given a wrong expectation must fail, after the note that names it
bad: build
	@status=0; for check in $(WRONG_CHECKS); do \
	    if TB_WRONG_CHECK=$$check timeout 600 $(PROTOTYPE_SIM) --table=$(TABLE) --bad-expectation \
	        > $(BUILD)/bad_$$check.txt 2>&1; then \
	        echo "FAIL $$check passed with a wrong expectation"; status=1; \
	    elif grep -q "given to the check '$$check'" $(BUILD)/bad_$$check.txt && grep -q "^ERROR.*$$check" $(BUILD)/bad_$$check.txt; then \
	        echo "PASS $$check fails with a wrong expectation"; \
	    else echo "FAIL $$check: no error of the check after its wrong expectation"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
