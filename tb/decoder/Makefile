SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tb_decoder
MODEL := $(ROOT)/model

# lane latency P in clocks, from the decoder section of the specification
DECODER_P ?= 2

ASIC_CELLS := $(ROOT)/rtl/cells/asic
FPGA_CELLS := $(ROOT)/rtl/cells/fpga
ECP5_MODELS := $(ROOT)/tb/ecp5
LANE_RTL ?= $(ROOT)/rtl/core

VERILATOR_FLAGS := --cc --exe --build -j 2 --top-module rs_decoder_lane -Wno-fatal -Wno-DECLFILENAME \
    --x-assign unique --x-initial unique -O2 -CFLAGS "-std=c++17 -O2 -I$(MODEL)"
SOURCES := $(abspath decoder_tb.cpp) $(MODEL)/otn_model.cpp

RUN_ARGS := +verilator+rand+reset+2 $(if $(DECODER_P),+P=$(DECODER_P))

.PHONY: test test-bad build clean inverse inverse-bad schedule schedule-bad

build: $(BUILD)/asic/Vrs_decoder_lane $(BUILD)/fpga/Vrs_decoder_lane

$(BUILD)/asic/Vrs_decoder_lane: decoder_tb.cpp $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h $(wildcard $(LANE_RTL)/*.v $(ASIC_CELLS)/*.v)
	@test -f $(LANE_RTL)/rs_decoder_lane.v || { echo "rs_decoder_lane.v not found in $(LANE_RTL)"; exit 1; }
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/asic -y $(LANE_RTL) -y $(ASIC_CELLS) \
	    $(LANE_RTL)/rs_decoder_lane.v $(SOURCES) > $(BUILD)/asic.build.txt 2>&1 || { tail -30 $(BUILD)/asic.build.txt; exit 1; }

$(BUILD)/fpga/Vrs_decoder_lane: decoder_tb.cpp $(MODEL)/otn_model.cpp $(MODEL)/otn_model.h $(wildcard $(LANE_RTL)/*.v $(FPGA_CELLS)/*.v $(ECP5_MODELS)/*.v)
	@test -f $(LANE_RTL)/rs_decoder_lane.v || { echo "rs_decoder_lane.v not found in $(LANE_RTL)"; exit 1; }
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/fpga -y $(LANE_RTL) -y $(FPGA_CELLS) -y $(ECP5_MODELS) \
	    $(LANE_RTL)/rs_decoder_lane.v $(SOURCES) > $(BUILD)/fpga.build.txt 2>&1 || { tail -30 $(BUILD)/fpga.build.txt; exit 1; }

# asic cells with two random fills of the x state, then the fpga cells
test: build inverse schedule
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@for run in "asic 1" "asic 2" "fpga 3"; do \
	    set -- $$run; \
	    echo "== $$1 cells, seed $$2"; \
	    $(BUILD)/$$1/Vrs_decoder_lane $(RUN_ARGS) +verilator+seed+$$2 +seed=$$2 > $(BUILD)/$$1-$$2.txt 2>&1; \
	    status=$$?; \
	    cat $(BUILD)/$$1-$$2.txt; \
	    last=$$(tail -n 1 $(BUILD)/$$1-$$2.txt); \
	    if [[ "$$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
	        echo "$${BASH_REMATCH[1]} $${BASH_REMATCH[2]}" >> $(BUILD)/summary.txt; \
	        if [ $$status -ne 0 ] && [ "$${BASH_REMATCH[2]}" = 0 ]; then echo "0 1" >> $(BUILD)/summary.txt; fi; \
	    else \
	        echo "run ended without a summary line (exit $$status)"; echo "0 1" >> $(BUILD)/summary.txt; \
	    fi; \
	done
	@awk '{p += $$1; f += $$2} END {printf "%d passed, %d failed\n", p, f; exit f != 0}' $(BUILD)/summary.txt

# every check must fail once on a wrong expectation
test-bad: $(BUILD)/asic/Vrs_decoder_lane
	@$(BUILD)/asic/Vrs_decoder_lane $(RUN_ARGS) +verilator+seed+1 +seed=1 +bad > $(BUILD)/bad.txt 2>&1; \
	grep -E " (pass|FAIL) " $(BUILD)/bad.txt; \
	last=$$(tail -n 1 $(BUILD)/bad.txt); echo "$$last"; \
	if [[ "$$last" =~ ^0\ passed,\ [1-9][0-9]*\ failed$$ ]]; then echo "every check failed on the wrong expectations"; \
	else echo "a check passed on a wrong expectation"; exit 1; fi

# icarus runs: $(1) is the program, $(2) its arguments, and the log must end in
# "$(3) passed, $(4) failed"
define icarus_run
	@timeout 300 vvp -n $(1) $(2) > $(1).txt 2>&1; status=$$?; cat $(1).txt; last=$$(tail -n 1 $(1).txt); \
	if [ $$status -ne 0 ] || [ "$$last" != "$(3) passed, $(4) failed" ]; then \
	    echo "$(1): the run did not end in $(3) passed, $(4) failed"; exit 1; fi
endef

# gf inverter against a^254 for all 256 inputs
$(BUILD)/icarus/gf_inverse: gf_inverse_tb.v $(LANE_RTL)/gf_inverse.v
	@mkdir -p $(@D)
	iverilog -g2005 -o $@ gf_inverse_tb.v $(LANE_RTL)/gf_inverse.v

inverse: $(BUILD)/icarus/gf_inverse
	$(call icarus_run,$<,,2,0)

# the same test on a copy with one bit of the return basis change flipped
inverse-bad: gf_inverse_tb.v $(LANE_RTL)/gf_inverse.v
	@mkdir -p $(BUILD)/icarus/bad
	sed 's/FROM_COMPOSITE = 64.hfa/FROM_COMPOSITE = 64'"'"'hfb/' $(LANE_RTL)/gf_inverse.v > $(BUILD)/icarus/bad/gf_inverse.v
	@! cmp -s $(LANE_RTL)/gf_inverse.v $(BUILD)/icarus/bad/gf_inverse.v || { echo "inverse-bad: the fault was not planted"; exit 1; }
	iverilog -g2005 -o $(BUILD)/icarus/bad/gf_inverse gf_inverse_tb.v $(BUILD)/icarus/bad/gf_inverse.v
	$(call icarus_run,$(BUILD)/icarus/bad/gf_inverse,,0,2)

# lane schedule with valid on every clock, then a misaligned start
$(BUILD)/icarus/lane_schedule: lane_schedule_tb.v $(wildcard $(LANE_RTL)/*.v $(ASIC_CELLS)/*.v)
	@mkdir -p $(@D)
	iverilog -g2005 -o $@ -y $(LANE_RTL) -y $(ASIC_CELLS) lane_schedule_tb.v

schedule: $(BUILD)/icarus/lane_schedule
	$(call icarus_run,$<,,6,0)

schedule-bad: $(BUILD)/icarus/lane_schedule
	$(call icarus_run,$<,+bad,0,6)

clean:
	rm -rf $(BUILD)
