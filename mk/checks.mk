CHECKS_DIR ?= build/checks
EQUIV_DIR ?= $(CHECKS_DIR)/equiv
EARLY_DIR ?= build/signoff/early
SIGNOFF_CONFIG ?= signoff/eelpout_iqc.toml
SIGNOFF_CORES ?= 4

# Every clock of the design, as design.json lists them.
DESIGN_CLOCKS ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
export DESIGN_CLOCKS

include tools/checks.mk

.PHONY: equiv equiv-capture equiv-final-capture equiv-final-capture-case early check-floorplan check-floorplan-cases place-cases scan-flush scan-flush-cases model-test

# PLACED NETLIST
ifneq ($(FLOW_RULES),off)
$(LAYOUT_DIR)/6_netlist.inputs: $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/6_netlist.inputs: stamp_files = flow/write_netlist.tcl $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/6_netlist.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/6_placed.v $(LAYOUT_DIR)/6_placed_functional.v &: $(LAYOUT_DIR)/6_netlist.inputs
	$(call run_stage,flow/write_netlist.tcl,6_netlist)
endif

# EQUIVALENCE
# The last netlist of the CI flow, after the scan stage and detailed
# placement, against the RTL in functional mode.
EQUIV_NETLIST ?= $(LAYOUT_DIR)/6_placed_functional.v

EQUIV_MODE ?= functional

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(call equiv_run,$(EQUIV_NETLIST))

# EQUIVALENCE IN CAPTURE MODE
# Any netlist against the RTL with test_mode high and scan_en low. The RTL
# has no clock muxes, so its wrapper gives both functional clocks the
# capture pulse, and the netlist's wrapper gives it to all four scan
# clocks. The netlist is named on the command line and has no rule here.
EQUIV_CAPTURE_TOP = eelpout_iqc_capture
EQUIV_CAPTURE_REFERENCE ?= tb/capture/equiv_reference.v
EQUIV_CAPTURE_WRAPPER ?= tb/capture/equiv_netlist.v

equiv-capture: EQUIV_MODE = capture
equiv-capture: EQUIV_WRAPPER = $(EQUIV_CAPTURE_WRAPPER)
equiv-capture:
	$(call equiv_run,$(EQUIV_NETLIST))

equiv-final-capture: $(LAYOUT_DIR)/final_functional.v
	@$(MAKE) --no-print-directory equiv-capture EQUIV_NETLIST=$(LAYOUT_DIR)/final_functional.v \
		EQUIV_DIR=$(CHECKS_DIR)/equiv_final_capture

# Each case ties one select in a copy of the netlist, which changes nothing
# in functional mode, and the check must find a difference. The first keeps
# group 2's core registers and SRAM clocks on clk_core, the second puts
# the cfg reset back behind its synchronizer.
EQUIV_CAPTURE_CASE_DIR = $(CHECKS_DIR)/equiv_capture_cases
EQUIV_CAPTURE_CASES = clock_mux reset_bypass

equiv_capture_tie.clock_mux = clock_mux_core_group2 S 0
equiv_capture_tie.reset_bypass = u_rst_cfg.u_test_mux S 0

# $(call equiv_capture_case,CASE)
equiv_capture_case = netlist=$(EQUIV_CAPTURE_CASE_DIR)/$(1).v; log=$(EQUIV_CAPTURE_CASE_DIR)/$(1)/check.log; \
	if python3 tb/capture/tie_pin.py $(LAYOUT_DIR)/final_functional.v $(equiv_capture_tie.$(1)) $$netlist \
		> $(EQUIV_CAPTURE_CASE_DIR)/$(1).case.log 2>&1; then \
		$(MAKE) --no-print-directory equiv-capture EQUIV_NETLIST=$$netlist EQUIV_DIR=$(EQUIV_CAPTURE_CASE_DIR)/$(1) \
			> $(EQUIV_CAPTURE_CASE_DIR)/$(1).log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -qF '$(equiv_difference_sign)' $$log; then \
			echo "OK   $(1): not equivalent, $$(grep -oE '$(equiv_first_difference)' $$log | head -n 1)"; \
		else \
			echo "MISS $(1): make exit $$status, see $(EQUIV_CAPTURE_CASE_DIR)/$(1).log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS $(1): the case was not built, see $(EQUIV_CAPTURE_CASE_DIR)/$(1).case.log"; misses=$$((misses + 1)); \
	fi;

