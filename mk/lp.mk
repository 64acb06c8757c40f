# RELEASE 1.4: POWER RECOVERY
# eelpout_iqc_lp has release 1.1's function, ports, outline and pins at
# 120 MHz with less power. Its RTL is release 1.1's patched RTL with the
# level's own copies of the modules it changes (lp/rtl/), in a copy of its
# own under LP_SRC; rtl/, eco/ and speed/ stay as released. The level runs
# the block's stage scripts with its own settings file (flow/lp.tcl), in
# its own folders, in a make of its own.
LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_LAYOUT_DIR = $(LP_DIR)/layout
LP_CHECKS_DIR = $(LP_DIR)/checks
LP_CONFIG = signoff/eelpout_iqc_lp.toml
LP_SETTINGS = flow/lp.tcl
LP_IMAGE_FILE = runs/eelpout_iqc_lp_placed.png
LP_FINAL_IMAGE_FILE = runs/eelpout_iqc_lp.png

# Release 1.1's abstract, whose pin places the level keeps.
LP_RELEASED_LEF = handoff/eelpout_iqc.lef
LP_RELEASED_ORDER = handoff/eelpout_iqc_pins.csv

# Results repeat exactly at a fixed thread count, as the block's do at 8.
LP_LAYOUT_THREADS = 8

# SOURCES
# Release 1.1's patches (RTL, bench, reset bench), then the level's own
# copies of the modules that it changes (lp/rtl/UNIT/MODULE.v), each of
# which replaces the patched module of the same path.
LP_PATCHES = eco/rtl.patch eco/bench.patch eco/reset_sim.patch
LP_MODULES = $(sort $(wildcard lp/rtl/*/*.v lp/rtl/*.v))

.PHONY: lp-src
lp-src: $(LP_SRC)/applied

$(LP_SRC)/src.inputs: stamp_files = $(LP_PATCHES) $(LP_MODULES) $(ECO_COPIED)
$(LP_SRC)/src.inputs: stamp_words = patch

# Each copy starts from the committed files, so a patch never lands twice.
$(LP_SRC)/applied: $(LP_SRC)/src.inputs
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb model $(LP_SRC)/
	@for patch_file in $(LP_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch_file || { echo "lp-src: $$patch_file does not apply"; exit 1; }; \
	done
	@for module in $(LP_MODULES); do \
		target=$(LP_SRC)/$${module#lp/}; \
		test -f $$target || { echo "lp-src: $$module replaces no module of the patched RTL"; exit 1; }; \
		cp $$module $$target; \
	done
	@echo "lp sources: $(LP_PATCHES) applied in $(LP_SRC), $(words $(LP_MODULES)) modules replaced"
	@touch $@

LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_RTL_DIRS = $(addprefix $(LP_SRC)/,$(RTL_DIRS))

lp_vars = LAYOUT_THREADS=$(LP_LAYOUT_THREADS) LEVEL_SETTINGS=$(LP_SETTINGS) LAYOUT_DIR=$(LP_LAYOUT_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) \
	RTL_FILES="$(LP_RTL_FILES)" RTL_DIRS="$(LP_RTL_DIRS)" CHECKS_DIR=$(LP_CHECKS_DIR) FLOORPLAN_LEVEL=lp \
	IMAGE_FILE=$(LP_IMAGE_FILE) FINAL_IMAGE_FILE=$(LP_FINAL_IMAGE_FILE) LEVEL_INPUTS=$(LP_RELEASED_LEF)
lp_make = $(MAKE) --no-print-directory $(lp_vars)

# make lp-STAGE runs the flow's target STAGE on the level.
LP_STAGES = synth floorplan pdn place placed trial_cts trial_route cts grt route final gds image final-image
LP_STAGE_TARGETS = $(addprefix lp-,$(LP_STAGES))

.PHONY: $(LP_STAGE_TARGETS)

$(LP_STAGE_TARGETS): lp-%: $(LP_SRC)/applied
	@$(lp_make) $*

# A make pointed at the level's folder without its settings would rebuild
# it as the block.
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(LP_LAYOUT_DIR)))
ifneq ($(FLOW_RULES),off)
ifneq ($(LEVEL_SETTINGS),$(LP_SETTINGS))
$(error LAYOUT_DIR is the power-recovery level's layout: run make lp-STAGE, or set LEVEL_SETTINGS=$(LP_SETTINGS))
endif
endif
endif

# BENCH
# The locked bench of release 1.1, unchanged, on the level's RTL. A run
# starts in the copy's folder, so that the file list finds the level's
# RTL, and reads the model cases of the checkout.
LP_BENCH_DIR = $(LP_DIR)/bench
LP_BENCH_OUT = build/signoff/lp-bench

.PHONY: lp-bench-run lp-bench

lp-bench-run: $(LP_SRC)/applied
	@mkdir -p $(LP_BENCH_DIR)
	@start=$$(date +%s); log=$(CURDIR)/$(LP_BENCH_DIR)/$(BENCH_RUN).log; status_file=$(CURDIR)/$(LP_BENCH_DIR)/$(BENCH_RUN).status; \
	( cd $(LP_SRC) && $(call bench_run_cmd,$(BENCH_RUN) $(ECO_CASES),$$status_file) ) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^ERROR|^BENCH|^BIST|^FIGURE' $$log | head -n 20; \
	echo "lp-bench-run $(BENCH_RUN) $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$status_file,finish) || { echo "lp-bench-run: the bench did not end the run"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" || { echo "lp-bench-run: $(BENCH_RUN) did not pass"; exit 1; }

# Sign-off's function checks on the level's RTL.
lp-bench: $(LP_SRC)/applied
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(LP_BENCH_OUT)

# PINS
# Every pin of the level's layout where release 1.1's abstract and pin
# order have it: layer, shape, place and order. PINS_DEF picks the layout;
# the CI run reads the placed DEF and the own checks the final one.
LP_PINS_DEF ?= $(LP_LAYOUT_DIR)/6_placed.def
LP_PINS_CASE_DIR = $(LP_CHECKS_DIR)/pins_case

lp_check_pins_cmd = python3 tests/check_pins.py --lef $(LP_RELEASED_LEF) --order $(LP_RELEASED_ORDER) --def

.PHONY: lp-check-pins lp-check-pins-final lp-check-pins-case

lp-check-pins: lp-placed
	@$(lp_check_pins_cmd) $(LP_PINS_DEF)

lp-check-pins-final:
	@test -s $(LP_LAYOUT_DIR)/final.def || { echo "lp-check-pins-final: no $(LP_LAYOUT_DIR)/final.def"; exit 1; }
	@$(lp_check_pins_cmd) $(LP_LAYOUT_DIR)/final.def

# The bad case moves in_valid 10 um along the west edge in a copy of the
# placed DEF; the check must fail, and on that pin alone.
LP_PINS_CASE_PIN = in_valid
lp-check-pins-case: lp-placed
	@rm -rf $(LP_PINS_CASE_DIR)
	@mkdir -p $(LP_PINS_CASE_DIR)
	@python3 tests/move_pin.py $(LP_PINS_DEF) $(LP_PINS_CASE_PIN) 0 10 $(LP_PINS_CASE_DIR)/moved.def \
		|| { echo "MISS pin moved: the case was not built"; exit 1; }
	@$(lp_check_pins_cmd) $(LP_PINS_CASE_DIR)/moved.def > $(LP_PINS_CASE_DIR)/check.log 2>&1; status=$$?; \
	others=$$(grep '^FAIL ' $(LP_PINS_CASE_DIR)/check.log | grep -v '^FAIL pins: ' | grep -vc "'\?$(LP_PINS_CASE_PIN)[ ':]"); \
	if [ $$status -eq 1 ] && grep -q '^FAIL pins: ' $(LP_PINS_CASE_DIR)/check.log \
		&& grep -q '^FAIL pin $(LP_PINS_CASE_PIN): ' $(LP_PINS_CASE_DIR)/check.log && [ "$$others" = 0 ]; then \
		echo "OK   pin moved: exit 1, every difference on $(LP_PINS_CASE_PIN): $$(grep '^FAIL pins: ' $(LP_PINS_CASE_DIR)/check.log)"; \
	else \
		echo "MISS pin moved: exit $$status, see $(LP_PINS_CASE_DIR)/check.log"; exit 1; \
	fi

# FLOORPLAN AND SCAN CHECK
# The level against the block's outline and its own utilization ceiling.
# Its bad case checks the placed compact derivative, a fuller layout in a
# smaller die, against the level's targets, which must fail on the die and
# on utilization.
LP_FLOORPLAN_CASE_DIR = $(LP_CHECKS_DIR)/floorplan_compact

.PHONY: lp-check-floorplan lp-check-floorplan-case

lp-check-floorplan: $(LP_SRC)/applied
	@$(lp_make) check-floorplan

lp-check-floorplan-case: compact-placed
	@mkdir -p $(LP_FLOORPLAN_CASE_DIR)
	@$(MAKE) --no-print-directory check-floorplan FLOW_RULES=off LEVEL_SETTINGS= FLOORPLAN_LEVEL=lp \
		LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) CHECKS_DIR=$(LP_FLOORPLAN_CASE_DIR) \
		> $(LP_FLOORPLAN_CASE_DIR)/case.log 2>&1; status=$$?; \
	log=$(LP_FLOORPLAN_CASE_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '^check_floorplan: level lp' $$log && grep -q '^FAIL die ' $$log \
		&& grep -q '^FAIL utilization ' $$log; then \
		echo "OK   compact layout at the level's targets: exit $$status, $$(grep -c '^FAIL ' $$log) checks failed, die and utilization among them"; \
		grep -E '^FAIL (die|utilization) ' $$log; \
	else \
		echo "MISS compact layout at the level's targets: exit $$status, see $$log"; exit 1; \
	fi

# EARLY SIGN-OFF AND EQUIVALENCE OF THE PLACED NETLIST
LP_EARLY_DIR ?= build/signoff/eelpout_iqc_lp_early

.PHONY: lp-early lp-equiv
lp-early: lp-placed
	@$(call early_run,$(LP_CONFIG),$(LP_LAYOUT_DIR)/6_placed.def,$(LP_EARLY_DIR))

lp-equiv: $(LP_SRC)/applied
	@$(lp_make) equiv EQUIV_DIR=$(LP_CHECKS_DIR)/equiv

# OWN CHECKS ON THE LEVEL'S LAYOUT
# Every own check of the block, its bad cases included, runs again on the
# level's layout in a sub-make with the stage rules off, reading the
# level's RTL, its synthesis in the level's folder and the patched benches
# of the level's copy, as the other levels' checks do. The level adds its
# pin check on the final DEF, the comparison of its changed modules with
# release 1.1 and their cases, the gate duty table, and the SRAM path
# report of the lead window.
LP_POWER_DIR = $(LP_DIR)/power
LP_SIGNOFF_OUT ?= build/signoff/eelpout_iqc_lp
LP_HANDOFF_DIR = handoff/lp
LP_IR_MAP = runs/ir_shift_map_lp.png
LP_LISTS = $(LP_CHECKS_DIR)/lists

lp_check_vars = FLOW_RULES=off LAYOUT_THREADS=$(LP_LAYOUT_THREADS) LEVEL_SETTINGS=$(LP_SETTINGS) FLOORPLAN_LEVEL=lp \
	LAYOUT_DIR=$(LP_LAYOUT_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) \
	RTL_FILES="$(LP_RTL_FILES)" RTL_DIRS="$(LP_RTL_DIRS)" \
	CHECKS_DIR=$(LP_CHECKS_DIR) POWER_DIR=$(LP_POWER_DIR) \
	RESET_SIM_LIST=$(LP_LISTS)/reset_sim.f SCAN_FLUSH_LIST=$(LP_LISTS)/scan_flush.f CAPTURE_LIST=$(LP_LISTS)/scan_capture.f \
	EQUIV_CAPTURE_REFERENCE=$(LP_SRC)/tb/capture/equiv_reference.v EQUIV_CAPTURE_WRAPPER=$(LP_SRC)/tb/capture/equiv_netlist.v \
	IR_MAP_IMAGE=$(LP_IR_MAP) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) HANDOFF_DIR=$(LP_HANDOFF_DIR)

LP_LAYOUT_FILES = final.odb final.def final.v final_functional.v final.gds scan_chains.f scan_groups.sdc

$(LP_LISTS)/lists.done: $(LP_SRC)/applied
	@mkdir -p $(LP_LISTS)
	@for list in $(ECO_BENCH_LISTS); do \
		sed 's|^tb/|$(LP_SRC)/tb/|' $(LP_SRC)/$$list > $(LP_LISTS)/$$(basename $$list) || exit 1; \
	done
	@touch $@

# The list of OWN_CHECKS in the Makefile, spelled out because the rules
# below are read before it.
LP_REPEATED_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases \
	scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map \
	equiv-final-shift equiv-final-shift-case port-groups
LP_OWN_CHECKS = $(addprefix lp-,$(LP_REPEATED_CHECKS)) lp-check-pins-final lp-compare lp-compare-cases lp-compare-sram lp-compare-sram-cases
LP_CHECK_TARGETS = $(addprefix lp-,$(LP_REPEATED_CHECKS) final-paths handoff-update)

.PHONY: lp-check-inputs lp-own-checks lp-sram-paths $(LP_CHECK_TARGETS)

lp-check-inputs: $(LP_LISTS)/lists.done
	@for file in $(LP_SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix $(LP_LAYOUT_DIR)/,$(LP_LAYOUT_FILES)); do \
		test -s $$file || { echo "lp checks: $$file is missing or empty"; exit 1; }; \
	done

# make lp-CHECK runs the block's target CHECK on the level.
$(LP_CHECK_TARGETS): lp-%: lp-check-inputs
	@$(MAKE) --no-print-directory $* $(lp_check_vars)

lp-own-checks: lp-check-inputs
	@passed=0; failed=0; failures=""; \
	for check in $(LP_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "lp own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM PATHS AND THE LEAD WINDOW
# The read and write slack of each SRAM at its clock lead, at both corners
# on the sign-off run's parasitics, and the lead window they allow.
lp-sram-paths: lp-check-inputs
	@status=0; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(LP_SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "lp-sram-paths: no $$spef, run the level's sign-off first"; exit 1; }; \
		report=$(LP_LAYOUT_DIR)/reports/sram_paths_$$corner.rpt; rm -f $$report; \
		LAYOUT_DIR=$(LP_LAYOUT_DIR) LEVEL_SETTINGS=$(LP_SETTINGS) PATHS_CORNER=$$corner PATHS_SPEF=$$spef \
			$(call layout_report_cmd,flow/report_sram_paths.tcl,$(LP_LAYOUT_DIR)/logs/sram_paths_$$corner.run.json) \
			> $(LP_LAYOUT_DIR)/logs/sram_paths_$$corner.log 2>&1 || status=1; \
		if grep -q '^lead window at ' $$report 2>/dev/null; then cat $$report; \
		else echo "lp-sram-paths: no window at $$corner, see $(LP_LAYOUT_DIR)/logs/sram_paths_$$corner.log"; status=1; fi; \
	done; \
	exit $$status

# CLOCK GATE ENABLES
# Setup and hold slack of every clock gate's enable, with its clock pin's
# arrival and the mean arrival of its registers: on the tree stage's
# database with placement estimates (func mode, both corners), and on the
# final database with the sign-off run's parasitics in every mode at both
# corners.
LP_GATE_MODES = func shift capture

# $(call lp_gate_report,DATABASE,MODE,CORNER,PARASITICS,REPORT)
lp_gate_report = LAYOUT_DIR=$(LP_LAYOUT_DIR) LEVEL_SETTINGS=$(LP_SETTINGS) GATES_DB=$(1) GATES_MODE=$(2) GATES_CORNER=$(3) \
	GATES_PARASITICS=$(4) GATES_REPORT=$(5) $(call layout_report_cmd,flow/report_gates.tcl,$(basename $(5)).run.json) \
	> $(basename $(5)).log 2>&1 && grep '^gates ' $(5) || { echo "lp gates: no report $(5), see $(basename $(5)).log"; status=1; }

.PHONY: lp-gates-tree lp-gates-final
lp-gates-tree: lp-cts
	@status=0; mkdir -p $(LP_LAYOUT_DIR)/reports; \
	for corner in slow fast; do \
		echo "func $$corner, tree stage"; \
		$(call lp_gate_report,$(LP_LAYOUT_DIR)/7_cts.odb,func,$$corner,placement,$(LP_LAYOUT_DIR)/reports/gates_tree_$$corner.rpt); \
	done; exit $$status

lp-gates-final: lp-check-inputs
	@status=0; mkdir -p $(LP_LAYOUT_DIR)/reports; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(LP_SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "lp-gates-final: no $$spef, run the level's sign-off first"; exit 1; }; \
		for mode in $(LP_GATE_MODES); do \
			echo "$$mode $$corner"; \
			$(call lp_gate_report,$(LP_LAYOUT_DIR)/final.odb,$$mode,$$corner,$$spef,$(LP_LAYOUT_DIR)/reports/gates_$${mode}_$$corner.rpt); \
		done; \
	done; exit $$status

# POWER BREAKDOWN
# Sign-off's power and drop checks on a final layout, in a run folder of
# their own, and the breakdown of that run by group, unit, gate and SRAM.
# lp-power-1.1 measures release 1.1 and lp-power-lp this level.
LP_BREAKDOWN_DIR = $(LP_DIR)/power

.PHONY: lp-power-1.1 lp-power-lp
lp-power-1.1: eco-gds
	@signoff run $(ECO_CONFIG) --only power,ir --out build/signoff/power-1.1 | tail -n 3
	@mkdir -p $(LP_BREAKDOWN_DIR)
	@python3 flow/power_breakdown.py --run build/signoff/power-1.1 --netlist $(ECO_LAYOUT_DIR)/final.v \
		--json $(LP_BREAKDOWN_DIR)/breakdown-1.1.json > $(LP_BREAKDOWN_DIR)/breakdown-1.1.txt
	@sed -n '1,/^REGISTERS/p' $(LP_BREAKDOWN_DIR)/breakdown-1.1.txt

lp-power-lp: lp-gds
	@signoff run $(LP_CONFIG) --only power,ir --out build/signoff/power-lp | tail -n 3
	@mkdir -p $(LP_BREAKDOWN_DIR)
	@python3 flow/power_breakdown.py --run build/signoff/power-lp --netlist $(LP_LAYOUT_DIR)/final.v \
		--json $(LP_BREAKDOWN_DIR)/breakdown-lp.json > $(LP_BREAKDOWN_DIR)/breakdown-lp.txt
	@sed -n '1,/^REGISTERS/p' $(LP_BREAKDOWN_DIR)/breakdown-lp.txt

# POWER CHECKS ON THE SIGN-OFF RUN
# Sign-off weighs each enable state of an SRAM clock pin by the product of
# the enables' separate duties. The level raises a read enable only with
# its memory enable and no write, so the duties give the joint states
# exactly, and flow/sram_energy.py weighs the macros' clock pins by them:
# the power goal must hold on that figure too. Its bad case weighs release 1.1's run
# the same way, which must fail the goal.
LP_POWER_LIMIT = $(shell python3 -c 'import sys, tomllib; goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; print(*[g["max"] for g in goals if g["figure"] == "power_mw"])' signoff/eelpout_iqc_lp.limits.toml)
LP_GATE_DUTY = lp/gate_duty.csv
LP_DUTY_CASE_DIR = $(LP_CHECKS_DIR)/gate_duty_case
LP_DUTY_CASE_GATE = u_stats.u_cg_value.u_icg

.PHONY: lp-sram-energy lp-sram-energy-case lp-gate-duty lp-gate-duty-case

lp-sram-energy:
	@test -n "$(LP_POWER_LIMIT)" || { echo "lp-sram-energy: no power goal in the level's limits"; exit 1; }
	@test -s $(LP_SIGNOFF_OUT)/report.json || { echo "lp-sram-energy: no $(LP_SIGNOFF_OUT)/report.json, run the level's sign-off first"; exit 1; }
	@python3 flow/sram_energy.py --run $(LP_SIGNOFF_OUT) --enables gated --states-run $(LP_SIGNOFF_OUT) \
		--limit $(LP_POWER_LIMIT) > $(LP_CHECKS_DIR)/sram_energy.log 2>&1; status=$$?; \
	tail -n 3 $(LP_CHECKS_DIR)/sram_energy.log; exit $$status

lp-sram-energy-case:
	@test -s $(ECO_SIGNOFF_OUT)/report.json || { echo "lp-sram-energy-case: no $(ECO_SIGNOFF_OUT)/report.json, run release 1.1's sign-off first"; exit 1; }
	@python3 flow/sram_energy.py --run $(ECO_SIGNOFF_OUT) --enables released --states-run $(LP_SIGNOFF_OUT) \
		--limit $(LP_POWER_LIMIT) > $(LP_CHECKS_DIR)/sram_energy_case.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL corrected power' $(LP_CHECKS_DIR)/sram_energy_case.log; then \
		echo "OK   release 1.1 at the level's power goal: $$(grep '^FAIL' $(LP_CHECKS_DIR)/sram_energy_case.log)"; \
	else \
		echo "MISS release 1.1 at the level's power goal: exit $$status, see $(LP_CHECKS_DIR)/sram_energy_case.log"; exit 1; \
	fi

# Each gate's enable duty in the workload, from the sign-off run's
# activity, against the estimate that the breakdown gave it. An enable
# wider than planned changes no output, so only its duty shows it. The bad
# case is a copy of the activity with one gate's enable held high.
lp-gate-duty:
	@test -s $(LP_SIGNOFF_OUT)/activity/activity.tcl || { echo "lp-gate-duty: no activity in $(LP_SIGNOFF_OUT), run the level's sign-off first"; exit 1; }
	@python3 flow/gate_duty.py --activity $(LP_SIGNOFF_OUT)/activity/activity.tcl --table $(LP_GATE_DUTY)

lp-gate-duty-case:
	@test -s $(LP_SIGNOFF_OUT)/activity/activity.tcl || { echo "lp-gate-duty-case: no activity in $(LP_SIGNOFF_OUT), run the level's sign-off first"; exit 1; }
	@rm -rf $(LP_DUTY_CASE_DIR)
	@mkdir -p $(LP_DUTY_CASE_DIR)
	@python3 -c 'import re, sys; gate = sys.argv[1]; lines = open(sys.argv[2]).read().split("\n"); \
		key = "set \"::so::activity(" + re.sub(r"([\[\]$$])", r"\\\1", gate) + ".GATE)\""; \
		hits = [i for i, line in enumerate(lines) if line.startswith(key + " ")]; \
		assert len(hits) == 1, f"{len(hits)} lines for {gate}"; \
		lines[hits[0]] = key + " {0 1}"; open(sys.argv[3], "w").write("\n".join(lines))' \
		$(LP_DUTY_CASE_GATE) $(LP_SIGNOFF_OUT)/activity/activity.tcl $(LP_DUTY_CASE_DIR)/activity.tcl \
		|| { echo "MISS enable held high: the case was not built"; exit 1; }
	@python3 flow/gate_duty.py --activity $(LP_DUTY_CASE_DIR)/activity.tcl --table $(LP_GATE_DUTY) > $(LP_DUTY_CASE_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(LP_DUTY_CASE_DIR)/check.log)" = 1 ] \
		&& grep -qF 'FAIL $(LP_DUTY_CASE_GATE) ' $(LP_DUTY_CASE_DIR)/check.log; then \
		echo "OK   $(LP_DUTY_CASE_GATE) enable held high: exit 1, $$(grep '^FAIL' $(LP_DUTY_CASE_DIR)/check.log)"; \
	else \
		echo "MISS $(LP_DUTY_CASE_GATE) enable held high: exit $$status, see $(LP_DUTY_CASE_DIR)/check.log"; exit 1; \
	fi
