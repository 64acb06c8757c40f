# RELEASE 1.6: THE DERIVATIVE WITH 512-WORD CAPTURE BUFFERS
# eelpout_iqc_cap512 has release 1.1's function, ports, pin order, clocks,
# modes and chains, with the four 256x32 capture buffers in two 512x32
# macros, in a smaller die. Its RTL is release 1.1's patched RTL with the
# level's own copies of the modules it changes (cap512/rtl/), in a copy of
# its own under CAP512_SRC. The level runs the block's stage scripts with
# its own settings file (flow/cap512.tcl), in its own folders.
CAP512_DIR ?= build/cap512
CAP512_SRC = $(CAP512_DIR)/src
CAP512_SYNTH_DIR = $(CAP512_DIR)/synth
CAP512_LAYOUT_DIR = $(CAP512_DIR)/layout
CAP512_CHECKS_DIR = $(CAP512_DIR)/checks
CAP512_CONFIG = signoff/eelpout_iqc_cap512.toml
CAP512_SETTINGS = flow/cap512.tcl
CAP512_IMAGE_FILE = runs/eelpout_iqc_cap512_placed.png
CAP512_FINAL_IMAGE_FILE = runs/eelpout_iqc_cap512.png

# Release 1.1's pin order, whose edges and sequence the level keeps.
CAP512_RELEASED_ORDER = handoff/eelpout_iqc_pins.csv

# Results repeat exactly at a fixed thread count, as the block's do at 8.
CAP512_LAYOUT_THREADS = 8

