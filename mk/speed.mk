# RELEASE 1.3: THE 135 MHZ SPEED GRADE
# eelpout_iqc_135 has release 1.1's function, ports, outline and pins with
# clk_core at 7.407 ns and clk_cfg at 14.814 ns, exactly twice. Its RTL is
# release 1.1's patched RTL with the grade's own copies of the modules it
# changes (speed/rtl/), in a copy of its own under SPEED_SRC; rtl/ and
# eco/rtl.patch stay as released. The grade runs the block's stage scripts
# with its own settings file (flow/speed.tcl), in its own folders, in a make
# of its own.
SPEED_DIR ?= build/speed
SPEED_SRC = $(SPEED_DIR)/src
SPEED_SYNTH_DIR = $(SPEED_DIR)/synth
SPEED_LAYOUT_DIR = $(SPEED_DIR)/layout
SPEED_CHECKS_DIR = $(SPEED_DIR)/checks
SPEED_CONFIG = signoff/eelpout_iqc_135.toml
SPEED_SETTINGS = flow/speed.tcl
SPEED_IMAGE_FILE = runs/eelpout_iqc_135_placed.png
SPEED_FINAL_IMAGE_FILE = runs/eelpout_iqc_135.png

# The grade's periods. The functional constraints read them from the
# environment; flow/speed.tcl names the same two numbers, so that each
# stage's inputs change with them.
SPEED_CORE_PERIOD = 7.407
SPEED_CFG_PERIOD = 14.814

# The design's size parameter, as the top level sets it, for the module
# benches that compare the grade's copies with release 1.1.
CONJ_TAPS ?= $(shell sed -n 's/^ *parameter CONJ_TAPS *= *\([0-9]*\).*/\1/p' rtl/eelpout_iqc.v)

# Release 1.1's abstract, whose pin places the grade keeps.
SPEED_RELEASED_LEF = handoff/eelpout_iqc.lef
SPEED_RELEASED_ORDER = handoff/eelpout_iqc_pins.csv

# Results repeat exactly at a fixed thread count, as the block's do at 8.
SPEED_LAYOUT_THREADS = 8

