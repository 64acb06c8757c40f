RESET_SIM_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_FLUSH_NETLIST ?= $(LAYOUT_DIR)/final.v
RESET_SIM_LIST ?= tb/reset/reset_sim.f
SCAN_FLUSH_LIST ?= tb/scan/scan_flush.f

include tools/sim.mk

.PHONY: reset-sim reset-sim-cases scan-flush-final bench-run

# RESET SIMULATION
# Both resets together from time 0, then each reset alone at its minimum
# length after a start of both, while the other domain keeps working.
RESET_RUNS = both core cfg
reset_plusargs.both =
reset_plusargs.core = +alone=core
reset_plusargs.cfg = +alone=cfg
reset_verdict.both = reset sim
reset_verdict.core = reset sim, core reset alone
reset_verdict.cfg = reset sim, cfg reset alone

# $(call reset_run,RUN)
reset_run = log=$(CHECKS_DIR)/reset_sim.$(1).log; status_file=$(CHECKS_DIR)/reset_sim.$(1).status; \
	$(call reset_sim_cmd,$(RESET_SIM_NETLIST),$$status_file,$(reset_plusargs.$(1))) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)' $$log | head -n 20; \
	grep -E '^$(reset_verdict.$(1)):' $$log; \
	if [ $$status -ne 0 ]; then \
		echo "reset-sim $(1): exit $$status, log in $$log"; failed=$$((failed + 1)); \
	elif ! $(call sim_ended_on,$$status_file,finish); then \
		echo "reset-sim $(1): the bench did not end the run"; failed=$$((failed + 1)); \
	elif ! grep -q '^$(reset_verdict.$(1)): .* known on' $$log; then \
		echo "reset-sim $(1): no verdict"; failed=$$((failed + 1)); \
	fi;

reset-sim: $(RESET_SIM_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(RESET_RUNS),$(call reset_run,$(run))) \
	echo "reset-sim $$(( $$(date +%s) - start )) s, $$failed of $(words $(RESET_RUNS)) runs failed"; \
	test $$failed -eq 0

# Each case ties the RESET_B pin of one register high in a copy of the
# netlist, and the reset simulation must fail on the output behind it. The
# done flag stays unknown from the start, and the count of beats in flight
# shows only once beats enter, because the ready compare masks its low bit
# at zero. The ready register itself loads a known 1 in reset, so only the
# check of the readies in reset catches it.
RESET_CASE_DIR = $(CHECKS_DIR)/reset_cases
RESET_CASES = mbist_done in_flight ready

reset_case_register.mbist_done = u_mbist.done_q
reset_case_sign.mbist_done = reset sim: 1 control outputs unknown after reset: mbist_done(,|$$)

reset_case_register.in_flight = u_output_stage.in_flight[0]
reset_case_sign.in_flight = reset sim: [0-9]+ control outputs unknown after reset:[a-z_ ]* in_ready( |,|$$)

reset_case_register.ready = u_output_stage.ready_q
reset_case_sign.ready = reset sim: readies not low in reset: in_ready(,|$$)

# $(call reset_case,CASE)
reset_case = netlist=$(RESET_CASE_DIR)/$(1).v; log=$(RESET_CASE_DIR)/$(1).log; \
	if python3 tb/reset/drop_reset.py $(RESET_SIM_NETLIST) '$(reset_case_register.$(1))' $$netlist \
		> $(RESET_CASE_DIR)/$(1).case.log 2>&1; then \
		$(call reset_sim_cmd,$$netlist,$(RESET_CASE_DIR)/$(1).status) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$(RESET_CASE_DIR)/$(1).status,fatal) \
			&& grep -qE '$(reset_case_sign.$(1))' $$log; then \
			echo "OK   $(1): exit 1, $$(grep -oE 'reset sim: .*' $$log)"; \
		else \
			echo "MISS $(1): exit $$status, see $$log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS $(1): the case was not built, see $(RESET_CASE_DIR)/$(1).case.log"; misses=$$((misses + 1)); \
	fi;

# Each of these cases gives one register the reset net of the other
# domain, which both resets together cannot tell apart, and the runs of a
# reset alone that are named must fail on it. STEP bit 0 on the core reset
# is cleared by a core reset and kept by a cfg reset. Bit 0 of TAP(1, 2)
# on the cfg reset is cleared by a cfg reset. The core run passes on that
# copy, because the active taps also load zero while the core is in reset.
# The output stage's head valid flag on the cfg reset keeps a beat across
# a core reset.
RESET_MOVE_CASES = step_on_core tap_on_cfg head_on_cfg

