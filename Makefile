.DEFAULT_GOAL := placed
SIGNOFF_CONFIG := signoff/eelpout_iqc.toml

include mk/flow.mk
include mk/checks.mk
include mk/sim.mk
include mk/power.mk
include mk/views.mk
include mk/capture.mk
include mk/eco.mk
include mk/eco_bench.mk
include mk/eco_checks.mk
include mk/compact.mk
include mk/speed.mk
include mk/speed_compare.mk
include mk/shift_equiv.mk
include mk/lp.mk
include mk/lp_compare.mk
include mk/lp_compare_sram.mk
include mk/cap512.mk
include mk/cap512_bist.mk
include mk/mode_layouts.mk
include mk/extra_rules.mk
include mk/gds_repeat.mk

.PHONY: bench ci signoff signoff-block signoff-clip signoff-compact signoff-135 signoff-lp signoff-cap512 own-checks clock-report equiv-final final-paths

# FUNCTION
# The testbench, its coverage, its design description and the mutants, as
# sign-off runs them on every landing.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# OWN CHECKS ON THE FINAL LAYOUT
CLOCK_REPORT_MODES = func shift

clock-report: $(LAYOUT_DIR)/final.odb
	@status=0; \
	for mode in $(CLOCK_REPORT_MODES); do \
		REPORT_MODE=$$mode $(call layout_script_cmd,flow/report_clocks.tcl,$(LAYOUT_DIR)/logs/clocks_$$mode.run.json) \
			> $(LAYOUT_DIR)/logs/clocks_$$mode.log 2>&1 || status=1; \
		cat $(LAYOUT_DIR)/reports/clocks_$$mode.rpt 2>/dev/null || { echo "clock-report: no $$mode report"; status=1; }; \
	done; \
	exit $$status

equiv-final: $(LAYOUT_DIR)/final_functional.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final_functional.v EQUIV_DIR=$(CHECKS_DIR)/equiv_final

# Worst paths of each mode and corner on the sign-off run's parasitics,
# with the hold slack between every ordered pair of scan groups, and the
# worst setup and hold slack each way between clk_core and clk_cfg, which
# reports/paths_core_cfg.rpt gathers for both corners.
PATHS_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
PATHS_MODES = func shift capture

final-paths: $(LAYOUT_DIR)/final.odb
	@status=0; \
	rm -f $(LAYOUT_DIR)/reports/paths_core_cfg.rpt; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "final-paths: no $$spef, run make signoff first"; exit 1; }; \
		rm -f $(LAYOUT_DIR)/reports/paths_core_cfg_$$corner.rpt; \
		for mode in $(PATHS_MODES); do \
			rm -f $(LAYOUT_DIR)/reports/paths_$${mode}_$$corner.rpt; \
			PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SPEF=$$spef \
				$(call layout_report_cmd,flow/report_paths.tcl,$(LAYOUT_DIR)/logs/paths_$${mode}_$$corner.run.json) \
				> $(LAYOUT_DIR)/logs/paths_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -q "^Startpoint" $(LAYOUT_DIR)/reports/paths_$${mode}_$$corner.rpt 2>/dev/null \
				|| { echo "final-paths: no paths for $$mode at $$corner"; status=1; }; \
		done; \
		grep -A 5 "between scan groups" $(LAYOUT_DIR)/reports/paths_shift_$$corner.rpt || status=1; \
		if grep -q "^Startpoint" $(LAYOUT_DIR)/reports/paths_core_cfg_$$corner.rpt 2>/dev/null; then \
			head -n 4 $(LAYOUT_DIR)/reports/paths_core_cfg_$$corner.rpt | tee -a $(LAYOUT_DIR)/reports/paths_core_cfg.rpt; \
		else \
			echo "final-paths: no paths between clk_core and clk_cfg at $$corner"; status=1; \
		fi; \
	done; \
	exit $$status

OWN_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map equiv-final-shift equiv-final-shift-case \
	port-groups port-groups-case

own-checks: $(LAYOUT_DIR)/final.gds
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Release 1.0, the ECO level, the compact derivative, the speed grade, the
# power-recovery level and the derivative with 512-word capture buffers:
# the six layouts built, the final DEFs of the five earlier releases
# compared with their releases' checksums, every final GDS merged again
# and compared, the own checks on each level, the whole sign-off run of
# each level into its own folder, one after the other, and the path
# reports on each run's parasitics, with the SRAM path reports of the
# grade, the power-recovery level and the 512-word derivative, and the
# power-recovery level's gate enable reports and power checks on its run.
# All must pass. A level with no figures in runs/signoff.csv yet takes
# --record, so that its first whole run records them.
SIGNOFF_OUT ?= build/signoff/eelpout_iqc
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?= $(if $(shell grep -s '^$(basename $(notdir $(ECO_CONFIG))),' runs/signoff.csv),,--record)

COMPACT_SIGNOFF_ARGS ?= $(if $(shell grep -s '^$(basename $(notdir $(COMPACT_CONFIG))),' runs/signoff.csv),,--record)
SPEED_SIGNOFF_ARGS ?= $(if $(shell grep -s '^$(basename $(notdir $(SPEED_CONFIG))),' runs/signoff.csv),,--record)
LP_SIGNOFF_ARGS ?= $(if $(shell grep -s '^$(basename $(notdir $(LP_CONFIG))),' runs/signoff.csv),,--record)
CAP512_SIGNOFF_ARGS ?= $(if $(shell grep -s '^$(basename $(notdir $(CAP512_CONFIG))),' runs/signoff.csv),,--record)

signoff_block_run = signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
signoff_clip_run = signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
signoff_compact_run = signoff run $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF_OUT) $(COMPACT_SIGNOFF_ARGS)
signoff_speed_run = signoff run $(SPEED_CONFIG) --out $(SPEED_SIGNOFF_OUT) $(SPEED_SIGNOFF_ARGS)
signoff_lp_run = signoff run $(LP_CONFIG) --out $(LP_SIGNOFF_OUT) $(LP_SIGNOFF_ARGS)
signoff_cap512_run = signoff run $(CAP512_CONFIG) --out $(CAP512_SIGNOFF_OUT) $(CAP512_SIGNOFF_ARGS)

# The power-recovery level's checks on its sign-off run; the bad case of
# the SRAM weighing reads release 1.1's run too.
LP_RUN_CHECKS = lp-final-paths lp-sram-paths lp-gates-final lp-sram-energy lp-sram-energy-case lp-gate-duty lp-gate-duty-case
lp_run_checks = failed=0; for check in $(LP_RUN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "lp run checks: $$failed failed"; test $$failed -eq 0

signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def
	@$(MAKE) --no-print-directory eco-gds; eco_layout=$$?; \
	$(MAKE) --no-print-directory compact-gds; compact_layout=$$?; \
	$(MAKE) --no-print-directory speed-gds; speed_layout=$$?; \
	$(MAKE) --no-print-directory lp-gds; lp_layout=$$?; \
	$(MAKE) --no-print-directory cap512-gds; cap512_layout=$$?; \
	$(MAKE) --no-print-directory def-checksums; sums=$$?; \
	$(MAKE) --no-print-directory def-checksums-case; sums_case=$$?; \
	$(MAKE) --no-print-directory gds-repeat; repeat=$$?; \
	$(MAKE) --no-print-directory gds-repeat-case; repeat_case=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(MAKE) --no-print-directory eco-own-checks; eco_own=$$?; \
	$(MAKE) --no-print-directory compact-own-checks; compact_own=$$?; \
	$(MAKE) --no-print-directory speed-own-checks; speed_own=$$?; \
	$(MAKE) --no-print-directory lp-own-checks; lp_own=$$?; \
	$(MAKE) --no-print-directory cap512-own-checks; cap512_own=$$?; \
	$(signoff_block_run); block=$$?; \
	$(signoff_clip_run); clip=$$?; \
	$(signoff_compact_run); compact=$$?; \
	$(signoff_speed_run); speed=$$?; \
	$(signoff_lp_run); lp=$$?; \
	$(signoff_cap512_run); cap512=$$?; \
	$(MAKE) --no-print-directory final-paths; paths=$$?; \
	$(MAKE) --no-print-directory eco-final-paths; eco_paths=$$?; \
	$(MAKE) --no-print-directory compact-final-paths; compact_paths=$$?; \
	$(MAKE) --no-print-directory speed-final-paths; speed_paths=$$?; \
	$(MAKE) --no-print-directory speed-sram-paths; speed_sram=$$?; \
	( $(lp_run_checks) ); lp_checks=$$?; \
	$(MAKE) --no-print-directory cap512-final-paths; cap512_paths=$$?; \
	$(MAKE) --no-print-directory cap512-sram-paths; cap512_sram=$$?; \
	echo "layouts exit $$eco_layout, $$compact_layout, $$speed_layout, $$lp_layout and $$cap512_layout (ECO, derivative, grade, power recovery, 512-word derivative); released DEFs exit $$sums (case $$sums_case); GDS repeat exit $$repeat (case $$repeat_case); own checks exit $$own, $$eco_own, $$compact_own, $$speed_own, $$lp_own and $$cap512_own, sign-off exit $$block, $$clip, $$compact, $$speed, $$lp and $$cap512, final paths exit $$paths, $$eco_paths, $$compact_paths, $$speed_paths and $$cap512_paths (release 1.0, ECO, derivative, grade, 512-word derivative); SRAM paths exit $$speed_sram and $$cap512_sram (grade, 512-word derivative); power-recovery run checks exit $$lp_checks"; \
	test $$eco_layout -eq 0 -a $$compact_layout -eq 0 -a $$speed_layout -eq 0 -a $$lp_layout -eq 0 -a $$cap512_layout -eq 0 \
		-a $$sums -eq 0 -a $$sums_case -eq 0 -a $$repeat -eq 0 -a $$repeat_case -eq 0 \
		-a $$own -eq 0 -a $$eco_own -eq 0 -a $$compact_own -eq 0 -a $$speed_own -eq 0 -a $$lp_own -eq 0 -a $$cap512_own -eq 0 \
		-a $$block -eq 0 -a $$clip -eq 0 -a $$compact -eq 0 -a $$speed -eq 0 -a $$lp -eq 0 -a $$cap512 -eq 0 \
		-a $$paths -eq 0 -a $$eco_paths -eq 0 -a $$compact_paths -eq 0 -a $$speed_paths -eq 0 -a $$cap512_paths -eq 0 \
		-a $$speed_sram -eq 0 -a $$cap512_sram -eq 0 -a $$lp_checks -eq 0

# One level alone.
signoff-block: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def
	@$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(signoff_block_run); result=$$?; \
	$(MAKE) --no-print-directory final-paths; paths=$$?; \
	echo "own checks exit $$own, sign-off exit $$result, final paths exit $$paths"; \
	test $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0

signoff-clip:
	@$(MAKE) --no-print-directory eco-gds; eco_layout=$$?; \
	$(MAKE) --no-print-directory eco-own-checks; own=$$?; \
	$(signoff_clip_run); result=$$?; \
	$(MAKE) --no-print-directory eco-final-paths; paths=$$?; \
	echo "ECO layout exit $$eco_layout, own checks exit $$own, sign-off exit $$result, final paths exit $$paths"; \
	test $$eco_layout -eq 0 -a $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0

signoff-compact:
	@$(MAKE) --no-print-directory compact-gds; compact_layout=$$?; \
	$(MAKE) --no-print-directory compact-own-checks; own=$$?; \
	$(signoff_compact_run); result=$$?; \
	$(MAKE) --no-print-directory compact-final-paths; paths=$$?; \
	echo "derivative layout exit $$compact_layout, own checks exit $$own, sign-off exit $$result, final paths exit $$paths"; \
	test $$compact_layout -eq 0 -a $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0

signoff-135:
	@$(MAKE) --no-print-directory speed-gds; speed_layout=$$?; \
	$(MAKE) --no-print-directory speed-own-checks; own=$$?; \
	$(signoff_speed_run); result=$$?; \
	$(MAKE) --no-print-directory speed-final-paths; paths=$$?; \
	$(MAKE) --no-print-directory speed-sram-paths; sram=$$?; \
	echo "grade layout exit $$speed_layout, own checks exit $$own, sign-off exit $$result, final paths exit $$paths, SRAM paths exit $$sram"; \
	test $$speed_layout -eq 0 -a $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0 -a $$sram -eq 0

# The power-recovery level alone. Its SRAM weighing case reads release
# 1.1's sign-off run, which signoff-clip makes.
signoff-lp:
	@$(MAKE) --no-print-directory lp-gds; lp_layout=$$?; \
	$(MAKE) --no-print-directory lp-own-checks; own=$$?; \
	$(signoff_lp_run); result=$$?; \
	( $(lp_run_checks) ); checks=$$?; \
	echo "power-recovery layout exit $$lp_layout, own checks exit $$own, sign-off exit $$result, run checks exit $$checks"; \
	test $$lp_layout -eq 0 -a $$own -eq 0 -a $$result -eq 0 -a $$checks -eq 0

# The 512-word derivative alone.
signoff-cap512:
	@$(MAKE) --no-print-directory cap512-gds; cap512_layout=$$?; \
	$(MAKE) --no-print-directory cap512-own-checks; own=$$?; \
	$(signoff_cap512_run); result=$$?; \
	$(MAKE) --no-print-directory cap512-final-paths; paths=$$?; \
	$(MAKE) --no-print-directory cap512-sram-paths; sram=$$?; \
	echo "512-word derivative layout exit $$cap512_layout, own checks exit $$own, sign-off exit $$result, final paths exit $$paths, SRAM paths exit $$sram"; \
	test $$cap512_layout -eq 0 -a $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0 -a $$sram -eq 0

# CONTINUOUS INTEGRATION
# The ECO level adds its bench, coverage and mutants on the patched RTL and
# its early run on the patched RTL's synthesis. CI builds no ECO layout.
# The compact derivative adds its flow through detailed placement, its
# floorplan and scan check with the bad case against the block's outline,
# its early run on the placed DEF and the equivalence of the placed
# netlist with the patched RTL. The speed grade adds the same on its own
# RTL, with its pin check against release 1.1's abstract and the check
# that every source gives its two periods, each with its bad case. The
# power-recovery level adds its flow through detailed placement, its pin
# check and floorplan check with their bad cases, its early run on the
# placed DEF, the equivalence of the placed netlist with its RTL, and the
# comparison of its changed modules with release 1.1's, with their cases.
# The 512-word derivative adds its flow through detailed placement, its
# pin order check and floorplan check with their bad cases, its early run
# on the placed DEF, the equivalence of the placed netlist with its RTL,
# and its bench of BIST requests during a capture with its cases.
# Every sign-off configuration's test modes must read its own
# layout's port groups, with the bad case of the speed grade pointed at
# release 1.0's.
CI_CHECKS = model-test bench placed place-cases equiv early check-floorplan check-floorplan-cases scan-flush scan-flush-cases \
	eco-bench eco-early compact-placed compact-check-floorplan compact-check-floorplan-case compact-early compact-equiv \
	speed-placed speed-check-pins speed-check-pins-case speed-check-periods speed-check-periods-case \
	speed-check-floorplan speed-check-floorplan-case speed-early speed-equiv \
	lp-placed lp-check-pins lp-check-pins-case lp-check-floorplan lp-check-floorplan-case lp-early lp-equiv \
	lp-compare lp-compare-cases lp-compare-sram lp-compare-sram-cases \
	cap512-placed cap512-check-pins cap512-check-pins-case cap512-check-floorplan cap512-check-floorplan-case cap512-early cap512-equiv \
	cap512-bist-capture cap512-bist-capture-case \
	check-mode-layouts check-mode-layouts-case

ci:
	@passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$check"; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
