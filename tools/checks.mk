# LAYOUT SCRIPTS
# Check scripts and fault cases run under the same no-guess rule as the
# stages, each with its own run record.
# $(call layout_script_cmd,SCRIPT,RECORD)
layout_script_cmd = laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit \
	--no-guess --run-record $(2) $(1)

# The netlist is only written out, so its run ends on no check.
layout_checks.6_netlist :=

# A stage run on a fault case's folder, with the stage's own end checks.
# $(call layout_case_cmd,SCRIPT,STAGE,FOLDER)
layout_case_cmd = LAYOUT_DIR=$(3) STAGE_SCRIPT=$(1) STAGE_CHECKS='$(layout_checks.$(2))' \
	laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit \
	--no-guess --allow $(LAYOUT_ALLOW) \
	--run-record $(3)/logs/$(2).run.json $(LAYOUT_HOOK)

# The message by which a stage is seen to stop on each fault.
place_fault_sign.unclocked_register = ERROR: unconstrained endpoints:
place_fault_sign.missing_port = STA-0366\] port .out_ready. not found
place_fault_sign.loose_macro = acc_im\.u_macro is PLACED, not fixed|DPL-0404\] Macro acc_im\.u_macro
place_fault_sign.open_supply = ERROR: check_power_grid VDD: PSM-0069

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder of EQUIV_DIR, with the reference,
# the netlist and the synthesis stages one folder below. The placed netlist
# was proved in 12 s (run ci-final of the CI checks record), but a netlist
# with one gate changed ended undecided (exit 2) only after 466 s (run
# ci-equiv-bad), so the budget bounds the CI run. Only exit 0 passes.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
equiv_job_cmd = EQUIV_DIR=$(EQUIV_DIR) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	EQUIV_MODE=$(EQUIV_MODE) EQUIV_CAPTURE_TOP=$(EQUIV_CAPTURE_TOP) EQUIV_CAPTURE_REFERENCE=$(EQUIV_CAPTURE_REFERENCE) \
	EQUIV_SHIFT_TOP=$(EQUIV_SHIFT_TOP) EQUIV_SHIFT_REFERENCE=$(EQUIV_SHIFT_REFERENCE) \
	gatesyn --run-record $(EQUIV_DIR)/job.run.json tools/equiv.tcl

# The verdict line by which a bad case is seen to fail with a difference.
equiv_difference_sign = Verdict: NOT-EQUIVALENT (exit 1)
equiv_first_difference = Found difference for PO: [^ ]+

# The shift-mode proof pairs the registers by name and needs no synthesis
# stages as hints. It took 2 s on release 1.0's final netlist, so its
# budget is short. eqcheck pairs by behaviour a register that no name
# pairs and may still pass, so the pairs in its report are held to the
# names: none paired by behaviour, and no register without a partner but
# the netlist's clock gates, which the job opens.
EQUIV_SHIFT_BUDGET_S ?= 300
equiv_pairs_cmd = python3 tools/equiv_pairs.py $(EQUIV_DIR)/report.json

# $(call equiv_run,NETLIST)
define equiv_run
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@cp $(1) $(EQUIV_DIR)/inputs/netlist.v
	@$(if $(EQUIV_WRAPPER),cp $(EQUIV_WRAPPER) $(EQUIV_DIR)/inputs/netlist_wrapper.v,true)
	@$(if $(filter shift,$(EQUIV_MODE)),true,cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages)
	@$(equiv_job_cmd) > $(EQUIV_DIR)/job.log 2>&1 || { tail -n 25 $(EQUIV_DIR)/job.log; exit 1; }
	@grep '^equiv:' $(EQUIV_DIR)/job.log || true
	@start=$$(date +%s); \
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; \
	eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	grep -h 'Verdict:' check.log | tail -n 1; \
	echo "equiv $$(( $$(date +%s) - start )) s, exit $$status, log in $(EQUIV_DIR)/check.log"; \
	exit $$status
endef

# SIMULATION
# Netlists run from X with the kit's cell models and no specify blocks.
SIM_THREADS ?= 4
SIM_SEED ?= 1
# $(call netlist_sim_cmd,ARGUMENTS,TOP[,SEED])
netlist_sim_cmd = poppy sim -nospecify --threads $(SIM_THREADS) --seed $(or $(3),$(SIM_SEED)) $(1) --top $(2)

# GLOBAL ROUTE LOG
# The router writes a congestion report only when a gcell is over
# capacity. Its log then has a line of overflow ("[INFO GRT-9010] N gcell
# edges exceed the adjusted capacity by M tracks; all have free tracks."),
# and every finished global route stage has its antenna line ("[INFO
# GRT-0012] Found 0 antenna violations."); the trial route prints its own
# summary. flow/congestion_map.py reads a log without a report by these.
route_overflow_line = GRT-9010
route_done_line = GRT-0012|^trial global route:
