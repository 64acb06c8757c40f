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

.PHONY: bench ci signoff own-checks clock-report equiv-final final-paths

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
# with the hold slack between every ordered pair of scan groups.
PATHS_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
PATHS_MODES = func shift capture

final-paths: $(LAYOUT_DIR)/final.odb
	@status=0; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "final-paths: no $$spef, run make signoff first"; exit 1; }; \
		for mode in $(PATHS_MODES); do \
			rm -f $(LAYOUT_DIR)/reports/paths_$${mode}_$$corner.rpt; \
			PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SPEF=$$spef \
				$(call layout_report_cmd,flow/report_paths.tcl,$(LAYOUT_DIR)/logs/paths_$${mode}_$$corner.run.json) \
				> $(LAYOUT_DIR)/logs/paths_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -q "^Startpoint" $(LAYOUT_DIR)/reports/paths_$${mode}_$$corner.rpt 2>/dev/null \
				|| { echo "final-paths: no paths for $$mode at $$corner"; status=1; }; \
		done; \
		grep -A 5 "between scan groups" $(LAYOUT_DIR)/reports/paths_shift_$$corner.rpt || status=1; \
	done; \
	exit $$status

OWN_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map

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
# The whole run, every mode and corner and the decks, on the merged GDS,
# after the project's own checks, and the path reports on its parasitics.
# All must pass.
SIGNOFF_OUT ?= build/signoff/eelpout_iqc
SIGNOFF_ARGS ?=

signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.def
	@$(MAKE) --no-print-directory own-checks; own=$$?; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); result=$$?; \
	$(MAKE) --no-print-directory final-paths; paths=$$?; \
	echo "own checks exit $$own, sign-off exit $$result, final paths exit $$paths"; \
	test $$own -eq 0 -a $$result -eq 0 -a $$paths -eq 0

# CONTINUOUS INTEGRATION
CI_CHECKS = model-test bench placed place-cases equiv early check-floorplan check-floorplan-cases scan-flush scan-flush-cases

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
