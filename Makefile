SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3

BUILD := build
TOP := otn_fpga_top
SEED ?= 4
LPF := fpga/otn_fpga_top.lpf

CORE_RTL := $(sort $(wildcard rtl/core/*.v))
SHELL_RTL := $(sort $(wildcard rtl/shell/*.v))
ASIC_CELLS := $(sort $(wildcard rtl/cells/asic/*.v))
FPGA_CELLS := $(sort $(wildcard rtl/cells/fpga/*.v))
ECP5_MODELS := $(sort $(wildcard tb/ecp5/*.v))

# the real bridge replaces the stub once it exists
ifneq ($(wildcard rtl/shell/host_bridge.v),)
SHELL_RTL := $(filter-out rtl/shell/host_bridge_stub.v,$(SHELL_RTL))
endif

FPGA_RTL := $(FPGA_CELLS) $(CORE_RTL) $(SHELL_RTL)

# compiler cache of the top-level simulators (tb/top/Makefile), set here so that
# the copies of the planted faults share it
export CCACHE_DIR ?= $(abspath $(BUILD)/ccache)
ifndef CCACHE_BASEDIR
CCACHE_BASEDIR := $(shell $(PYTHON) -c \
    'import os; print(os.path.commonpath([os.getcwd(), os.path.realpath("$(BUILD)")]))')
endif
export CCACHE_BASEDIR

.PHONY: FORCE unit-stat test lint host-test host-e2e host-e2e-all model-test decoder-tb bridge-tb trace-tb gate-tb tti-tb cells-tb pm-tb measure-tb aligner-tb regmap-tb flop-invariants tb-build tb synth pack pins crossings resets faults faults-pins faults-sim \
        icarus icarus-bad netlist netlist-bad model mac-rx-equiv pnr pnr-seeds long coverage release release-summary-test ci-stages ci-chains clean

CI_STAGES := lint host-test release-summary-test model-test decoder-tb bridge-tb trace-tb gate-tb tti-tb cells-tb pm-tb measure-tb aligner-tb regmap-tb mac-rx-equiv flop-invariants tb-build tb host-e2e icarus synth pack pins crossings resets faults-pins faults-sim

test: $(CI_STAGES)
	@echo "make test: every stage passed"

# the stage list that .ci/run and the release run take
ci-stages:
	@echo $(CI_STAGES)

# the same stages as chains that .ci/run starts side by side, one a line;
# a chain written after "stage>" starts once that stage has ended
ci-chains:
	@echo "synth"
	@echo "synth>pack"
	@echo "synth>pins,faults-pins"
	@echo "synth>crossings,resets"
	@echo "faults-sim"
	@echo "tb-build"
	@echo "tb-build>tb"
	@echo "tb-build>host-e2e"
	@echo "lint,host-test,release-summary-test,model-test,decoder-tb,bridge-tb,trace-tb"
	@echo "gate-tb,cells-tb"
	@echo "tti-tb,regmap-tb,flop-invariants"
	@echo "icarus"
	@echo "aligner-tb"
	@echo "pm-tb,mac-rx-equiv,measure-tb"

# lint

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module otn_core \
	    $(ASIC_CELLS) $(CORE_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) \
	    $(ECP5_MODELS) $(FPGA_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module otn_core \
	    -GPM_PERIOD_LONGEST=400000000 -GPM_PERIOD_RESET=400000000 $(ASIC_CELLS) $(CORE_RTL)
	@echo "lint: core with ASIC cells (also at a longest PM period of 400,000,000) and FPGA top with ECP5 models are clean"

# host program: unit tests against the protocol fake and the raw transport test,
# each seen failing on a wrong expectation, and the register table against the
# specification's tables

host-test:
	PYTHONPATH=host $(PYTHON) -m unittest discover -s host/tests -t host
	$(PYTHON) host/tests/run_bad.py
	$(PYTHON) scripts/check_regmap.py
	$(PYTHON) scripts/check_regmap.py --self-test

# otnctl against the simulated top level, after the top-level build (the CI set;
# make release runs every test and every test with a wrong expectation)

host-e2e:
	$(MAKE) -C host/e2e ci

host-e2e-all:
	$(MAKE) -C host/e2e all bad

# simulation

model-test:
	$(MAKE) -C model test

decoder-tb:
	$(MAKE) -C tb/decoder test

bridge-tb:
	$(MAKE) -C tb/bridge test

trace-tb:
	$(MAKE) -C tb/trace test

gate-tb:
	$(MAKE) -C tb/gate test

tti-tb:
	$(MAKE) -C tb/tti test

cells-tb:
	$(MAKE) -C tb/cells test

pm-tb:
	$(MAKE) -C tb/pm test

measure-tb:
	$(MAKE) -C tb/measure test

aligner-tb:
	$(MAKE) -C tb/aligner test

regmap-tb:
	$(MAKE) -C tb/regmap test

# the six top-level simulators side by side, which the top-level runs and the
# end-to-end tests wait for
tb-build:
	$(MAKE) -C tb/top -j 6 build asic-build

tb:
	$(MAKE) -C tb/top -j 6 test

long:
	$(MAKE) -C tb/top long
	$(MAKE) -C tb/measure long

# four-state run of the top after reset, and the same run with a planted reset fault
icarus:
	$(MAKE) -C tb/icarus test

icarus-bad:
	$(MAKE) -C tb/icarus bad

# implementation

# stage.py decides from the content of the inputs, so make always asks it
$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/stage.py synth --in $(FPGA_RTL) fpga/synth.tcl \
	    --out $@ $(BUILD)/synth/stat.txt -- \
	    env RTL_FILES="$(FPGA_RTL)" TOP=$(TOP) OUT=$(BUILD)/synth \
	    yosys -q -l $(BUILD)/synth/yosys.log -c fpga/synth.tcl

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_synth.py --self-test
	$(PYTHON) scripts/check_synth.py --flat $(BUILD)/synth/stat.txt --json $< --log $(BUILD)/synth/yosys.log

# resources of every unit, from a run that keeps the hierarchy
unit-stat:
	@mkdir -p $(BUILD)/units
	env RTL_FILES="$(FPGA_RTL)" TOP=$(TOP) OUT=$(BUILD)/units \
	    yosys -q -l $(BUILD)/units/yosys.log -c fpga/synth_units.tcl
	$(PYTHON) scripts/check_synth.py --log $(BUILD)/units/yosys.log
	$(PYTHON) scripts/check_synth.py $(BUILD)/units/stat_units.txt

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(LPF) \
	    --pack-only --log $(BUILD)/synth/pack.log
	@! grep -E "Warning: .*(does not exist|ignoring)" $(BUILD)/synth/pack.log \
	    || { echo "pack: a constraint was ignored"; exit 1; }
	@echo "pack: nextpnr packed the design with the committed constraints"

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py --json $< --lpf $(LPF)
	$(PYTHON) scripts/check_pins.py --self-test

crossings: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_crossings.py --json $<
	$(PYTHON) scripts/check_crossings.py --self-test

resets: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_resets.py --json $<
	$(PYTHON) scripts/check_resets.py --self-test

faults:
	$(PYTHON) scripts/plant_faults.py run

# the same rows in two parts for CI: those of the pin check need the synthesis,
# the others start at once
faults-pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/plant_faults.py run --check pins

faults-sim:
	$(PYTHON) scripts/plant_faults.py run --skip-check pins

# scenarios on the synthesized netlist, outside CI

$(BUILD)/netlist/$(TOP).v: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/netlist
	yosys -q -p "read_json $<; write_verilog -noattr $@"

netlist: $(BUILD)/netlist/$(TOP).v
	$(MAKE) -C tb/netlist test

netlist-bad: $(BUILD)/netlist/$(TOP).v
	$(MAKE) -C tb/netlist bad

pnr: $(BUILD)/synth/$(TOP).json
	scripts/run_pnr.sh $(SEED)

pnr-seeds: $(BUILD)/synth/$(TOP).json
	@jobs=""; for seed in 1 2 3 4; do scripts/run_pnr.sh $$seed & jobs="$$jobs $$!"; done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || echo "pnr-seeds: a seed failed, see build/pnr-*/status.txt"; exit $$status

# model checking, outside CI

model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C modelcheck

# the receive MAC write side proved equal to its reference by induction, and
# three planted faults that must fail the proof
mac-rx-equiv:
	scripts/mac_rx_equiv.sh

flop-invariants:
	scripts/flop_invariants.sh

# line coverage over the unit and top-level testbenches, about 7 minutes
COVERAGE := $(BUILD)/coverage
COVERAGE_BENCHES := tb/top tb/decoder tb/bridge tb/trace tb/gate tb/cells

coverage:
	$(PYTHON) scripts/coverage_report.py --self-test
	rm -rf $(COVERAGE)/*/data $(COVERAGE)/merged.dat $(COVERAGE)/merged.info
	@failed=""; \
	for bench in $(COVERAGE_BENCHES); do \
	    $(MAKE) -C $$bench coverage || failed="$$failed $$bench"; \
	done; \
	data=$$(find $(COVERAGE) -path '*/data/*.dat' | sort); \
	echo "coverage: merging $$(echo $$data | wc -w) counts files"; \
	{ verilator_coverage --write $(COVERAGE)/merged.dat $$data \
	    && verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat; } || failed="$$failed merge"; \
	$(PYTHON) scripts/coverage_report.py --data $(COVERAGE)/merged.dat | tee $(COVERAGE)/report.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed report"; \
	if [ -n "$$failed" ]; then echo "coverage: failed in$$failed"; exit 1; fi

# every CI stage, the long runs, the netlist scenarios, coverage and four seeds,
# from a clean checkout; the record is build/release/summary.md
release:
	scripts/release.sh

# the release summary on the synthetic runs of tests/cases/release_summary
release-summary-test:
	$(PYTHON) scripts/release_summary.py --self-test

clean:
	rm -rf $(BUILD)/synth $(BUILD)/netlist $(BUILD)/pnr-* $(BUILD)/stamps
