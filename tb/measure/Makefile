SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/measure/tb
RTL ?= $(ROOT)/rtl/core
MODEL ?= $(ROOT)/model

VERILATOR_FLAGS := --cc --exe --build -j 2 -Wno-fatal -Wno-DECLFILENAME --x-assign unique --x-initial unique -O2 \
    -CFLAGS "-std=c++17 -O2 -I$(abspath .) -I$(MODEL)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

FREQUENCY_SIM := $(BUILD)/frequency/Vrx_frequency
DISRUPTION_SIM := $(BUILD)/disruption/Vrx_disruption
APS_SIM := $(BUILD)/aps/Vrx_aps

# unit:part:seed
RUNS := frequency:short:1 frequency:full:1 disruption:main:1 disruption:long:2 aps:holds:1 aps:random:3

WRONG_CHECKS := frequency:short:reset-values frequency:short:model frequency:short:line-rate \
    frequency:short:restart frequency:short:range-rule frequency:short:los-flag \
    frequency:full:reset-gate frequency:full:gate-wrap \
    disruption:main:reset-values disruption:main:model disruption:main:events disruption:main:event-stamps \
    disruption:long:long-duration disruption:long:total-saturates disruption:long:time-wrap \
    aps:holds:reset-values aps:holds:model aps:holds:change-event aps:holds:after-hold \
    aps:random:model aps:random:change-event

.PHONY: test bad long build clean

build: $(FREQUENCY_SIM) $(DISRUPTION_SIM) $(APS_SIM)

$(FREQUENCY_SIM): frequency_tb.cpp bench.h $(RTL)/rx_frequency.v $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module rx_frequency -Mdir $(dir $@) $(RTL)/rx_frequency.v \
	    $(abspath frequency_tb.cpp) $(MODEL)/otn_model.cpp > $(dir $@)build.txt 2>&1 \
	    || { tail -30 $(dir $@)build.txt; exit 1; }

$(DISRUPTION_SIM): disruption_tb.cpp bench.h $(RTL)/rx_disruption.v $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module rx_disruption -Mdir $(dir $@) $(RTL)/rx_disruption.v \
	    $(abspath disruption_tb.cpp) $(MODEL)/otn_model.cpp > $(dir $@)build.txt 2>&1 \
	    || { tail -30 $(dir $@)build.txt; exit 1; }

$(APS_SIM): aps_tb.cpp bench.h $(RTL)/rx_aps.v $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module rx_aps -Mdir $(dir $@) $(RTL)/rx_aps.v \
	    $(abspath aps_tb.cpp) $(MODEL)/otn_model.cpp > $(dir $@)build.txt 2>&1 \
	    || { tail -30 $(dir $@)build.txt; exit 1; }

test: build
	@rm -f $(BUILD)/summary.txt
	@for run in $(RUNS); do \
	    IFS=: read -r unit part seed <<< "$$run"; \
	    sim=$(BUILD)/$$unit/Vrx_$$unit; log=$(BUILD)/$${unit}_$$part.txt; \
	    echo "== $$unit $$part, seed $$seed"; \
	    timeout 900 $$sim +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed --part=$$part > $$log 2>&1; \
	    status=$$?; cat $$log; \
	    last=$$(tail -n 1 $$log); \
	    if [[ "$$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
	        echo "$${BASH_REMATCH[1]} $${BASH_REMATCH[2]}" >> $(BUILD)/summary.txt; \
	        if [ $$status -ne 0 ] && [ "$${BASH_REMATCH[2]}" = 0 ]; then echo "0 1" >> $(BUILD)/summary.txt; fi; \
	    else \
	        echo "run ended without a summary line (exit $$status)"; echo "0 1" >> $(BUILD)/summary.txt; \
	    fi; \
	done
	@awk '{p += $$1; f += $$2} END {printf "%d passed, %d failed\n", p, f; exit f != 0}' $(BUILD)/summary.txt

# a disruption held for 2^32 + 4,321 clocks that TIME counts one by one, about 8 minutes
long: $(DISRUPTION_SIM)
	timeout 3600 $(DISRUPTION_SIM) +verilator+rand+reset+2 +verilator+seed+3 --part=real | tee $(BUILD)/disruption_real.txt
	@tail -n 1 $(BUILD)/disruption_real.txt | grep -q "^1 passed, 0 failed$$"

# each check with a wrong expectation must fail its part, after the note that names it
bad: build
	@status=0; for entry in $(WRONG_CHECKS); do \
	    IFS=: read -r unit part check <<< "$$entry"; \
	    out=$(BUILD)/bad_$${unit}_$$check.txt; \
	    if TB_WRONG_CHECK=$$check timeout 900 $(BUILD)/$$unit/Vrx_$$unit --part=$$part --bad-expectation \
	        > $$out 2>&1; then \
	        echo "FAIL $$unit $$check passed with a wrong expectation"; status=1; \
	    elif grep -q "given to the check '$$check'" $$out && grep -q "^ERROR.*$$check" $$out; then \
	        echo "PASS $$unit $$check fails with a wrong expectation"; \
	    else echo "FAIL $$unit $$check: no error of the check after its wrong expectation"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