reset_move.step_on_core = 'u_regs.step_q[0]' u_output_stage.ready_q
reset_move_runs.step_on_core = core cfg
reset_move_sign.step_on_core.core = STEP reads 00000008 after the core reset, expected 00000009
reset_move_sign.step_on_core.cfg = first read of STEP after the cfg reset answered 00 with 00000005

reset_move.tap_on_cfg = 'u_corrector.u_taps.g_active[1].value[64]' u_regs.enable_q
reset_move_runs.tap_on_cfg = cfg
reset_move_sign.tap_on_cfg.cfg = TAP(1, 2) reads 01230456 after the cfg reset, expected 01230457

reset_move.head_on_cfg = u_output_stage.head_valid u_regs.enable_q
reset_move_runs.head_on_cfg = core
reset_move_sign.head_on_cfg.core = beats left out of order or with none inside the block

# $(call reset_move_run,CASE,RUN)
reset_move_run = log=$(RESET_CASE_DIR)/$(1).$(2).log; status_file=$(RESET_CASE_DIR)/$(1).$(2).status; \
	$(call reset_sim_cmd,$$netlist,$$status_file,$(reset_plusargs.$(2))) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && $(call sim_ended_on,$$status_file,fatal) \
		&& grep '^FATAL:.* $(reset_verdict.$(2)): ' $$log | grep -qF '$(reset_move_sign.$(1).$(2))'; then \
		echo "OK   $(1) $(2): exit 1, $(reset_move_sign.$(1).$(2))"; \
	else \
		echo "MISS $(1) $(2): exit $$status, see $$log"; misses=$$((misses + 1)); \
	fi;

# $(call reset_move_case,CASE)
reset_move_case = netlist=$(RESET_CASE_DIR)/$(1).v; \
	if python3 tb/reset/move_reset.py $(RESET_SIM_NETLIST) $(reset_move.$(1)) $$netlist \
		> $(RESET_CASE_DIR)/$(1).case.log 2>&1; then \
		$(foreach run,$(reset_move_runs.$(1)),$(call reset_move_run,$(1),$(run))) \
	else \
		echo "MISS $(1): the case was not built, see $(RESET_CASE_DIR)/$(1).case.log"; misses=$$((misses + 1)); \
	fi;

reset-sim-cases: $(RESET_SIM_NETLIST)
	@rm -rf $(RESET_CASE_DIR)
	@mkdir -p $(RESET_CASE_DIR)
	@misses=0; \
	$(foreach case,$(RESET_CASES),$(call reset_case,$(case))) \
	$(foreach case,$(RESET_MOVE_CASES),$(call reset_move_case,$(case))) \
	if [ $$misses -ne 0 ]; then echo "reset-sim-cases: $$misses cases did not fail the reset simulation"; exit 1; fi; \
	echo "reset-sim-cases: the reset simulation fails on every case"

# SCAN FLUSH ON THE FINAL NETLIST
# The chain lengths come from the scan stage, which the routed netlist
# keeps, because fill and antenna cells carry no logic.
scan-flush-final: $(SCAN_FLUSH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); log=$(CHECKS_DIR)/scan_flush_final.log; \
	$(call scan_flush_cmd,$(SCAN_FLUSH_NETLIST),$(CHECKS_DIR)/scan_flush_final.status) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^FIGURE|^scan flush' $$log; \
	echo "scan-flush-final $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$(CHECKS_DIR)/scan_flush_final.status,finish) || { echo "scan-flush-final: the bench did not end the run"; exit 1; }; \
	grep -q '^scan flush: .* without loss' $$log || { echo "scan-flush-final: no verdict"; exit 1; }

# ONE BENCH RUN ON THE RTL
# The bench ends every run itself and prints BENCH PASS or BENCH FAIL, so
# the verdict is that last line of a run that the bench ended.
BENCH_RUN ?= bist
BENCH_RUN_DIR ?= $(CHECKS_DIR)/bench

bench-run:
	@mkdir -p $(BENCH_RUN_DIR)
	@start=$$(date +%s); log=$(BENCH_RUN_DIR)/$(BENCH_RUN).log; status_file=$(BENCH_RUN_DIR)/$(BENCH_RUN).status; \
	$(call bench_run_cmd,$(BENCH_RUN),$$status_file) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^ERROR|^BENCH|^BIST' $$log | head -n 20; \
	echo "bench-run $(BENCH_RUN) $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$status_file,finish) || { echo "bench-run: the bench did not end the run"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" || { echo "bench-run: $(BENCH_RUN) did not pass"; exit 1; }