equiv-final-capture-case: $(LAYOUT_DIR)/final_functional.v
	@rm -rf $(EQUIV_CAPTURE_CASE_DIR)
	@mkdir -p $(EQUIV_CAPTURE_CASE_DIR)
	@misses=0; \
	$(foreach case,$(EQUIV_CAPTURE_CASES),$(call equiv_capture_case,$(case))) \
	if [ $$misses -ne 0 ]; then echo "equiv-final-capture-case: $$misses cases were not found"; exit 1; fi; \
	echo "equiv-final-capture-case: the capture-mode check fails on every case"

# EARLY SIGN-OFF
# The shift and capture constraints read the scan stage's port groups from
# LAYOUT_DIR, so the placed DEF is the one to judge.
# $(call early_run,CONFIG,DESIGN,FOLDER)
early_run = mkdir -p $(dir $(3)); \
	start=$$(date +%s); \
	signoff run $(1) -j $(SIGNOFF_CORES) --early $(2) --out $(3) > $(3).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|N/A|ERROR) |^SIGNOFF ' $(3).log; \
	echo "early $$(( $$(date +%s) - start )) s, exit $$status, log in $(3).log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	grep -q '^SIGNOFF PARTIAL ' $(3).log || { echo "early: no SIGNOFF PARTIAL verdict"; exit 1; }

early: $(LAYOUT_DIR)/6_placed.def
	@$(call early_run,$(SIGNOFF_CONFIG),$(LAYOUT_DIR)/6_placed.def,$(EARLY_DIR))

# FLOORPLAN AND SCAN TARGETS
# FLOORPLAN_LEVEL picks the check's targets: block for releases 1.0 and
# 1.1, compact for the derivative, speed for the speed grade.
FLOORPLAN_LEVEL ?= block

