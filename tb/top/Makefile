SHELL := /bin/bash
ROOT := ../..
BUILD := $(ROOT)/build/tb_top
PYTHON ?= python3

CORE_RTL := $(sort $(wildcard $(ROOT)/rtl/core/*.v))
SHELL_RTL := $(sort $(wildcard $(ROOT)/rtl/shell/*.v))
FPGA_CELLS := $(sort $(wildcard $(ROOT)/rtl/cells/fpga/*.v))
ECP5_MODELS := $(sort $(wildcard $(ROOT)/tb/ecp5/*.v))

# the real bridge replaces the stub once it exists
ifneq ($(wildcard $(ROOT)/rtl/shell/host_bridge.v),)
SHELL_RTL := $(filter-out $(ROOT)/rtl/shell/host_bridge_stub.v,$(SHELL_RTL))
endif

# the probes of the measurement unit's ports once it exists
ifneq ($(wildcard $(ROOT)/rtl/core/rx_measure.v),)
MEASURE_DEFINE := -DTB_MEASURE
endif

MODEL := $(ROOT)/model/otn_model.cpp
HARNESS := harness.cpp procedures.cpp line.cpp tx_check.cpp rx_check.cpp pm_check.cpp measure_check.cpp ethernet.cpp phy.cpp \
    log.cpp dpi.cpp \
    scenarios.cpp $(sort $(wildcard scenarios_*.cpp)) server.cpp
HEADERS := harness.h scenarios.h measure.h $(ROOT)/model/otn_model.h

# Verilator's compiles go through ccache where it is installed. Paths below the
# common root of the checkout and its build folder are taken relative to the
# obj folder, so that the copies of the planted faults, laid out alike, find the
# entries of the main build.
CCACHE := $(shell command -v ccache)
export CCACHE_DIR ?= $(abspath $(ROOT)/build/ccache)
ifndef CCACHE_BASEDIR
CCACHE_BASEDIR := $(shell cd $(ROOT) && $(PYTHON) -c \
    'import os; print(os.path.commonpath([os.getcwd(), os.path.realpath("build")]))')
endif
export CCACHE_BASEDIR
CACHED := $(if $(CCACHE),OBJCACHE=ccache)

# ccache keys on the locale, and Python sets LC_CTYPE for the programs it starts,
# so the compiles run without locale settings whoever starts them
unexport LANG LC_ALL LC_CTYPE LC_MESSAGES

# Verilator by default joins its C++ into one file a build job. Kept apart, a
# planted one-line change recompiles a file or two and ccache serves the rest.
VERILATOR_FLAGS := --cc --exe --build -j 2 --output-groups 0 -Wno-fatal -Wno-lint -Wno-style -DOTN_TB_HARNESS $(MEASURE_DEFINE) \
    -CFLAGS "-O2 -std=c++17 -I$(abspath .) -I$(abspath $(ROOT)/model)" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

TOP_SIM := $(BUILD)/top/tb_top_sim
ETHERNET_SIM := $(BUILD)/ethernet/tb_top_sim
TX_SIM := $(BUILD)/tx_core/tx_core_sim
ECP5_SIM := $(BUILD)/ecp5/ecp5_check_sim

# registers through RGMII frames, and at the router port where an access must
# fall on a given core clock
CI_SCENARIOS := dr5_rx_line_reset dr5_tx_line_reset first_clock_access core_reset \
    shell_core_reset reset_button_router phy_reset_length tti_change_clear training_one_pass \
    tti_read_placement lane_total_addresses
ETHERNET_SCENARIOS := ethernet_registers bridge_reset clean_loop drift_stalls codeword_errors dr3_syndrome \
    dr1_cable_pull dr4_drain lane_training host_reset_los injection_accounting oof_threshold \
    bip_mask overhead_template burst_accounting register_map shell_core_reset_host reset_button \
    rgmii_rx_reset mac_clock_reset mdio_registers tti_capture clear_in_injection bridge_replay bridge_fifo_full \
    offset_200ppm offset_fast_limit offset_beyond_margin offset_cable_pull payload_errors mfas_errors tti_bad_mfas
LONG_SCENARIOS := soak lof_alarm rates offset_200ppm_long

# tandem-connection BIP-8, at the router port where a request must fall on a given clock
TCM_SCENARIOS := tcm_counted_reset tcm_snapshot_rows tcm_select_change tcm_live_changes
TCM_ETHERNET_SCENARIOS := tcm_clean tcm_masks tcm_not_generated tcm_status tcm_cable_pull tcm_clear tcm_miscorrection \
    tcm_status_pull tcm_injector_masks
CI_SCENARIOS += $(TCM_SCENARIOS)
ETHERNET_SCENARIOS += $(TCM_ETHERNET_SCENARIOS)

# the defect and PM registers on a clean loop with a short period
PM_SMOKE_SCENARIOS := pm_smoke
ETHERNET_SCENARIOS += $(PM_SMOKE_SCENARIOS)
PM_SMOKE_WRONG_CHECKS := reset-values period-range seconds-advance sm-pm-defects ltc-defects latch record-header \
    record-frames record-codewords record-seconds record-blocks

# defects and PM records against the model, with DEFECTS polled at the router port
PM_SCENARIOS := pm_clean pm_ais pm_oci pm_lck pm_iae pm_maintenance_accounting pm_template_defects pm_deg \
    pm_cable_pull pm_select_period pm_behind pm_core_reset pm_tim pm_tim_hold pm_lom \
    pm_close_placement
CI_SCENARIOS += $(PM_SCENARIOS)
# the records read through RGMII frames, with no defect polls
PM_ETHERNET_SCENARIOS := pm_clean
ETHERNET_SCENARIOS += $(PM_ETHERNET_SCENARIOS)
PM_FOLLOW_CHECKS := records defects pm-seconds
PM_WRONG_CHECKS := $(addprefix pm_clean:,$(PM_FOLLOW_CHECKS) records-seen clean-defects period-range changes-read) \
    $(foreach s,pm_ais pm_oci pm_lck,$(s):maintenance-defects $(s):far-end-zero $(s):near-end-seconds) \
    pm_iae:iae-defects pm_iae:iae-blocks pm_maintenance_accounting:no-mismatch \
    pm_maintenance_accounting:bip-balance pm_maintenance_accounting:run-injected \
    pm_template_defects:template-defects pm_deg:deg-raised pm_deg:deg-cleared pm_cable_pull:pull-latch \
    pm_cable_pull:pull-interval pm_cable_pull:latches pm_select_period:monitored-bits \
    pm_select_period:period-change pm_behind:lost-records pm_behind:read-rule pm_core_reset:first-clock \
    pm_core_reset:reset-values pm_core_reset:reset-records pm_tim:tim-matched pm_tim:tim-mismatched \
    pm_tim:tim-action pm_tim:tim-off pm_tim_hold:trace-accepted pm_tim_hold:tsf-ends pm_tim_hold:tim-held \
    pm_lom:lom-raised pm_lom:lom-cleared pm_close_placement:placed-requests pm_close_placement:report-closes \
    pm_close_placement:period-placed

# delay, disruption and protection measurements against the model, through
# RGMII frames, and the resets of each domain at the router port
MEASURE_SCENARIOS := measure_resets
MEASURE_ETHERNET_SCENARIOS := frequency_offsets dm_loop_nominal dm_loop_fast dm_responder dm_loop_open \
    dm_inversion_returning dm_refusals dm_cable_pull dm_tx_reset dm_ais dm_timeout sdt_cable_pull sdt_ais_bursts \
    sdt_payload_errors aps_levels aps_hold aps_line_down aps_ais_hold events_all_trails events_overrun
CI_SCENARIOS += $(MEASURE_SCENARIOS)
ETHERNET_SCENARIOS += $(MEASURE_ETHERNET_SCENARIOS)
# a cable pull of 3.5 ms under LOF and TSF, 400 frames
LONG_SCENARIOS += sdt_lof_pull
DM_CHECKS := dm-status dm-delay dm-frames dm-bits
MEASURE_WRONG_CHECKS := \
    $(addprefix frequency_offsets:,freq-registers freq-reset freq-count freq-rate freq-status freq-los) \
    $(foreach s,dm_loop_nominal dm_loop_fast,$(addprefix $(s):,dm-registers dm-bits-register dm-valid dm-latency \
        dm-transmit-latency dm-receive-latency $(DM_CHECKS))) \
    $(addprefix dm_responder:,dm-responder responder-window dm-glitch dm-bits-register dm-bits) \
    $(addprefix dm_loop_open:,dm-timeout dm-loop-open dm-bits dm-status) \
    $(addprefix dm_inversion_returning:,dm-timeout dm-returning dm-valid dm-bits-register dm-bits) \
    $(addprefix dm_refusals:,dm-registers dm-refused dm-busy dm-aborted dm-valid dm-status dm-bits) \
    $(foreach s,dm_cable_pull dm_tx_reset dm_ais,$(addprefix $(s):,dm-valid dm-invalid dm-result-kept $(DM_CHECKS))) \
    $(addprefix dm_timeout:,time-capture dm-timeout dm-timeout-length dm-bits) \
    $(addprefix sdt_cable_pull:,sdt-offset sdt-count sdt-log sdt-registers sdt-status event-log event-count) \
    $(addprefix sdt_ais_bursts:,sdt-merge sdt-apart sdt-ais-length sdt-registers) \
    $(addprefix sdt_payload_errors:,sdt-merge sdt-apart sdt-registers) \
    $(addprefix aps_levels:,aps-accepted aps-change-clear aps-registers aps-log event-log) \
    $(addprefix aps_hold:,aps-held aps-registers) \
    $(foreach s,aps_line_down aps_ais_hold,$(addprefix $(s):,aps-after-hold aps-registers event-log)) \
    $(addprefix events_all_trails:,event-one-clock event-merges event-log) \
    $(addprefix events_overrun:,event-behind event-log event-count) \
    $(addprefix measure_resets:,reset-tx-line reset-rx-line reset-bridge reset-core reset-values time-capture \
        freq-registers)

.PHONY: test fpga tcm training long bad tcm-bad tx-bad pm-smoke-bad pm pm-bad measure measure-bad build clean \
    server-smoke

# the CI set on the FPGA cells
fpga: build
	$(PYTHON) run_tests.py --top $(TOP_SIM) --tx $(TX_SIM) --ecp5 $(ECP5_SIM) $(CI_SCENARIOS) \
	    --ethernet $(ETHERNET_SIM) $(addprefix --on-ethernet ,$(ETHERNET_SCENARIOS))

# the soak, the LOF alarm, and the CI set again on other seeds
long: build
	$(PYTHON) run_tests.py --top $(TOP_SIM) --timeout 7200 --ethernet $(ETHERNET_SIM) \
	    $(addprefix --on-ethernet ,$(LONG_SCENARIOS))
	$(PYTHON) run_tests.py --top $(TOP_SIM) --seed 2 --seed 3 --seed 4 $(CI_SCENARIOS) \
	    --ethernet $(ETHERNET_SIM) $(addprefix --on-ethernet ,$(ETHERNET_SCENARIOS))

# the tandem-connection scenarios alone, which check planted faults of that logic
tcm: $(TOP_SIM) $(ETHERNET_SIM)
	$(PYTHON) run_tests.py --top $(TOP_SIM) $(TCM_SCENARIOS) \
	    --ethernet $(ETHERNET_SIM) $(addprefix --on-ethernet ,$(TCM_ETHERNET_SCENARIOS))

# the simulation server, with a session, a read and a lost answer
server-smoke: $(ETHERNET_SIM)
	$(PYTHON) server_smoke.py --sim $(ETHERNET_SIM)

# the training scenarios alone, which check planted faults of the line receiver
training: $(TOP_SIM) $(ETHERNET_SIM)
	$(PYTHON) run_tests.py --top $(TOP_SIM) training_one_pass --ethernet $(ETHERNET_SIM) --on-ethernet lane_training

# every check must fail on a wrong expectation, and each of these alone, named
# in TB_WRONG_CHECK, as build, scenario and check
WRONG_CHECKS := ethernet,payload_errors,payload bit errors;ethernet,mfas_errors,MFAS sequence errors;\
    ethernet,clean_loop,lane totals;top,lane_total_addresses,lane total addresses;\
    ethernet,payload_errors,payload plan;ethernet,mfas_errors,MFAS plan;ethernet,mfas_errors,lock bits;\
    top,tti_read_placement,read in the first acceptance clock;\
    top,tti_read_placement,read two clocks before the SM acceptance;\
    top,tti_read_placement,read in the clock before the PM acceptance;top,tti_read_placement,acceptances 64 apart

bad: build tcm-bad tx-bad pm-bad
	$(PYTHON) run_tests.py --top $(TOP_SIM) --tx $(TX_SIM) --ecp5 $(ECP5_SIM) --expect-fail \
	    --bad-expectation clean_loop training_one_pass \
	    --ethernet $(ETHERNET_SIM) --on-ethernet clear_in_injection --on-ethernet offset_beyond_margin \
	    --on-ethernet offset_cable_pull --on-ethernet tcm_masks
	@status=0; checks="$(WRONG_CHECKS)"; IFS=';'; for entry in $$checks; do \
	    IFS=, read -r build scenario check <<< "$$entry"; \
	    TB_WRONG_CHECK="$$check" $(PYTHON) run_tests.py --top $(BUILD)/$${build// /}/tb_top_sim --expect-fail \
	        --bad-expectation $$scenario > $(BUILD)/wrong_check.txt || status=1; \
	    echo "$$check: $$(tail -n 1 $(BUILD)/wrong_check.txt)"; \
	done; exit $$status

# each named check of the tandem-connection scenarios with a wrong expectation
# alone, which must fail the scenario after the note that names the check
TCM_WRONG_CHECKS := tcm_clean:model-positions tcm_clean:register-read tcm_clean:tx-bip-left \
    tcm_clean:clean-counters tcm_clean:frames-counted tcm_clean:levels-compared tcm_clean:tcm-counters \
    tcm_clean:bip-accounting tcm_clean:bip-balance tcm_clean:tcm-status tcm_clean:bip-report-order \
    tcm_clean:bip-reports tcm_clean:bip-overwritten tcm_clean:bip-report-timing tcm_clean:unused-addresses tcm_masks:drained \
    tcm_masks:run-total tcm_masks:run-matched tcm_masks:run-levels \
    tcm_not_generated:template-byte tcm_not_generated:not-monitored tcm_not_generated:not-compared \
    tcm_not_generated:monitored tcm_status:status-counts tcm_status:status-seen tcm_counted_reset:reset-release \
    tcm_counted_reset:reset-not-compared tcm_cable_pull:pull-outcomes tcm_cable_pull:no-mismatch \
    tcm_clear:pending-at-clear tcm_clear:clear-restart tcm_clear:clear-placed tcm_clear:cleared-copy \
    tcm_clear:bip-pending-limit tcm_snapshot_rows:boundary-rows \
    tcm_miscorrection:model-miscorrection tcm_miscorrection:miscorrected-codeword tcm_miscorrection:bip-mismatch \
    tcm_select_change:select-writes tcm_select_change:select-edge tcm_select_change:select-at-word-0 \
    tcm_select_change:tx-write-edge tcm_select_change:tx-edge-hit \
    tcm_status_pull:status-at-row tcm_status_pull:status-pulled tcm_status_pull:status-held \
    tcm_status_pull:status-renewed tcm_status_pull:status-reads tcm_status_pull:tcm-status \
    tcm_live_changes:status-at-row tcm_live_changes:status-edges tcm_live_changes:status-rewritten \
    tcm_live_changes:live-reads tcm_live_changes:tcm-counters \
    tcm_injector_masks:target-positions tcm_injector_masks:model-decodes tcm_injector_masks:frames-compared \
    tcm_injector_masks:inject-corrected tcm_injector_masks:tcm-unchanged tcm_injector_masks:inject-uncorrectable \
    tcm_injector_masks:tcm-mismatch tcm_injector_masks:bip-accounting

# each named check of the transmit-core run with a wrong expectation alone
TX_WRONG_CHECKS := model-words bip-reports maint-readback maint-write-edge maint-pattern bip-after-signal

tx-bad: $(TX_SIM)
	@status=0; for check in $(TX_WRONG_CHECKS); do \
	    if ! TB_WRONG_CHECK=$$check $(TX_SIM) --bad-expectation > $(BUILD)/tx_bad.txt 2>&1 \
	        && grep -q "given to the check '$$check'" $(BUILD)/tx_bad.txt; then \
	        echo "PASS transmit_core fails with a wrong expectation of $$check"; \
	    else echo "FAIL transmit_core with a wrong expectation of $$check"; status=1; fi; \
	done; exit $$status

tcm-bad: $(TOP_SIM) $(ETHERNET_SIM)
	@status=0; for pair in $(TCM_WRONG_CHECKS); do \
	    scenario=$${pair%%:*}; check=$${pair#*:}; sim=$(ETHERNET_SIM); \
	    case " $(TCM_SCENARIOS) " in *" $$scenario "*) sim=$(TOP_SIM);; esac; \
	    if TB_WRONG_CHECK=$$check $(PYTHON) run_tests.py --top $$sim --expect-fail --bad-expectation $$scenario \
	        > $(BUILD)/tcm_bad.txt 2>&1 && grep -q "given to the check '$$check'" $(BUILD)/tcm_bad.txt; then \
	        echo "PASS $$scenario fails with a wrong expectation of $$check"; \
	    else echo "FAIL $$scenario with a wrong expectation of $$check"; status=1; fi; \
	done; exit $$status

# each check of the PM smoke scenario with a wrong expectation alone
pm-smoke-bad: $(ETHERNET_SIM)
	@status=0; for check in $(PM_SMOKE_WRONG_CHECKS); do \
	    if TB_WRONG_CHECK=$$check $(PYTHON) run_tests.py --top $(ETHERNET_SIM) --expect-fail --bad-expectation pm_smoke \
	        > $(BUILD)/pm_smoke_bad.txt 2>&1 && grep -q "given to the check '$$check'" $(BUILD)/pm_smoke_bad.txt; then \
	        echo "PASS pm_smoke fails with a wrong expectation of $$check"; \
	    else echo "FAIL pm_smoke with a wrong expectation of $$check"; status=1; fi; \
	done; exit $$status

# the defect and PM scenarios alone
pm: $(TOP_SIM)
	$(PYTHON) run_tests.py --top $(TOP_SIM) $(PM_SCENARIOS)

# each named check of the defect and PM scenarios with a wrong expectation
# alone, which must fail the scenario after the note that names it
pm-bad: $(TOP_SIM)
	@printf '%s\n' $(PM_WRONG_CHECKS) | xargs -P 3 -n 1 bash -c 'scenario=$${1%%:*}; check=$${1#*:}; \
	    out=$(BUILD)/pm_bad_$${scenario}_$$check.txt; \
	    if TB_WRONG_CHECK=$$check $(PYTHON) run_tests.py --jobs 1 --top $(TOP_SIM) --expect-fail --bad-expectation \
	        $$scenario > $$out 2>&1 && grep -q "given to the check .$$check." $$out; then \
	        echo "PASS $$scenario fails with a wrong expectation of $$check"; \
	    else echo "FAIL $$scenario with a wrong expectation of $$check"; fi' _ | tee $(BUILD)/pm_bad.txt
	@! grep -q "^FAIL" $(BUILD)/pm_bad.txt

# the measurement scenarios alone
measure: $(TOP_SIM) $(ETHERNET_SIM)
	$(PYTHON) run_tests.py --top $(TOP_SIM) $(MEASURE_SCENARIOS) \
	    --ethernet $(ETHERNET_SIM) $(addprefix --on-ethernet ,$(MEASURE_ETHERNET_SCENARIOS))

# each named check of the measurement scenarios with a wrong expectation
# alone, which must fail the scenario with an error of that check that the
# wrong expectation made, as the run notes
measure-bad: $(TOP_SIM) $(ETHERNET_SIM)
	@printf '%s\n' $(MEASURE_WRONG_CHECKS) | xargs -P 3 -n 1 bash -c 'scenario=$${1%%:*}; check=$${1#*:}; \
	    out=$(BUILD)/measure_bad_$${scenario}_$$check.txt; sim=$(ETHERNET_SIM); \
	    case " $(MEASURE_SCENARIOS) " in *" $$scenario "*) sim=$(TOP_SIM);; esac; \
	    if TB_WRONG_CHECK=$$check $(PYTHON) run_tests.py --jobs 1 --top $$sim --expect-fail --bad-expectation \
	        $$scenario > $$out 2>&1 && grep -q "given to the check .$$check." $$out \
	        && grep -q "the check .$$check. failed on its wrong expectation" $$out; then \
	        echo "PASS $$scenario fails with a wrong expectation of $$check"; \
	    else echo "FAIL $$scenario with a wrong expectation of $$check"; fi' _ | tee $(BUILD)/measure_bad.txt
	@! grep -q "^FAIL" $(BUILD)/measure_bad.txt

build: $(TOP_SIM) $(ETHERNET_SIM) $(TX_SIM) $(ECP5_SIM)

$(TOP_SIM): tb_top.v $(HARNESS) $(HEADERS) $(CORE_RTL) $(SHELL_RTL) $(FPGA_CELLS) $(ECP5_MODELS) $(MODEL)
	@mkdir -p $(dir $@)
	$(CACHED) verilator $(VERILATOR_FLAGS) -DTB_ROUTER_PORT --top-module tb_top -Mdir $(dir $@)obj -o $(abspath $@) \
	    tb_top.v $(SHELL_RTL) $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS) \
	    $(abspath $(HARNESS)) $(abspath $(MODEL)) > $(dir $@)build.log 2>&1 \
	    || { tail -40 $(dir $@)build.log; exit 1; }

$(ETHERNET_SIM): tb_top.v $(HARNESS) $(HEADERS) $(CORE_RTL) $(SHELL_RTL) $(FPGA_CELLS) $(ECP5_MODELS) $(MODEL)
	@mkdir -p $(dir $@)
	$(CACHED) verilator $(VERILATOR_FLAGS) --top-module tb_top -Mdir $(dir $@)obj -o $(abspath $@) \
	    tb_top.v $(SHELL_RTL) $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS) \
	    $(abspath $(HARNESS)) $(abspath $(MODEL)) > $(dir $@)build.log 2>&1 \
	    || { tail -40 $(dir $@)build.log; exit 1; }

$(TX_SIM): tx_core_top.v tx_core_main.cpp tx_check.cpp log.cpp dpi.cpp $(HEADERS) $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS) $(MODEL)
	@mkdir -p $(dir $@)
	$(CACHED) verilator $(VERILATOR_FLAGS) --top-module tx_core_top -Mdir $(dir $@)obj -o $(abspath $@) \
	    tx_core_top.v $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS) \
	    $(abspath tx_core_main.cpp tx_check.cpp log.cpp dpi.cpp) $(abspath $(MODEL)) > $(dir $@)build.log 2>&1 \
	    || { tail -40 $(dir $@)build.log; exit 1; }

$(ECP5_SIM): ecp5_check.v ecp5_check.cpp dpi.cpp $(FPGA_CELLS) $(ECP5_MODELS)
	@mkdir -p $(dir $@)
	$(CACHED) verilator $(VERILATOR_FLAGS) --top-module ecp5_check -Mdir $(dir $@)obj -o $(abspath $@) \
	    ecp5_check.v $(FPGA_CELLS) $(ECP5_MODELS) $(abspath ecp5_check.cpp dpi.cpp) > $(dir $@)build.log 2>&1 \
	    || { tail -40 $(dir $@)build.log; exit 1; }

clean:
	rm -rf $(BUILD)

# the top level on the tape-out cells of rtl/cells/asic, shell included
ASIC_CELLS := $(sort $(wildcard $(ROOT)/rtl/cells/asic/*.v))
ASIC_BUILD := $(BUILD)/asic
ASIC_TOP_SIM := $(ASIC_BUILD)/top/tb_top_sim
ASIC_ETHERNET_SIM := $(ASIC_BUILD)/ethernet/tb_top_sim
ASIC_HARNESS := $(HARNESS)
ASIC_LOGS := $(ASIC_BUILD)/logs

# the transmit line FIFO instantiates an EBR tile with its output register
# directly, not through a cell, so that tile stays in
ASIC_SHELL_TILES := $(ROOT)/rtl/cells/fpga/ebr_pdpw16kd.v

# X assignments, such as the read data of a same-address collision, become a
# value drawn per seed instead of a constant
ASIC_VERILATOR_FLAGS := $(VERILATOR_FLAGS) -j 3 --x-assign unique -DTB_RANDOM_POWER_UP

ASIC_SEEDS := 1 2
ASIC_PLUSARGS := +verilator+seed+{seed}

# the scenarios that exercise every memory and the gated branch: reset values
# and the first clock, the counters, the accounting table, the masks, the
# templates, the trace ring, the trail trace memory and a cable pull
ASIC_SCENARIOS := sram_power_up core_reset first_clock_access dr5_rx_line_reset dr5_tx_line_reset
ASIC_ETHERNET_SCENARIOS := clean_loop injection_accounting dr1_cable_pull dr4_drain overhead_template \
    burst_accounting bridge_reset tti_capture

# the BIP-8 entries of the accounting table and the tandem-connection counters
ASIC_SCENARIOS += tcm_counted_reset tcm_select_change

# the PM record ring and the trail trace memories, a ring slot rewritten while the host reads it
ASIC_SCENARIOS += pm_clean pm_behind pm_tim
ASIC_ETHERNET_SCENARIOS += tcm_masks tcm_status

# the event log's ring, overrun while the host reads it
ASIC_ETHERNET_SCENARIOS += events_overrun

.PHONY: asic asic-build asic-bad

asic: asic-build
	@rm -rf $(ASIC_LOGS)
	@status=0; \
	$(PYTHON) run_tests.py --top $(ASIC_TOP_SIM) $(addprefix --seed ,$(ASIC_SEEDS)) \
	    $(addprefix --plusarg ,$(ASIC_PLUSARGS)) --log-dir $(ASIC_LOGS) $(ASIC_SCENARIOS) \
	    --ethernet $(ASIC_ETHERNET_SIM) $(addprefix --on-ethernet ,$(ASIC_ETHERNET_SCENARIOS)) || status=1; \
	$(PYTHON) compare_power_up.py $(foreach seed,$(ASIC_SEEDS),$(ASIC_LOGS)/sram_power_up_seed_$(seed).txt) \
	    || status=1; \
	exit $$status

asic-build: $(ASIC_TOP_SIM) $(ASIC_ETHERNET_SIM)

# $(1) simulator, $(2) defines, $(3) core sources. The injector's gated branch
# must run on the latch model, with no FPGA cell read.
define asic_sim
$(1): tb_top.v asic_sram.v $(ASIC_HARNESS) $(HEADERS) $(3) $(SHELL_RTL) $(ASIC_CELLS) $(ASIC_SHELL_TILES) \
    $(ECP5_MODELS) $(MODEL) check_cells.py
	@mkdir -p $$(dir $$@)
	$$(CACHED) verilator $(ASIC_VERILATOR_FLAGS) $(2) --top-module tb_top -Mdir $$(dir $$@)obj -o $$(abspath $$@) \
	    tb_top.v asic_sram.v $(SHELL_RTL) $(3) $(ASIC_CELLS) $(ASIC_SHELL_TILES) $(ECP5_MODELS) \
	    $$(abspath $(ASIC_HARNESS)) $$(abspath $(MODEL)) > $$(dir $$@)build.log 2>&1 \
	    || { tail -40 $$(dir $$@)build.log; exit 1; }
	$(PYTHON) check_cells.py $$(dir $$@)obj || { rm -f $$@; exit 1; }
endef

$(eval $(call asic_sim,$(ASIC_TOP_SIM),-DTB_ROUTER_PORT,$(CORE_RTL)))
$(eval $(call asic_sim,$(ASIC_ETHERNET_SIM),,$(CORE_RTL)))

# The CI set on both cell libraries in one pool, the longest runs first by the
# committed durations.txt. Each run writes its own seconds in the same form to
# build/tb_top/durations.txt.
TEST_JOBS ?= 6

test: build asic-build
	@rm -rf $(ASIC_LOGS)
	@status=0; \
	$(PYTHON) run_tests.py --jobs $(TEST_JOBS) --order durations.txt --record $(BUILD)/durations.txt \
	    --top $(TOP_SIM) --tx $(TX_SIM) --ecp5 $(ECP5_SIM) $(CI_SCENARIOS) \
	    --ethernet $(ETHERNET_SIM) $(addprefix --on-ethernet ,$(ETHERNET_SCENARIOS)) \
	    --group --name asic --top $(ASIC_TOP_SIM) $(addprefix --seed ,$(ASIC_SEEDS)) \
	    $(addprefix --plusarg ,$(ASIC_PLUSARGS)) --log-dir $(ASIC_LOGS) $(ASIC_SCENARIOS) \
	    --ethernet $(ASIC_ETHERNET_SIM) $(addprefix --on-ethernet ,$(ASIC_ETHERNET_SCENARIOS)) || status=1; \
	$(PYTHON) compare_power_up.py $(foreach seed,$(ASIC_SEEDS),$(ASIC_LOGS)/sram_power_up_seed_$(seed).txt) \
	    || status=1; \
	exit $$status

# Every check of the cell builds must fail once. The FPGA build has neither
# the ASIC cells nor random contents, a seed compared with itself shows no
# difference, and a counter memory read at the address it writes meets its
# writes at one address.
ASIC_PLANTED := $(ASIC_BUILD)/planted
ASIC_PLANTED_SIM := $(ASIC_PLANTED)/top/tb_top_sim
ASIC_PLANTED_ANALYZER := $(ASIC_PLANTED)/rx_analyzer.v

$(ASIC_PLANTED_ANALYZER): $(ROOT)/rtl/core/rx_analyzer.v
	@mkdir -p $(dir $@)
	sed 's/\.rd_addr(running ? {active, step_index} : {!active, sweep_index}),/.rd_addr(delta_waddr),/' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "asic-bad: the counter read address was not found"; exit 1; }

$(eval $(call asic_sim,$(ASIC_PLANTED_SIM),-DTB_ROUTER_PORT,$(filter-out %/rx_analyzer.v,$(CORE_RTL)) \
    $(ASIC_PLANTED_ANALYZER)))
$(ASIC_PLANTED_SIM): | $(ASIC_TOP_SIM)

asic-bad: $(TOP_SIM) $(ASIC_TOP_SIM) $(ASIC_PLANTED_SIM)
	@rm -rf $(ASIC_PLANTED)/logs
	@status=0; \
	if $(PYTHON) check_cells.py $(dir $(TOP_SIM))obj; then echo "asic-bad: the FPGA build passed the cell check"; \
	    status=1; else echo "asic-bad: the FPGA build fails the cell check"; fi; \
	$(PYTHON) run_tests.py --top $(TOP_SIM) --expect-fail sram_power_up || status=1; \
	for run in first second; do \
	    $(PYTHON) run_tests.py --top $(ASIC_TOP_SIM) --plusarg +verilator+seed+1 --log-dir $(ASIC_PLANTED)/logs/$$run \
	        sram_power_up > /dev/null || status=1; \
	done; \
	if $(PYTHON) compare_power_up.py $(ASIC_PLANTED)/logs/first/sram_power_up.txt \
	    $(ASIC_PLANTED)/logs/second/sram_power_up.txt; then echo "asic-bad: one seed gave different contents"; \
	    status=1; else echo "asic-bad: one seed gives the same contents twice"; fi; \
	mkdir -p $(ASIC_PLANTED)/logs; \
	$(PYTHON) run_tests.py --top $(ASIC_PLANTED_SIM) --plusarg +verilator+seed+1 --log-dir $(ASIC_PLANTED)/logs \
	    --timeout 300 --expect-fail clean_loop > $(ASIC_PLANTED)/logs/run.txt || status=1; \
	tail -2 $(ASIC_PLANTED)/logs/run.txt; \
	if grep -q "same-address" $(ASIC_PLANTED)/logs/clean_loop.txt; then \
	    echo "asic-bad: collision reported, $$(grep -m1 same-address $(ASIC_PLANTED)/logs/clean_loop.txt)"; \
	else echo "asic-bad: the planted collisions were not reported"; status=1; fi; \
	exit $$status

# line coverage, outside CI
include $(ROOT)/tb/coverage/coverage.mk

COVERAGE := $(abspath $(ROOT)/build/coverage/tb_top)
COVERAGE_DATA := $(COVERAGE)/data
COVERAGE_RTL := $(abspath $(SHELL_RTL) $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS))

COVERAGE_TOP := $(COVERAGE)/top/tb_top_sim
COVERAGE_ETHERNET := $(COVERAGE)/ethernet/tb_top_sim
COVERAGE_TX := $(COVERAGE)/tx_core/tx_core_sim
COVERAGE_ECP5 := $(COVERAGE)/ecp5/ecp5_check_sim
COVERAGE_SIMS := $(COVERAGE_TOP) $(COVERAGE_ETHERNET) $(COVERAGE_TX) $(COVERAGE_ECP5)

TX_HARNESS := tx_core_main.cpp tx_check.cpp log.cpp dpi.cpp
ECP5_HARNESS := ecp5_check.cpp dpi.cpp

$(addprefix $(COVERAGE)/top/src/,$(HARNESS)): $(COVERAGE)/top/src/%.cpp: %.cpp
	@$(call coverage_wrapper,Vtb_top)

$(addprefix $(COVERAGE)/ethernet/src/,$(HARNESS)): $(COVERAGE)/ethernet/src/%.cpp: %.cpp
	@$(call coverage_wrapper,Vtb_top)

$(addprefix $(COVERAGE)/tx_core/src/,$(TX_HARNESS)): $(COVERAGE)/tx_core/src/%.cpp: %.cpp
	@$(call coverage_wrapper,Vtx_core_top)

$(addprefix $(COVERAGE)/ecp5/src/,$(ECP5_HARNESS)): $(COVERAGE)/ecp5/src/%.cpp: %.cpp
	@$(call coverage_wrapper,Vecp5_check)

$(COVERAGE_TOP): tb_top.v $(addprefix $(COVERAGE)/top/src/,$(HARNESS)) $(HEADERS) $(COVERAGE_RTL) $(MODEL) \
        $(COVERAGE_HOME)/coverage_model.h
	verilator $(VERILATOR_FLAGS) $(COVERAGE_FLAGS) -DTB_ROUTER_PORT --top-module tb_top -Mdir $(dir $@)obj -o $@ \
	    $(abspath tb_top.v) $(COVERAGE_RTL) $(addprefix $(COVERAGE)/top/src/,$(HARNESS)) $(abspath $(MODEL)) \
	    > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

$(COVERAGE_ETHERNET): tb_top.v $(addprefix $(COVERAGE)/ethernet/src/,$(HARNESS)) $(HEADERS) $(COVERAGE_RTL) $(MODEL) \
        $(COVERAGE_HOME)/coverage_model.h
	verilator $(VERILATOR_FLAGS) $(COVERAGE_FLAGS) --top-module tb_top -Mdir $(dir $@)obj -o $@ \
	    $(abspath tb_top.v) $(COVERAGE_RTL) $(addprefix $(COVERAGE)/ethernet/src/,$(HARNESS)) $(abspath $(MODEL)) \
	    > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

$(COVERAGE_TX): tx_core_top.v $(addprefix $(COVERAGE)/tx_core/src/,$(TX_HARNESS)) $(HEADERS) $(COVERAGE_RTL) $(MODEL) \
        $(COVERAGE_HOME)/coverage_model.h
	verilator $(VERILATOR_FLAGS) $(COVERAGE_FLAGS) --top-module tx_core_top -Mdir $(dir $@)obj -o $@ \
	    $(abspath tx_core_top.v $(CORE_RTL) $(FPGA_CELLS) $(ECP5_MODELS)) \
	    $(addprefix $(COVERAGE)/tx_core/src/,$(TX_HARNESS)) $(abspath $(MODEL)) \
	    > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

$(COVERAGE_ECP5): ecp5_check.v $(addprefix $(COVERAGE)/ecp5/src/,$(ECP5_HARNESS)) $(FPGA_CELLS) $(ECP5_MODELS) \
        $(COVERAGE_HOME)/coverage_model.h
	verilator $(VERILATOR_FLAGS) $(COVERAGE_FLAGS) --top-module ecp5_check -Mdir $(dir $@)obj -o $@ \
	    $(abspath ecp5_check.v $(FPGA_CELLS) $(ECP5_MODELS)) $(addprefix $(COVERAGE)/ecp5/src/,$(ECP5_HARNESS)) \
	    > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

coverage-build: $(COVERAGE_SIMS)

# the CI set and the coverage scenarios, one counts file per run
COVERAGE_RUNS := $(words ecp5 tx $(CI_SCENARIOS) $(ETHERNET_SCENARIOS))

coverage: $(COVERAGE_SIMS)
	@rm -rf $(COVERAGE_DATA)
	@mkdir -p $(COVERAGE_DATA)
	@COVERAGE_DIR=$(COVERAGE_DATA) $(PYTHON) run_tests.py --top $(COVERAGE_TOP) --tx $(COVERAGE_TX) \
	    --ecp5 $(COVERAGE_ECP5) $(CI_SCENARIOS) --ethernet $(COVERAGE_ETHERNET) \
	    $(addprefix --on-ethernet ,$(ETHERNET_SCENARIOS)) | tee $(COVERAGE)/run.txt; \
	status=$${PIPESTATUS[0]}; \
	runs=$$(ls $(COVERAGE_DATA) | grep -c '\.dat$$'); \
	echo "tb_top coverage: $$runs of $(COVERAGE_RUNS) runs wrote their counts"; \
	[ $$status -eq 0 ] && [ $$runs -eq $(COVERAGE_RUNS) ]

.PHONY: coverage coverage-build
