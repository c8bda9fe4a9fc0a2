BUILD := $(abspath ../../build/bridge)
RTL := ../../rtl/shell/host_bridge.v ../../rtl/shell/mac_rx.v ../../rtl/shell/mac_tx.v \
       ../../rtl/shell/mac_crc32.v ../../rtl/shell/mac_core_crossing.v ../../rtl/shell/mac_mdio.v \
       ../../rtl/shell/reset_sync.v ../../rtl/cells/asic/cell_sram_2p.v
SYNC := ../../rtl/shell/sync_bit.v
# the shared ECP5 models, and a second IDDRX1F that pairs Q1 with the
# previous rising edge, which the receive MAC must also accept
SHARED_MODELS := ../ecp5/IDDRX1F.v ../ecp5/ODDRX1F.v
LATE_MODELS := IDDRX1F.v ODDRX1F.v
# the simulations take a synchronizer model whose first flop can take a
# rising input a clock late, bit by bit
SYNC_MODEL := sync_bit.v
SOURCES := bridge_tb.v bridge_tests.vh $(SHARED_MODELS) $(LATE_MODELS) $(SYNC_MODEL) $(RTL)

test: $(BUILD)/early.log $(BUILD)/late.log lint
	@grep -h "passed, .* failed" $(BUILD)/early.log $(BUILD)/late.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/early.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/late.log

$(BUILD)/early.log: $(SOURCES)
	@mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $(BUILD)/early.vvp -s bridge_tb bridge_tb.v $(SHARED_MODELS) $(SYNC_MODEL) $(RTL)
	vvp -n $(BUILD)/early.vvp > $@ || true
	@tail -1 $@

$(BUILD)/late.log: $(SOURCES)
	@mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -DLATE_PAIRING -o $(BUILD)/late.vvp -s bridge_tb bridge_tb.v $(LATE_MODELS) $(SYNC_MODEL) $(RTL)
	vvp -n $(BUILD)/late.vvp > $@ || true
	@tail -1 $@

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module host_bridge $(SHARED_MODELS) $(SYNC) $(RTL)

clean:
	rm -rf $(BUILD)

.PHONY: test lint clean

# line coverage, outside CI: both pairings of the test target, built by
# Verilator with timing
ROOT := $(abspath ../..)
include $(ROOT)/tb/coverage/coverage.mk

COVERAGE := $(ROOT)/build/coverage/bridge
COVERAGE_DATA := $(COVERAGE)/data

$(COVERAGE)/early/Vbridge_tb: $(SOURCES)
	@mkdir -p $(@D)
	verilator $(COVERAGE_TIMING_FLAGS) $(COVERAGE_VERILOG_2005) --top-module bridge_tb -Mdir $(@D) \
	    $(abspath bridge_tb.v $(SHARED_MODELS) $(SYNC_MODEL) $(RTL)) > $(@D)/build.txt 2>&1 || { tail -30 $(@D)/build.txt; exit 1; }

$(COVERAGE)/late/Vbridge_tb: $(SOURCES)
	@mkdir -p $(@D)
	verilator $(COVERAGE_TIMING_FLAGS) $(COVERAGE_VERILOG_2005) -DLATE_PAIRING --top-module bridge_tb -Mdir $(@D) \
	    $(abspath bridge_tb.v $(LATE_MODELS) $(SYNC_MODEL) $(RTL)) > $(@D)/build.txt 2>&1 || { tail -30 $(@D)/build.txt; exit 1; }

coverage-build: $(COVERAGE)/early/Vbridge_tb $(COVERAGE)/late/Vbridge_tb

coverage: coverage-build
	@rm -rf $(COVERAGE_DATA)
	@mkdir -p $(COVERAGE_DATA)
	@failed=0; \
	for pairing in early late; do \
	    log=$(COVERAGE)/$$pairing.txt; \
	    $(COVERAGE)/$$pairing/Vbridge_tb +verilator+coverage+file+$(COVERAGE_DATA)/$$pairing.dat > $$log 2>&1; \
	    echo "exit $$?" >> $$log; \
	    ( $(call coverage_check,$$log) ) || failed=$$((failed + 1)); \
	done; \
	runs=$$(ls $(COVERAGE_DATA) | grep -c '\.dat$$'); \
	echo "bridge coverage: $$failed runs failed, $$runs of 2 runs wrote their counts"; \
	[ $$failed -eq 0 ] && [ $$runs -eq 2 ]

.PHONY: coverage coverage-build