check-floorplan: $(LAYOUT_DIR)/6_placed.def
	@mkdir -p $(CHECKS_DIR)
	@FLOORPLAN_DEF=$(LAYOUT_DIR)/6_placed.def FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_LEVEL=$(FLOORPLAN_LEVEL) \
	$(call layout_script_cmd,tests/check_floorplan.tcl,$(CHECKS_DIR)/check_floorplan.run.json) \
		> $(CHECKS_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^check_floorplan' $(CHECKS_DIR)/check_floorplan.log; \
	exit $$status

check-floorplan-cases:
	@mkdir -p $(CHECKS_DIR)
	@FLOORPLAN_CASE_DIR=$(CHECKS_DIR)/floorplan_cases \
	$(call layout_script_cmd,tests/check_floorplan_cases.tcl,$(CHECKS_DIR)/check_floorplan_cases.run.json) \
		> $(CHECKS_DIR)/check_floorplan_cases.log 2>&1; status=$$?; \
	grep -E '^(OK|MISS) |^check_floorplan_cases' $(CHECKS_DIR)/check_floorplan_cases.log; \
	exit $$status

# PLACE STAGE FAULTS
# Each case breaks one thing in a copy of a stage's input database, and the
# stage, run on that copy with its own checks, must stop on it.
PLACE_CASE_DIR = $(CHECKS_DIR)/place_cases
PLACE_FAULTS = unclocked_register missing_port loose_macro open_supply

# $(call place_case,STAGE,INPUT,SCRIPT,FAULT)
place_case = folder=$(PLACE_CASE_DIR)/$(1).$(4); rm -rf $$folder; mkdir -p $$folder/logs; \
	if PLACE_FAULT=$(4) PLACE_STAGE_INPUT=$(2) PLACE_CASE_DIR=$$folder \
		$(call layout_script_cmd,tests/cases/place_stage_faults.tcl,$$folder/logs/case.run.json) \
		> $$folder/logs/case.log 2>&1; then \
		$(call layout_case_cmd,$(3),$(1),$$folder) > $$folder/logs/$(1).log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -qE '$(place_fault_sign.$(4))' $$folder/logs/$(1).log; then \
			echo "OK   $(1) $(4): exit $$status"; \
		else \
			echo "MISS $(1) $(4): exit $$status, see $$folder/logs/$(1).log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS $(1) $(4): the case was not built, see $$folder/logs/case.log"; misses=$$((misses + 1)); \
	fi;

place-cases: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/5_scan.odb
	@misses=0; \
	$(foreach fault,$(PLACE_FAULTS),$(call place_case,4_gpl,3_pdn,flow/place.tcl,$(fault))) \
	$(foreach fault,$(PLACE_FAULTS),$(call place_case,6_placed,5_scan,flow/detail_place.tcl,$(fault))) \
	if [ $$misses -ne 0 ]; then echo "place-cases: $$misses cases did not stop their stage"; exit 1; fi; \
	echo "place-cases: both place stages stop on every fault"

# SCAN FLUSH
scan-flush: $(LAYOUT_DIR)/6_placed.v
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); \
	$(call netlist_sim_cmd,-f tb/scan/scan_flush.f -f $(LAYOUT_DIR)/scan_chains.f $(LAYOUT_DIR)/6_placed.v,scan_flush_tb) \
		> $(CHECKS_DIR)/scan_flush.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|ERROR|FATAL|scan flush)' $(CHECKS_DIR)/scan_flush.log; \
	echo "scan-flush $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	grep -q '^scan flush: .* without loss' $(CHECKS_DIR)/scan_flush.log || { echo "scan-flush: no verdict"; exit 1; }

# The heads of chains 2 and 3 are crossed in a copy of the placed design,
# and the flush must reject exactly those two chains.
SCAN_CASE_DIR = $(CHECKS_DIR)/scan_cases

scan-flush-cases: $(LAYOUT_DIR)/6_placed.odb
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	@SCAN_CASE_DIR=$(SCAN_CASE_DIR) \
	$(call layout_script_cmd,tests/cases/scan_flush_misstitch.tcl,$(SCAN_CASE_DIR)/misstitch.run.json) \
		> $(SCAN_CASE_DIR)/misstitch.case.log 2>&1 || { echo "MISS misstitch: the case was not built"; exit 1; }
	@$(call netlist_sim_cmd,-f tb/scan/scan_flush.f -f $(LAYOUT_DIR)/scan_chains.f $(SCAN_CASE_DIR)/misstitch.v,scan_flush_tb) \
		> $(SCAN_CASE_DIR)/misstitch.log 2>&1; status=$$?; \
	log=$(SCAN_CASE_DIR)/misstitch.log; \
	if [ $$status -eq 1 ] && grep -q 'chain 2: scan_out\[2\] never repeats' $$log \
		&& grep -q 'chain 3: scan_out\[3\] never repeats' $$log && grep -q 'scan flush: 2 chains failed' $$log; then \
		echo "OK   misstitch: exit 1, chains 2 and 3 rejected"; \
	else \
		echo "MISS misstitch: exit $$status, see $$log"; exit 1; \
	fi

# MODEL
model-test:
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); \
	python3 model/test_model.py > $(CHECKS_DIR)/model_test.log 2>&1; status=$$?; \
	grep -E '^FAIL |^[0-9]+ passed' $(CHECKS_DIR)/model_test.log; \
	echo "model-test $$(( $$(date +%s) - start )) s, exit $$status, log in $(CHECKS_DIR)/model_test.log"; \
	exit $$status
