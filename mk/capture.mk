CAPTURE_NETLIST ?= $(LAYOUT_DIR)/final.v
CAPTURE_DB ?= $(LAYOUT_DIR)/final.odb
CAPTURE_CHAINS ?= $(LAYOUT_DIR)/scan_chains.f
CAPTURE_LIST ?= tb/capture/scan_capture.f
CAPTURE_DIR ?= $(CHECKS_DIR)/capture
CAPTURE_PATTERNS ?= 16

include tools/capture.mk

.PHONY: scan-capture scan-capture-case

# CHAIN ORDER AND PROBES
# $(call capture_probes,FOLDER)
capture_probes = $(call capture_dump_cmd,$(CAPTURE_DB),$(1)/capture_probes.svh,$(1)/dump_chains.run.json) \
	> $(1)/dump_chains.log 2>&1 || { tail -n 5 $(1)/dump_chains.log; echo "scan capture: no chain order from $(CAPTURE_DB)"; exit 1; }

# SCAN CAPTURE
# The specification's capture pulse is aligned on all four scan clocks. The
# staggered run gives each group the pulse at its shift phase, as a tester
# that keeps the shift waveforms would. Every seed runs both, and draws its
# own patterns and port values.
CAPTURE_MODES = aligned staggered
CAPTURE_SEEDS ?= 1 2 3 4
capture_plusargs.aligned = +patterns=$(CAPTURE_PATTERNS)
capture_plusargs.staggered = +patterns=$(CAPTURE_PATTERNS) +stagger_capture

# $(call capture_run,MODE,SEED)
capture_run = log=$(CAPTURE_DIR)/$(1).seed$(2).log; status_file=$(CAPTURE_DIR)/$(1).seed$(2).status; \
	$(call scan_capture_cmd,$(CAPTURE_NETLIST),$$status_file,$(CAPTURE_DIR),$(capture_plusargs.$(1)),$(2)) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)' $$log | head -n 20; \
	echo "seed $(2): $$(grep -E '^scan capture:' $$log)"; \
	if [ $$status -ne 0 ]; then \
		echo "scan-capture $(1) seed $(2): exit $$status, log in $$log"; failed=$$((failed + 1)); \
	elif ! $(call sim_ended_on,$$status_file,finish); then \
		echo "scan-capture $(1) seed $(2): the bench did not end the run"; failed=$$((failed + 1)); \
	elif ! grep -q '^scan capture: .* match, $(1) capture$$' $$log; then \
		echo "scan-capture $(1) seed $(2): no verdict"; failed=$$((failed + 1)); \
	fi;

scan-capture: $(CAPTURE_NETLIST) $(CAPTURE_DB)
	@rm -rf $(CAPTURE_DIR)
	@mkdir -p $(CAPTURE_DIR)
	@start=$$(date +%s); failed=0; \
	$(call capture_probes,$(CAPTURE_DIR)); \
	$(foreach seed,$(CAPTURE_SEEDS),$(foreach mode,$(CAPTURE_MODES),$(call capture_run,$(mode),$(seed)))) \
	runs=$$(( $(words $(CAPTURE_MODES)) * $(words $(CAPTURE_SEEDS)) )); \
	signatures=$$(cat $(CAPTURE_DIR)/aligned.seed*.log | grep '^FIGURE capture_load_signature' | sort -u | wc -l); \
	echo "scan-capture $$(( $$(date +%s) - start )) s, $$failed of $$runs runs failed, $$signatures distinct load signatures in $(words $(CAPTURE_SEEDS)) seeds"; \
	if [ $$signatures -ne $(words $(CAPTURE_SEEDS)) ]; then echo "scan-capture: the seeds did not draw distinct patterns"; failed=$$((failed + 1)); fi; \
	test $$failed -eq 0

# BAD CASES
# Each case ties one pin in a copy of the netlist, and the capture must fail
# on the fold of exactly that observation flop while every flop still
# captures its own D pin. The first ties the flop's D pin, the second cuts
# one input of the XOR that drives it.
CAPTURE_CASE_DIR = $(CAPTURE_DIR)/cases
CAPTURE_CASES = obs_stuck fold_cut

capture_case_tie.obs_stuck = 'acc_re.u_port_b.obs_q[2]' D 1
capture_case_flop.obs_stuck = acc_re.u_port_b.obs_q[2]

CAPTURE_FOLD_CUT_MACRO ?= cap_buf0
capture_case_tie.fold_cut = '$(CAPTURE_FOLD_CUT_MACRO).u_port_a.obs_q[3]' D 0 --driver-input A
capture_case_flop.fold_cut = $(CAPTURE_FOLD_CUT_MACRO).u_port_a.obs_q[3]

capture_case_sign = scan capture: [1-9][0-9]* fold mismatches, 0 capture mismatches, 0 unknown bits, 0 load mismatches, 0 scan enable faults

# $(call capture_case,CASE)
capture_case = netlist=$(CAPTURE_CASE_DIR)/$(1).v; log=$(CAPTURE_CASE_DIR)/$(1).log; status_file=$(CAPTURE_CASE_DIR)/$(1).status; \
	if python3 tb/capture/tie_pin.py $(CAPTURE_NETLIST) $(capture_case_tie.$(1)) $$netlist \
		> $(CAPTURE_CASE_DIR)/$(1).case.log 2>&1; then \
		$(call scan_capture_cmd,$$netlist,$$status_file,$(CAPTURE_CASE_DIR),$(capture_plusargs.aligned)) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$$status_file,fatal) \
			&& grep -qE '$(capture_case_sign)' $$log \
			&& grep -qF 'fold mismatch: $(capture_case_flop.$(1))$$' $$log \
			&& ! grep -F 'fold mismatch: ' $$log | grep -qvF 'fold mismatch: $(capture_case_flop.$(1))$$'; then \
			echo "OK   $(1): exit 1, $$(grep -oE 'scan capture: [0-9]+ fold mismatches' $$log), all on $(capture_case_flop.$(1))"; \
		else \
			echo "MISS $(1): exit $$status, see $$log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS $(1): the case was not built, see $(CAPTURE_CASE_DIR)/$(1).case.log"; misses=$$((misses + 1)); \
	fi;

scan-capture-case: $(CAPTURE_NETLIST) $(CAPTURE_DB)
	@rm -rf $(CAPTURE_CASE_DIR)
	@mkdir -p $(CAPTURE_CASE_DIR)
	@misses=0; \
	$(call capture_probes,$(CAPTURE_CASE_DIR)); \
	$(foreach case,$(CAPTURE_CASES),$(call capture_case,$(case))) \
	if [ $$misses -ne 0 ]; then echo "scan-capture-case: $$misses cases did not fail the capture check"; exit 1; fi; \
	echo "scan-capture-case: the capture check fails on every case"
