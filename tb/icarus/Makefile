SHELL := /bin/bash
ROOT := ../..
BUILD := $(ROOT)/build/icarus

CORE_RTL := $(sort $(wildcard $(ROOT)/rtl/core/*.v))
SHELL_RTL := $(sort $(wildcard $(ROOT)/rtl/shell/*.v))
FPGA_CELLS := $(sort $(wildcard $(ROOT)/rtl/cells/fpga/*.v))
ECP5_MODELS := $(filter-out %/DP16KD.v,$(sort $(wildcard $(ROOT)/tb/ecp5/*.v)))

# the real bridge replaces the stub once it exists
ifneq ($(wildcard $(ROOT)/rtl/shell/host_bridge.v),)
SHELL_RTL := $(filter-out $(ROOT)/rtl/shell/host_bridge_stub.v,$(SHELL_RTL))
endif

TB := top_x_check.v x_watch.v
MODELS := $(ECP5_MODELS) $(BUILD)/DP16KD.v
SIM := $(BUILD)/top_x_check.vvp
BAD_SIM := $(BUILD)/bad/top_x_check.vvp
BAD_ROUTER := $(BUILD)/bad/reg_router.v

.PHONY: test bad build clean

build: $(SIM)

# Icarus rejects the block RAM model's write-mode localparams, which are used
# above their declaration, so it compiles a copy with them moved up.
$(BUILD)/DP16KD.v: $(ROOT)/tb/ecp5/DP16KD.v
	@mkdir -p $(BUILD)
	awk 'NR == FNR { if (/localparam (REGISTERED|THROUGH|BEFORE)_/) moved = moved $$0 "\n"; next } \
	    /localparam (REGISTERED|THROUGH|BEFORE)_/ { next } { print } \
	    /localparam WIDTH_B =/ { printf "%s", moved }' $< $< > $@
	[ "$$(diff $< $@ | grep -c '^>')" = 6 ]

$(SIM): $(TB) $(CORE_RTL) $(SHELL_RTL) $(FPGA_CELLS) $(MODELS)
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(TB) $(SHELL_RTL) $(CORE_RTL) $(FPGA_CELLS) $(MODELS) > $(BUILD)/build.log 2>&1 \
	    || { tail -30 $(BUILD)/build.log; exit 1; }

test: $(SIM)
	timeout 600 vvp -n $(SIM) > $(BUILD)/test.txt 2>&1; status=$$?; \
	cat $(BUILD)/test.txt; \
	[ $$status = 0 ] && grep -qx PASS $(BUILD)/test.txt && ! grep -qx FAIL $(BUILD)/test.txt

# the router state loses its reset and must be reported unknown
$(BAD_ROUTER): $(ROOT)/rtl/shell/reg_router.v
	@mkdir -p $(dir $@)
	sed '0,/state <= IDLE;/{/state <= IDLE;/d}' $< > $@
	[ "$$(diff $< $@ | grep -c '^<')" = 1 ]

$(BAD_SIM): $(TB) $(CORE_RTL) $(SHELL_RTL) $(FPGA_CELLS) $(MODELS) $(BAD_ROUTER)
	iverilog -g2012 -o $@ $(TB) $(filter-out %/reg_router.v,$(SHELL_RTL)) $(BAD_ROUTER) \
	    $(CORE_RTL) $(FPGA_CELLS) $(MODELS) > $(BUILD)/bad/build.log 2>&1 \
	    || { tail -30 $(BUILD)/bad/build.log; exit 1; }

bad: $(BAD_SIM)
	timeout 600 vvp -n $(BAD_SIM) > $(BUILD)/bad/test.txt 2>&1; status=$$?; \
	cat $(BUILD)/bad/test.txt; \
	if [ $$status != 0 ] && grep -qx FAIL $(BUILD)/bad/test.txt \
	        && grep -q 'unknown  router state' $(BUILD)/bad/test.txt; then \
	    echo "bad: the router state without reset was reported"; \
	else \
	    echo "bad: the router state without reset went unreported"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