# SOURCES
# Release 1.1's patches (RTL, bench, reset bench), then the level's own
# copies of the modules that it changes (cap512/rtl/UNIT/MODULE.v), each
# of which replaces the patched module of the same path.
CAP512_PATCHES = eco/rtl.patch eco/bench.patch eco/reset_sim.patch
CAP512_MODULES = $(sort $(wildcard cap512/rtl/*/*.v cap512/rtl/*.v))

.PHONY: cap512-src
cap512-src: $(CAP512_SRC)/applied

$(CAP512_SRC)/src.inputs: stamp_files = $(CAP512_PATCHES) $(CAP512_MODULES) $(ECO_COPIED)
$(CAP512_SRC)/src.inputs: stamp_words = patch

# Each copy starts from the committed files, so a patch never lands twice.
$(CAP512_SRC)/applied: $(CAP512_SRC)/src.inputs
	@rm -rf $(CAP512_SRC)/rtl $(CAP512_SRC)/tb $(CAP512_SRC)/model
	@mkdir -p $(CAP512_SRC)
	@cp -r rtl tb model $(CAP512_SRC)/
	@for patch_file in $(CAP512_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(CAP512_SRC) < $$patch_file || { echo "cap512-src: $$patch_file does not apply"; exit 1; }; \
	done
	@for module in $(CAP512_MODULES); do \
		target=$(CAP512_SRC)/$${module#cap512/}; \
		test -f $$target || { echo "cap512-src: $$module replaces no module of the patched RTL"; exit 1; }; \
		cp $$module $$target; \
	done
	@echo "cap512 sources: $(CAP512_PATCHES) applied in $(CAP512_SRC), $(words $(CAP512_MODULES)) modules replaced"
	@touch $@

CAP512_RTL_FILES = $(addprefix $(CAP512_SRC)/,$(RTL_FILES))
CAP512_RTL_DIRS = $(addprefix $(CAP512_SRC)/,$(RTL_DIRS))

# BENCH
# The locked bench of release 1.1, unchanged, on the level's RTL. A run
# starts in the copy's folder, so that the file list finds the level's
# RTL, and reads the model cases of the checkout.
CAP512_BENCH_DIR = $(CAP512_DIR)/bench
CAP512_BENCH_OUT = build/signoff/cap512-bench

.PHONY: cap512-bench-run cap512-bench

cap512-bench-run: $(CAP512_SRC)/applied
	@mkdir -p $(CAP512_BENCH_DIR)
	@start=$$(date +%s); log=$(CURDIR)/$(CAP512_BENCH_DIR)/$(BENCH_RUN).log; status_file=$(CURDIR)/$(CAP512_BENCH_DIR)/$(BENCH_RUN).status; \
	( cd $(CAP512_SRC) && $(call bench_run_cmd,$(BENCH_RUN) $(ECO_CASES),$$status_file) ) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^ERROR|^BENCH|^BIST|^FIGURE' $$log | head -n 20; \
	echo "cap512-bench-run $(BENCH_RUN) $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$status_file,finish) || { echo "cap512-bench-run: the bench did not end the run"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" || { echo "cap512-bench-run: $(BENCH_RUN) did not pass"; exit 1; }

# Sign-off's function checks on the level's RTL.
cap512-bench: $(CAP512_SRC)/applied
	signoff run $(CAP512_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CAP512_BENCH_OUT)

cap512_vars = LAYOUT_THREADS=$(CAP512_LAYOUT_THREADS) LEVEL_SETTINGS=$(CAP512_SETTINGS) LAYOUT_DIR=$(CAP512_LAYOUT_DIR) SYNTH_DIR=$(CAP512_SYNTH_DIR) \
	RTL_FILES="$(CAP512_RTL_FILES)" RTL_DIRS="$(CAP512_RTL_DIRS)" CHECKS_DIR=$(CAP512_CHECKS_DIR) FLOORPLAN_LEVEL=cap512 \
	IMAGE_FILE=$(CAP512_IMAGE_FILE) FINAL_IMAGE_FILE=$(CAP512_FINAL_IMAGE_FILE) LEVEL_INPUTS=handoff/eelpout_iqc.lef
cap512_make = $(MAKE) --no-print-directory $(cap512_vars)

# make cap512-STAGE runs the flow's target STAGE on the level.
CAP512_STAGES = synth floorplan pdn place placed trial_cts trial_route cts grt route final gds image final-image
CAP512_STAGE_TARGETS = $(addprefix cap512-,$(CAP512_STAGES))

.PHONY: $(CAP512_STAGE_TARGETS)

$(CAP512_STAGE_TARGETS): cap512-%: $(CAP512_SRC)/applied
	@$(cap512_make) $*

# A make pointed at the level's folder without its settings would rebuild
# it as the block.
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(CAP512_LAYOUT_DIR)))
ifneq ($(FLOW_RULES),off)
ifneq ($(LEVEL_SETTINGS),$(CAP512_SETTINGS))
$(error LAYOUT_DIR is the 512-word derivative's layout: run make cap512-STAGE, or set LEVEL_SETTINGS=$(CAP512_SETTINGS))
endif
endif
endif

# PINS
# Every signal pin of the level's layout on release 1.1's edge and layer,
# in release 1.1's sequence along that edge. PINS_DEF picks the layout;
# the CI run reads the placed DEF and the own checks the final one.
CAP512_PINS_DEF ?= $(CAP512_LAYOUT_DIR)/6_placed.def
CAP512_PINS_CASE_DIR = $(CAP512_CHECKS_DIR)/pins_case

cap512_check_pins_cmd = python3 tests/check_pin_order.py --order $(CAP512_RELEASED_ORDER) --def

.PHONY: cap512-check-pins cap512-check-pins-final cap512-check-pins-case

cap512-check-pins: cap512-placed
	@$(cap512_check_pins_cmd) $(CAP512_PINS_DEF)

cap512-check-pins-final:
	@test -s $(CAP512_LAYOUT_DIR)/final.def || { echo "cap512-check-pins-final: no $(CAP512_LAYOUT_DIR)/final.def"; exit 1; }
	@$(cap512_check_pins_cmd) $(CAP512_LAYOUT_DIR)/final.def

# The bad case moves in_valid 40 um north along the west edge in a copy of
# the placed DEF, past its neighbours; the check must fail, and name it.
CAP512_PINS_CASE_PIN = in_valid
cap512-check-pins-case: cap512-placed
	@rm -rf $(CAP512_PINS_CASE_DIR)
	@mkdir -p $(CAP512_PINS_CASE_DIR)
	@python3 tests/move_pin.py $(CAP512_PINS_DEF) $(CAP512_PINS_CASE_PIN) 0 40 $(CAP512_PINS_CASE_DIR)/moved.def \
		|| { echo "MISS pin moved: the case was not built"; exit 1; }
	@$(cap512_check_pins_cmd) $(CAP512_PINS_CASE_DIR)/moved.def > $(CAP512_PINS_CASE_DIR)/check.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin order: ' $(CAP512_PINS_CASE_DIR)/check.log \
		&& grep -q '^FAIL pin [^ ]*: west edge place .* release has $(CAP512_PINS_CASE_PIN)$$' $(CAP512_PINS_CASE_DIR)/check.log; then \
		echo "OK   pin moved: exit 1, $$(grep '^FAIL pin order: ' $(CAP512_PINS_CASE_DIR)/check.log)"; \
	else \
		echo "MISS pin moved: exit $$status, see $(CAP512_PINS_CASE_DIR)/check.log"; exit 1; \
	fi

# FLOORPLAN AND SCAN CHECK
# The level against its own die at 53%. Its bad case checks the placed
# power-recovery level, in the block's outline, against the level's
# targets, which must fail on the die that its settings give.
CAP512_FLOORPLAN_CASE_DIR = $(CAP512_CHECKS_DIR)/floorplan_block_outline

.PHONY: cap512-check-floorplan cap512-check-floorplan-case

cap512-check-floorplan: $(CAP512_SRC)/applied
	@$(cap512_make) check-floorplan

cap512-check-floorplan-case: lp-placed
	@mkdir -p $(CAP512_FLOORPLAN_CASE_DIR)
	@$(MAKE) --no-print-directory check-floorplan FLOW_RULES=off LEVEL_SETTINGS=$(LP_SETTINGS) FLOORPLAN_LEVEL=cap512 \
		LAYOUT_DIR=$(LP_LAYOUT_DIR) CHECKS_DIR=$(CAP512_FLOORPLAN_CASE_DIR) \
		> $(CAP512_FLOORPLAN_CASE_DIR)/case.log 2>&1; status=$$?; \
	log=$(CAP512_FLOORPLAN_CASE_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '^check_floorplan: level cap512' $$log && grep -qE '^FAIL settings +die .*, the slot is ' $$log; then \
		echo "OK   block outline at the level's targets: exit $$status, $$(grep -c '^FAIL ' $$log) checks failed, the die among them"; \
		grep -E '^FAIL settings ' $$log; \
	else \
		echo "MISS block outline at the level's targets: exit $$status, see $$log"; exit 1; \
	fi

# EARLY SIGN-OFF AND EQUIVALENCE OF THE PLACED NETLIST
CAP512_EARLY_DIR ?= build/signoff/eelpout_iqc_cap512_early

.PHONY: cap512-early cap512-equiv
cap512-early: cap512-placed
	@$(call early_run,$(CAP512_CONFIG),$(CAP512_LAYOUT_DIR)/6_placed.def,$(CAP512_EARLY_DIR))

cap512-equiv: $(CAP512_SRC)/applied
	@$(cap512_make) equiv EQUIV_DIR=$(CAP512_CHECKS_DIR)/equiv

# OWN CHECKS ON THE LEVEL'S LAYOUT
# Every own check of the block, its bad cases included, runs again on the
# level's layout in a sub-make with the stage rules off, reading the
# level's RTL, its synthesis in the level's folder and the patched benches
# of the level's copy, as the other levels' checks do. The level adds its
# pin order check on the final DEF. The SRAM enable case of the shift
# drop check and the fold case of the capture check take cap_buf01, since
# cap_buf0 is not there.
CAP512_POWER_DIR = $(CAP512_DIR)/power
CAP512_SIGNOFF_OUT ?= build/signoff/eelpout_iqc_cap512
CAP512_HANDOFF_DIR = handoff/cap512
CAP512_IR_MAP = runs/ir_shift_map_cap512.png
CAP512_LISTS = $(CAP512_CHECKS_DIR)/lists

cap512_check_vars = FLOW_RULES=off LAYOUT_THREADS=$(CAP512_LAYOUT_THREADS) LEVEL_SETTINGS=$(CAP512_SETTINGS) FLOORPLAN_LEVEL=cap512 \
	LAYOUT_DIR=$(CAP512_LAYOUT_DIR) SYNTH_DIR=$(CAP512_SYNTH_DIR) \
	RTL_FILES="$(CAP512_RTL_FILES)" RTL_DIRS="$(CAP512_RTL_DIRS)" \
	CHECKS_DIR=$(CAP512_CHECKS_DIR) POWER_DIR=$(CAP512_POWER_DIR) IR_CASE_MACRO=cap_buf01 CAPTURE_FOLD_CUT_MACRO=cap_buf01 \
	RESET_SIM_LIST=$(CAP512_LISTS)/reset_sim.f SCAN_FLUSH_LIST=$(CAP512_LISTS)/scan_flush.f CAPTURE_LIST=$(CAP512_LISTS)/scan_capture.f \
	EQUIV_CAPTURE_REFERENCE=$(CAP512_SRC)/tb/capture/equiv_reference.v EQUIV_CAPTURE_WRAPPER=$(CAP512_SRC)/tb/capture/equiv_netlist.v \
	IR_MAP_IMAGE=$(CAP512_IR_MAP) SIGNOFF_OUT=$(CAP512_SIGNOFF_OUT) HANDOFF_DIR=$(CAP512_HANDOFF_DIR)

CAP512_LAYOUT_FILES = final.odb final.def final.v final_functional.v final.gds scan_chains.f scan_groups.sdc

$(CAP512_LISTS)/lists.done: $(CAP512_SRC)/applied
	@mkdir -p $(CAP512_LISTS)
	@for list in $(ECO_BENCH_LISTS); do \
		sed 's|^tb/|$(CAP512_SRC)/tb/|' $(CAP512_SRC)/$$list > $(CAP512_LISTS)/$$(basename $$list) || exit 1; \
	done
	@touch $@

# The list of OWN_CHECKS in the Makefile, spelled out because the rules
# below are read before it.
CAP512_REPEATED_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases \
	scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map \
	equiv-final-shift equiv-final-shift-case port-groups
CAP512_OWN_CHECKS = $(addprefix cap512-,$(CAP512_REPEATED_CHECKS)) cap512-check-pins-final
CAP512_CHECK_TARGETS = $(addprefix cap512-,$(CAP512_REPEATED_CHECKS) final-paths handoff-update)

.PHONY: cap512-check-inputs cap512-own-checks $(CAP512_CHECK_TARGETS)

cap512-check-inputs: $(CAP512_LISTS)/lists.done
	@for file in $(CAP512_SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix $(CAP512_LAYOUT_DIR)/,$(CAP512_LAYOUT_FILES)); do \
		test -s $$file || { echo "cap512 checks: $$file is missing or empty"; exit 1; }; \
	done

# make cap512-CHECK runs the block's target CHECK on the level.
$(CAP512_CHECK_TARGETS): cap512-%: cap512-check-inputs
	@$(MAKE) --no-print-directory $* $(cap512_check_vars)

cap512-own-checks: cap512-check-inputs
	@passed=0; failed=0; failures=""; \
	for check in $(CAP512_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "cap512 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM PATHS AND THE LEAD WINDOW
# The read and write slack of each SRAM at its clock lead, at both corners
# on the sign-off run's parasitics, and the lead window they allow.
.PHONY: cap512-sram-paths
cap512-sram-paths: cap512-check-inputs
	@status=0; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(CAP512_SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "cap512-sram-paths: no $$spef, run the level's sign-off first"; exit 1; }; \
		report=$(CAP512_LAYOUT_DIR)/reports/sram_paths_$$corner.rpt; rm -f $$report; \
		LAYOUT_DIR=$(CAP512_LAYOUT_DIR) LEVEL_SETTINGS=$(CAP512_SETTINGS) PATHS_CORNER=$$corner PATHS_SPEF=$$spef \
			$(call layout_report_cmd,flow/report_sram_paths.tcl,$(CAP512_LAYOUT_DIR)/logs/sram_paths_$$corner.run.json) \
			> $(CAP512_LAYOUT_DIR)/logs/sram_paths_$$corner.log 2>&1 || status=1; \
		if grep -q '^lead window at ' $$report 2>/dev/null; then cat $$report; \
		else echo "cap512-sram-paths: no window at $$corner, see $(CAP512_LAYOUT_DIR)/logs/sram_paths_$$corner.log"; status=1; fi; \
	done; \
	exit $$status

# POWER BREAKDOWN
# Sign-off's power and drop checks on the level's final layout, in a run
# folder of their own, and the breakdown of that run by group, unit, gate
# and SRAM, against release 1.1's (make lp-power-1.1).
CAP512_BREAKDOWN_DIR = $(CAP512_DIR)/power

.PHONY: cap512-power
cap512-power: cap512-gds
	@signoff run $(CAP512_CONFIG) --only power,ir --out build/signoff/power-cap512 | tail -n 3
	@mkdir -p $(CAP512_BREAKDOWN_DIR)
	@python3 flow/power_breakdown.py --run build/signoff/power-cap512 --netlist $(CAP512_LAYOUT_DIR)/final.v \
		--json $(CAP512_BREAKDOWN_DIR)/breakdown-cap512.json > $(CAP512_BREAKDOWN_DIR)/breakdown-cap512.txt
	@sed -n '1,/^REGISTERS/p' $(CAP512_BREAKDOWN_DIR)/breakdown-cap512.txt

# OPENINGS
# The signals that the routed layout passes through the gaps of rows N,
# M1 and M2, the strip between rows M1 and M2, and the opening of row S,
# each cut across its narrowest width, against their tracks.
CAP512_OPENING_CUTS = --cut north:695.57,1741.44,1364.05 --cut m1_gap:712.91,1724.16,927.6 --cut corridor:712.91,1724.16,854.1 \
	--cut m2_gap:695.57,1741.44,739.2 --cut south:695.57,1741.44,261.35

.PHONY: cap512-openings
cap512-openings: cap512-check-inputs
	@python3 flow/report_openings.py --def $(CAP512_LAYOUT_DIR)/final.def $(CAP512_OPENING_CUTS) \
		> $(CAP512_LAYOUT_DIR)/reports/openings.rpt || { cat $(CAP512_LAYOUT_DIR)/reports/openings.rpt; exit 1; }
	@cat $(CAP512_LAYOUT_DIR)/reports/openings.rpt

# CONGESTION
# The congestion map of the last global route, with the edges at or over
# capacity counted in the corridor between the bands and the gaps of rows
# N and M1.
CAP512_CONGESTION_MAP = runs/eelpout_iqc_cap512_congestion.png
CAP512_CONGESTION_AREAS = --area corridor:695.57,629.33,1741.44,996.07 --area north:695.57,1364.05,1741.44,1625 \
	--area south:695.57,0,1741.44,261.35

.PHONY: cap512-congestion
cap512-congestion: cap512-grt
	@python3 flow/congestion_map.py --def $(CAP512_LAYOUT_DIR)/6_placed.def --log $(CAP512_LAYOUT_DIR)/logs/9_grt.log \
		--overflow-line '$(route_overflow_line)' --route-line '$(route_done_line)' \
		--report $(CAP512_LAYOUT_DIR)/reports/9_congestion_final.rpt $(CAP512_CONGESTION_AREAS) $(CAP512_CONGESTION_MAP)
