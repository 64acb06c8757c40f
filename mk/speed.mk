# RELEASE 1.3: THE 135 MHZ SPEED GRADE
# eelpout_iqc_135 has release 1.1's function, ports, outline and pins with
# clk_core at 7.407 ns and clk_cfg at 14.814 ns, exactly twice. Its RTL is
# release 1.1's patched RTL with the grade's own patch on top
# (speed/rtl.patch), in a copy of its own under SPEED_SRC; rtl/ and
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
	CORE_PERIOD_NS=$(SPEED_CORE_PERIOD) CFG_PERIOD_NS=$(SPEED_CFG_PERIOD)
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
