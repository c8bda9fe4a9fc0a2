PYTHON ?= python3
ROOT := ../..
SIMULATOR := $(ROOT)/build/tb_top/ethernet/tb_top_sim
JOBS ?= 4
SEED ?= 1
RUN := $(PYTHON) run_e2e.py --simulator $(SIMULATOR) --jobs $(JOBS) --seed $(SEED)

.PHONY: ci all bad server

# the CI set, every test and every test with a wrong expectation
ci: server
	$(RUN) --set ci

all: server
	$(RUN) --set all

bad: server
	$(RUN) --set all --bad

# the Ethernet build of the top-level testbench, which the runner only checks for
server:
	$(MAKE) -C $(ROOT)/tb/top ../../build/tb_top/ethernet/tb_top_sim