# SOURCES
# Release 1.1's patches (RTL, bench, reset bench), then the grade's own
# copies of the modules that it changes (speed/rtl/UNIT/MODULE.v), each of
# which replaces the patched module of the same path.
SPEED_PATCHES = eco/rtl.patch eco/bench.patch eco/reset_sim.patch
SPEED_MODULES = $(sort $(wildcard speed/rtl/*/*.v speed/rtl/*.v))

.PHONY: speed-src
speed-src: $(SPEED_SRC)/applied

$(SPEED_SRC)/src.inputs: stamp_files = $(SPEED_PATCHES) $(SPEED_MODULES) $(ECO_COPIED)
$(SPEED_SRC)/src.inputs: stamp_words = patch

# Each copy starts from the committed files, so a patch never lands twice.
$(SPEED_SRC)/applied: $(SPEED_SRC)/src.inputs
	@rm -rf $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $(SPEED_SRC)/model
	@mkdir -p $(SPEED_SRC)
	@cp -r rtl tb model $(SPEED_SRC)/
	@for patch_file in $(SPEED_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(SPEED_SRC) < $$patch_file || { echo "speed-src: $$patch_file does not apply"; exit 1; }; \
	done
	@for module in $(SPEED_MODULES); do \
		target=$(SPEED_SRC)/$${module#speed/}; \
		test -f $$target || { echo "speed-src: $$module replaces no module of the patched RTL"; exit 1; }; \
		cp $$module $$target; \
	done
	@echo "speed sources: $(SPEED_PATCHES) applied in $(SPEED_SRC), $(words $(SPEED_MODULES)) modules replaced"
	@touch $@

SPEED_RTL_FILES = $(addprefix $(SPEED_SRC)/,$(RTL_FILES))
SPEED_RTL_DIRS = $(addprefix $(SPEED_SRC)/,$(RTL_DIRS))

speed_vars = LAYOUT_THREADS=$(SPEED_LAYOUT_THREADS) LEVEL_SETTINGS=$(SPEED_SETTINGS) LAYOUT_DIR=$(SPEED_LAYOUT_DIR) SYNTH_DIR=$(SPEED_SYNTH_DIR) \
	RTL_FILES="$(SPEED_RTL_FILES)" RTL_DIRS="$(SPEED_RTL_DIRS)" CHECKS_DIR=$(SPEED_CHECKS_DIR) FLOORPLAN_LEVEL=speed \
	IMAGE_FILE=$(SPEED_IMAGE_FILE) FINAL_IMAGE_FILE=$(SPEED_FINAL_IMAGE_FILE) \
	CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD) LEVEL_INPUTS=$(SPEED_RELEASED_LEF)
speed_make = $(MAKE) --no-print-directory $(speed_vars)

# The functional constraints read the periods from the environment. A make
# that is given them passes them on to every tool it starts.
ifneq ($(CORE_PERIOD_NS),)
export CORE_PERIOD_NS CFG_PERIOD_NS
endif

# make speed-STAGE runs the flow's target STAGE on the grade.
SPEED_STAGES = synth floorplan pdn place placed trial_cts trial_route cts grt route final gds image final-image
SPEED_STAGE_TARGETS = $(addprefix speed-,$(SPEED_STAGES))

.PHONY: $(SPEED_STAGE_TARGETS)

$(SPEED_STAGE_TARGETS): speed-%: $(SPEED_SRC)/applied
	@$(speed_make) $*

# A make pointed at the grade's folder without its settings would rebuild
# it as the block.
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(SPEED_LAYOUT_DIR)))
ifneq ($(FLOW_RULES),off)
ifneq ($(LEVEL_SETTINGS),$(SPEED_SETTINGS))
$(error LAYOUT_DIR is the grade's layout: run make speed-STAGE, or set LEVEL_SETTINGS=$(SPEED_SETTINGS))
endif
endif
endif

# SPEED SCREEN
# Release 1.1's routed database timed at the grade's periods on the
# parasitics of its sign-off run: every failing endpoint by unit and
# domain, at the slow corner.
SCREEN_DB ?= $(ECO_LAYOUT_DIR)/final.odb
SCREEN_SPEF ?= $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SCREEN_REPORT ?= $(SPEED_DIR)/screen/screen.rpt

.PHONY: speed-screen
speed-screen:
	@test -f $(SCREEN_DB) || { echo "speed-screen: no $(SCREEN_DB), run make eco-gds first"; exit 1; }
	@test -f $(SCREEN_SPEF) || { echo "speed-screen: no $(SCREEN_SPEF), run the ECO level's sign-off first"; exit 1; }
	@mkdir -p $(dir $(SCREEN_REPORT))
	@CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD) SCREEN_DB=$(SCREEN_DB) SCREEN_SPEF=$(SCREEN_SPEF) \
		SCREEN_REPORT=$(SCREEN_REPORT) $(call layout_report_cmd,flow/screen_speed.tcl,$(dir $(SCREEN_REPORT))screen.run.json) \
		> $(dir $(SCREEN_REPORT))screen.log 2>&1 || { tail -20 $(dir $(SCREEN_REPORT))screen.log; exit 1; }
	@sed -n '1,/^Startpoint/p' $(SCREEN_REPORT) | grep -v '^Startpoint'

# TIMING BY CLASS
# The screen's table on the grade itself, every endpoint under
# SPEED_CLASS_SLACK: the placed database on placement estimates with ideal
# clocks, and the final database on the parasitics of the grade's sign-off
# run, at the slow corner.
SPEED_CLASS_SLACK ?= 0.5

# $(call speed_class_run,DATABASE,PARASITICS,REPORT)
speed_class_run = mkdir -p $(dir $(3)); \
	CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD) LEVEL_SETTINGS=$(SPEED_SETTINGS) \
	SCREEN_DB=$(1) SCREEN_SPEF=$(2) SCREEN_REPORT=$(3) SCREEN_SLACK=$(SPEED_CLASS_SLACK) \
	$(call layout_report_cmd,flow/screen_speed.tcl,$(basename $(3)).run.json) > $(basename $(3)).log 2>&1 \
		|| { tail -20 $(basename $(3)).log; exit 1; }; \
	sed -n '1,/^Startpoint/p' $(3) | grep -v '^Startpoint'

.PHONY: speed-classes-placed speed-classes-final
speed-classes-placed: speed-placed
	@$(call speed_class_run,$(SPEED_LAYOUT_DIR)/6_placed.odb,placement,$(SPEED_DIR)/classes/placed.rpt)

speed-classes-final: speed-check-inputs
	@test -f $(SPEED_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "speed-classes-final: run the grade's sign-off first"; exit 1; }
	@$(call speed_class_run,$(SPEED_LAYOUT_DIR)/final.odb,$(SPEED_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef,$(SPEED_DIR)/classes/final.rpt)

# BENCH
# The locked bench of release 1.1, unchanged, on the grade's RTL at the
# grade's core period. A run starts in the copy's folder, so that the file
# list finds the grade's RTL, and reads the model cases of the checkout.
SPEED_BENCH_DIR = $(SPEED_DIR)/bench
SPEED_BENCH_OUT = build/signoff/speed-bench

.PHONY: speed-bench-run speed-bench

speed-bench-run: $(SPEED_SRC)/applied
	@mkdir -p $(SPEED_BENCH_DIR)
	@start=$$(date +%s); log=$(CURDIR)/$(SPEED_BENCH_DIR)/$(BENCH_RUN).log; status_file=$(CURDIR)/$(SPEED_BENCH_DIR)/$(BENCH_RUN).status; \
	( cd $(SPEED_SRC) && $(call bench_run_cmd,$(BENCH_RUN) $(ECO_CASES),$$status_file) ) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^ERROR|^BENCH|^BIST|^FIGURE' $$log | head -n 20; \
	echo "speed-bench-run $(BENCH_RUN) $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$status_file,finish) || { echo "speed-bench-run: the bench did not end the run"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" || { echo "speed-bench-run: $(BENCH_RUN) did not pass"; exit 1; }

speed-bench-run: BENCH_PERIOD = $(SPEED_CORE_PERIOD)

# Sign-off's function checks on the grade's RTL at 7.407 ns.
speed-bench: $(SPEED_SRC)/applied
	signoff run $(SPEED_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SPEED_BENCH_OUT)

# PINS
# Every pin of the grade's layout where release 1.1's abstract and pin
# order have it: layer, shape, place and order. PINS_DEF picks the layout;
# the CI run reads the placed DEF and the own checks the final one.
SPEED_PINS_DEF ?= $(SPEED_LAYOUT_DIR)/6_placed.def
SPEED_PINS_CASE_DIR = $(SPEED_CHECKS_DIR)/pins_case

speed_check_pins_cmd = python3 tests/check_pins.py --lef $(SPEED_RELEASED_LEF) --order $(SPEED_RELEASED_ORDER) --def

.PHONY: speed-check-pins speed-check-pins-final speed-check-pins-case

speed-check-pins: speed-placed
	@$(speed_check_pins_cmd) $(SPEED_PINS_DEF)

speed-check-pins-final:
	@test -s $(SPEED_LAYOUT_DIR)/final.def || { echo "speed-check-pins-final: no $(SPEED_LAYOUT_DIR)/final.def"; exit 1; }
	@$(speed_check_pins_cmd) $(SPEED_LAYOUT_DIR)/final.def

# The bad case moves in_valid 10 um along the west edge in a copy of the
# placed DEF; the check must fail, and on that pin alone.
SPEED_PINS_CASE_PIN = in_valid
speed-check-pins-case: speed-placed
	@rm -rf $(SPEED_PINS_CASE_DIR)
	@mkdir -p $(SPEED_PINS_CASE_DIR)
	@python3 tests/move_pin.py $(SPEED_PINS_DEF) $(SPEED_PINS_CASE_PIN) 0 10 $(SPEED_PINS_CASE_DIR)/moved.def \
		|| { echo "MISS pin moved: the case was not built"; exit 1; }
	@$(speed_check_pins_cmd) $(SPEED_PINS_CASE_DIR)/moved.def > $(SPEED_PINS_CASE_DIR)/check.log 2>&1; status=$$?; \
	others=$$(grep '^FAIL ' $(SPEED_PINS_CASE_DIR)/check.log | grep -v '^FAIL pins: ' | grep -vc "'\?$(SPEED_PINS_CASE_PIN)[ ':]"); \
	if [ $$status -eq 1 ] && grep -q '^FAIL pins: ' $(SPEED_PINS_CASE_DIR)/check.log \
		&& grep -q '^FAIL pin $(SPEED_PINS_CASE_PIN): ' $(SPEED_PINS_CASE_DIR)/check.log && [ "$$others" = 0 ]; then \
		echo "OK   pin moved: exit 1, every difference on $(SPEED_PINS_CASE_PIN): $$(grep '^FAIL pins: ' $(SPEED_PINS_CASE_DIR)/check.log)"; \
	else \
		echo "MISS pin moved: exit $$status, see $(SPEED_PINS_CASE_DIR)/check.log"; exit 1; \
	fi

# PERIODS
# The make, the functional constraints, the settings file, the locked
# limits, the design description and the sign-off configuration must give
# the same two periods, clk_cfg exactly twice clk_core. The bad case is a
# copy of the design description with clk_cfg at 14.815 ns.
SPEED_DESIGN = speed/eelpout_iqc_135.json
SPEED_LIMITS = signoff/eelpout_iqc_135.limits.toml
SPEED_PERIODS_CASE_DIR = $(SPEED_CHECKS_DIR)/periods_case

# $(call speed_check_periods_cmd,DESIGN)
speed_check_periods_cmd = python3 tests/check_periods.py --core $(SPEED_CORE_PERIOD) --cfg $(SPEED_CFG_PERIOD) \
	--sdc constraints/func.sdc --settings $(SPEED_SETTINGS) --limits $(SPEED_LIMITS) --design $(1) --config $(SPEED_CONFIG)

.PHONY: speed-check-periods speed-check-periods-case

speed-check-periods:
	@$(call speed_check_periods_cmd,$(SPEED_DESIGN))

speed-check-periods-case:
	@rm -rf $(SPEED_PERIODS_CASE_DIR)
	@mkdir -p $(SPEED_PERIODS_CASE_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_cfg"]; \
		assert len(clocks) == 1, "no single clk_cfg"; clocks[0]["period_ns"] = 14.815; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SPEED_DESIGN) $(SPEED_PERIODS_CASE_DIR)/design.json \
		|| { echo "MISS cfg period: the case was not built"; exit 1; }
	@$(call speed_check_periods_cmd,$(SPEED_PERIODS_CASE_DIR)/design.json) > $(SPEED_PERIODS_CASE_DIR)/check.log 2>&1; status=$$?; \
	line="$$(grep '^FAIL $(SPEED_PERIODS_CASE_DIR)/design.json:' $(SPEED_PERIODS_CASE_DIR)/check.log)"; \
	if [ $$status -eq 1 ] && [ -n "$$line" ] && grep -q '^FAIL periods: .* 1 faults$$' $(SPEED_PERIODS_CASE_DIR)/check.log; then \
		echo "OK   cfg period 14.815 ns: exit 1, $$line"; \
	else \
		echo "MISS cfg period 14.815 ns: exit $$status, see $(SPEED_PERIODS_CASE_DIR)/check.log"; exit 1; \
	fi

# FLOORPLAN AND SCAN CHECK
# The grade against the block's outline and its own utilization ceiling.
# Its bad case checks the placed compact derivative, a fuller layout in a
# smaller die, against the grade's targets, which must fail on the die and
# on utilization.
SPEED_FLOORPLAN_CASE_DIR = $(SPEED_CHECKS_DIR)/floorplan_compact

.PHONY: speed-check-floorplan speed-check-floorplan-case

speed-check-floorplan: $(SPEED_SRC)/applied
	@$(speed_make) check-floorplan

speed-check-floorplan-case: compact-placed
	@mkdir -p $(SPEED_FLOORPLAN_CASE_DIR)
	@$(MAKE) --no-print-directory check-floorplan FLOW_RULES=off LEVEL_SETTINGS= FLOORPLAN_LEVEL=speed \
		LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) CHECKS_DIR=$(SPEED_FLOORPLAN_CASE_DIR) \
		> $(SPEED_FLOORPLAN_CASE_DIR)/case.log 2>&1; status=$$?; \
	log=$(SPEED_FLOORPLAN_CASE_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '^check_floorplan: level speed' $$log && grep -q '^FAIL die ' $$log \
		&& grep -q '^FAIL utilization ' $$log; then \
		echo "OK   compact layout at the grade's targets: exit $$status, $$(grep -c '^FAIL ' $$log) checks failed, die and utilization among them"; \
		grep -E '^FAIL (die|utilization) ' $$log; \
	else \
		echo "MISS compact layout at the grade's targets: exit $$status, see $$log"; exit 1; \
	fi

# EARLY SIGN-OFF AND EQUIVALENCE OF THE PLACED NETLIST
SPEED_EARLY_DIR ?= build/signoff/eelpout_iqc_135_early

.PHONY: speed-early speed-equiv
speed-early: speed-placed
	@$(call early_run,$(SPEED_CONFIG),$(SPEED_LAYOUT_DIR)/6_placed.def,$(SPEED_EARLY_DIR))

speed-equiv: $(SPEED_SRC)/applied
	@$(speed_make) equiv EQUIV_DIR=$(SPEED_CHECKS_DIR)/equiv

# OWN CHECKS ON THE GRADE'S LAYOUT
# Every own check of the block, its bad cases included, runs again on the
# grade's layout in a sub-make with the stage rules off, reading the
# grade's RTL, its synthesis in the grade's folder and the patched benches
# of the grade's copy, as the derivative's checks do. The grade adds its
# pin check on the final DEF, the comparison of its changed modules with
# release 1.1 and their cases, and the SRAM path report of the lead window.
SPEED_POWER_DIR = $(SPEED_DIR)/power
SPEED_SIGNOFF_OUT ?= build/signoff/eelpout_iqc_135
SPEED_HANDOFF_DIR = handoff/135
SPEED_IR_MAP = runs/ir_shift_map_135.png
SPEED_LISTS = $(SPEED_CHECKS_DIR)/lists

speed_check_vars = FLOW_RULES=off LAYOUT_THREADS=$(SPEED_LAYOUT_THREADS) LEVEL_SETTINGS=$(SPEED_SETTINGS) FLOORPLAN_LEVEL=speed \
	LAYOUT_DIR=$(SPEED_LAYOUT_DIR) SYNTH_DIR=$(SPEED_SYNTH_DIR) \
	RTL_FILES="$(SPEED_RTL_FILES)" RTL_DIRS="$(SPEED_RTL_DIRS)" \
	CHECKS_DIR=$(SPEED_CHECKS_DIR) POWER_DIR=$(SPEED_POWER_DIR) \
	RESET_SIM_LIST=$(SPEED_LISTS)/reset_sim.f SCAN_FLUSH_LIST=$(SPEED_LISTS)/scan_flush.f CAPTURE_LIST=$(SPEED_LISTS)/scan_capture.f \
	EQUIV_CAPTURE_REFERENCE=$(SPEED_SRC)/tb/capture/equiv_reference.v EQUIV_CAPTURE_WRAPPER=$(SPEED_SRC)/tb/capture/equiv_netlist.v \
	IR_MAP_IMAGE=$(SPEED_IR_MAP) SIGNOFF_OUT=$(SPEED_SIGNOFF_OUT) HANDOFF_DIR=$(SPEED_HANDOFF_DIR) \
	CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD)

SPEED_LAYOUT_FILES = final.odb final.def final.v final_functional.v final.gds scan_chains.f scan_groups.sdc

$(SPEED_LISTS)/lists.done: $(SPEED_SRC)/applied
	@mkdir -p $(SPEED_LISTS)
	@for list in $(ECO_BENCH_LISTS); do \
		sed 's|^tb/|$(SPEED_SRC)/tb/|' $(SPEED_SRC)/$$list > $(SPEED_LISTS)/$$(basename $$list) || exit 1; \
	done
	@touch $@

# The list of OWN_CHECKS in the Makefile, spelled out because the rules
# below are read before it.
SPEED_REPEATED_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases \
	scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map \
	equiv-final-shift equiv-final-shift-case port-groups
SPEED_OWN_CHECKS = $(addprefix speed-,$(SPEED_REPEATED_CHECKS)) speed-check-pins-final speed-check-periods speed-check-periods-case \
	speed-compare speed-compare-cases
SPEED_CHECK_TARGETS = $(addprefix speed-,$(SPEED_REPEATED_CHECKS) final-paths handoff-update)

.PHONY: speed-check-inputs speed-own-checks speed-sram-paths $(SPEED_CHECK_TARGETS)

speed-check-inputs: $(SPEED_LISTS)/lists.done
	@for file in $(SPEED_SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix $(SPEED_LAYOUT_DIR)/,$(SPEED_LAYOUT_FILES)); do \
		test -s $$file || { echo "speed checks: $$file is missing or empty"; exit 1; }; \
	done

# make speed-CHECK runs the block's target CHECK on the grade.
$(SPEED_CHECK_TARGETS): speed-%: speed-check-inputs
	@$(MAKE) --no-print-directory $* $(speed_check_vars)

speed-own-checks: speed-check-inputs
	@passed=0; failed=0; failures=""; \
	for check in $(SPEED_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "speed own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM PATHS AND THE LEAD WINDOW
# The read and write slack of each SRAM at its clock lead, at both corners
# on the sign-off run's parasitics, and the lead window they allow.
speed-sram-paths: speed-check-inputs
	@status=0; \
	for entry in $(PATHS_CORNERS); do \
		corner=$${entry%%:*}; spef=$(SPEED_SIGNOFF_OUT)/parasitics/$${entry#*:}.spef; \
		test -f $$spef || { echo "speed-sram-paths: no $$spef, run the grade's sign-off first"; exit 1; }; \
		report=$(SPEED_LAYOUT_DIR)/reports/sram_paths_$$corner.rpt; rm -f $$report; \
		LAYOUT_DIR=$(SPEED_LAYOUT_DIR) LEVEL_SETTINGS=$(SPEED_SETTINGS) PATHS_CORNER=$$corner PATHS_SPEF=$$spef \
			CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD) \
			$(call layout_report_cmd,flow/report_sram_paths.tcl,$(SPEED_LAYOUT_DIR)/logs/sram_paths_$$corner.run.json) \
			> $(SPEED_LAYOUT_DIR)/logs/sram_paths_$$corner.log 2>&1 || status=1; \
		if grep -q '^lead window at ' $$report 2>/dev/null; then cat $$report; \
		else echo "speed-sram-paths: no window at $$corner, see $(SPEED_LAYOUT_DIR)/logs/sram_paths_$$corner.log"; status=1; fi; \
	done; \
	exit $$status
