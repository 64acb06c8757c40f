# RELEASE 1.2: THE COMPACT DERIVATIVE
# eelpout_iqc_compact has release 1.1's function in a slot of 2,250 x
# 1,500 um. It synthesizes the patched copy of the RTL that the ECO level
# reads (eco-src) and runs the block's stage scripts with its own settings
# file, in its own folders, in a make of its own.
COMPACT_DIR ?= build/compact
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_CHECKS_DIR = $(COMPACT_DIR)/checks
COMPACT_CONFIG = signoff/eelpout_iqc_compact.toml
COMPACT_SETTINGS = flow/compact.tcl
COMPACT_IMAGE_FILE = runs/eelpout_iqc_compact_placed.png
COMPACT_FINAL_IMAGE_FILE = runs/eelpout_iqc_compact.png

# Results repeat exactly at a fixed thread count, as the block's do at 8.
COMPACT_LAYOUT_THREADS = 8

compact_vars = LAYOUT_THREADS=$(COMPACT_LAYOUT_THREADS) LEVEL_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SYNTH_DIR=$(COMPACT_SYNTH_DIR) \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DIRS="$(ECO_RTL_DIRS)" CHECKS_DIR=$(COMPACT_CHECKS_DIR) FLOORPLAN_LEVEL=compact \
	IMAGE_FILE=$(COMPACT_IMAGE_FILE) FINAL_IMAGE_FILE=$(COMPACT_FINAL_IMAGE_FILE)
compact_make = $(MAKE) --no-print-directory $(compact_vars)

# make compact-STAGE runs the flow's target STAGE on the derivative.
COMPACT_STAGES = synth floorplan pdn place placed trial_cts trial_route cts grt route final gds image final-image
COMPACT_STAGE_TARGETS = $(addprefix compact-,$(COMPACT_STAGES))

.PHONY: $(COMPACT_STAGE_TARGETS)

$(COMPACT_STAGE_TARGETS): compact-%: $(ECO_SRC)/applied
	@$(compact_make) $*

# FLOORPLAN AND SCAN CHECK
# The derivative against its own targets; its bad case checks the placed
# derivative against the block's outline and settings, which must fail on
# the die and on utilization.
.PHONY: compact-check-floorplan compact-check-floorplan-case compact-equiv

compact-check-floorplan: $(ECO_SRC)/applied
	@$(compact_make) check-floorplan

COMPACT_FLOORPLAN_CASE_DIR = $(COMPACT_CHECKS_DIR)/floorplan_block_outline

compact-check-floorplan-case: compact-placed
	@mkdir -p $(COMPACT_FLOORPLAN_CASE_DIR)
	@$(MAKE) --no-print-directory check-floorplan FLOW_RULES=off LEVEL_SETTINGS= FLOORPLAN_LEVEL=block \
		LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) CHECKS_DIR=$(COMPACT_FLOORPLAN_CASE_DIR) \
		> $(COMPACT_FLOORPLAN_CASE_DIR)/case.log 2>&1; status=$$?; \
	log=$(COMPACT_FLOORPLAN_CASE_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL die ' $$log && grep -q '^FAIL utilization ' $$log; then \
		echo "OK   block outline: exit $$status, $$(grep -c '^FAIL ' $$log) checks failed, die and utilization among them"; \
		grep -E '^FAIL (die|utilization) ' $$log; \
	else \
		echo "MISS block outline: exit $$status, see $$log"; exit 1; \
	fi

# EQUIVALENCE OF THE PLACED NETLIST
# The last netlist of the CI flow against the patched RTL, functional mode.
compact-equiv: $(ECO_SRC)/applied
	@$(compact_make) equiv EQUIV_DIR=$(COMPACT_CHECKS_DIR)/equiv

# A make pointed at the derivative's folder without its settings would
# rebuild it as the block.
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(COMPACT_LAYOUT_DIR)))
ifneq ($(FLOW_RULES),off)
ifneq ($(LEVEL_SETTINGS),$(COMPACT_SETTINGS))
$(error LAYOUT_DIR is the derivative's layout: run make compact-STAGE, or set LEVEL_SETTINGS=$(COMPACT_SETTINGS))
endif
endif
endif

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# Every own check of the block, its bad cases included, runs again on the
# derivative's layout in a sub-make with the stage rules off, reading the
# patched RTL, its synthesis in the derivative's folder and the patched
# benches, as the ECO level's checks do.
COMPACT_POWER_DIR = $(COMPACT_DIR)/power
COMPACT_SIGNOFF_OUT ?= build/signoff/eelpout_iqc_compact
COMPACT_HANDOFF_DIR = handoff/compact
COMPACT_IR_MAP = runs/ir_shift_map_compact.png

compact_check_vars = FLOW_RULES=off LAYOUT_THREADS=$(COMPACT_LAYOUT_THREADS) LEVEL_SETTINGS=$(COMPACT_SETTINGS) FLOORPLAN_LEVEL=compact \
	LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) SYNTH_DIR=$(COMPACT_SYNTH_DIR) \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DIRS="$(ECO_RTL_DIRS)" \
	CHECKS_DIR=$(COMPACT_CHECKS_DIR) POWER_DIR=$(COMPACT_POWER_DIR) \
	RESET_SIM_LIST=$(ECO_LISTS)/reset_sim.f SCAN_FLUSH_LIST=$(ECO_LISTS)/scan_flush.f CAPTURE_LIST=$(ECO_LISTS)/scan_capture.f \
	EQUIV_CAPTURE_REFERENCE=$(ECO_SRC)/tb/capture/equiv_reference.v EQUIV_CAPTURE_WRAPPER=$(ECO_SRC)/tb/capture/equiv_netlist.v \
	IR_MAP_IMAGE=$(COMPACT_IR_MAP) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR)

COMPACT_LAYOUT_FILES = final.odb final.def final.v final_functional.v final.gds scan_chains.f scan_groups.sdc

# The list of OWN_CHECKS in the Makefile, spelled out because the rules
# below are read before it.
COMPACT_REPEATED_CHECKS = clock-report equiv-final equiv-final-capture equiv-final-capture-case reset-sim reset-sim-cases \
	scan-flush-final scan-capture scan-capture-case ir-shift ir-shift-case views views-case ir-shift-map \
	equiv-final-shift equiv-final-shift-case port-groups
COMPACT_OWN_CHECKS = $(addprefix compact-,$(COMPACT_REPEATED_CHECKS))
COMPACT_CHECK_TARGETS = $(addprefix compact-,$(COMPACT_REPEATED_CHECKS) final-paths handoff-update)

.PHONY: compact-check-inputs compact-own-checks $(COMPACT_CHECK_TARGETS)

compact-check-inputs: $(ECO_LISTS)/lists.done
	@for file in $(COMPACT_SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix $(COMPACT_LAYOUT_DIR)/,$(COMPACT_LAYOUT_FILES)); do \
		test -s $$file || { echo "compact checks: $$file is missing or empty"; exit 1; }; \
	done

# make compact-CHECK runs the block's target CHECK on the derivative.
$(COMPACT_CHECK_TARGETS): compact-%: compact-check-inputs
	@$(MAKE) --no-print-directory $* $(compact_check_vars)

compact-own-checks: compact-check-inputs
	@passed=0; failed=0; failures=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "compact own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# EARLY SIGN-OFF
# The derivative's constraints and taps on its placed DEF, after scan
# insertion, as release 1.0's early run reads its own.
COMPACT_EARLY_DIR ?= build/signoff/eelpout_iqc_compact_early

.PHONY: compact-early
compact-early: compact-placed
	@$(call early_run,$(COMPACT_CONFIG),$(COMPACT_LAYOUT_DIR)/6_placed.def,$(COMPACT_EARLY_DIR))

# OPENINGS AND CONGESTION
# The signals that the routed layout passes through the corridor (cut
# midway between rows M1 and M2) and the openings of rows N and S (cut at
# the row's inner edge), against their tracks; and the congestion map
# of the last global route, with the cells over capacity counted in the
# same three places.
COMPACT_CONGESTION_MAP = runs/eelpout_iqc_compact_congestion.png
COMPACT_CONGESTION_AREAS = --area corridor:712.9,585.4,1536.5,952.1 --area north:1425.7,1322.1,1536.5,1500 \
	--area south:1408.0,0,1553.8,261.4

.PHONY: compact-openings compact-congestion

COMPACT_OPENING_CUTS = --cut corridor:712.9,1536.5,810.1 --cut north:1425.7,1536.5,1322.1 --cut south:1408.0,1553.8,261.4

compact-openings: compact-check-inputs
	@python3 flow/report_openings.py --def $(COMPACT_LAYOUT_DIR)/final.def $(COMPACT_OPENING_CUTS) \
		> $(COMPACT_LAYOUT_DIR)/reports/openings.rpt || { cat $(COMPACT_LAYOUT_DIR)/reports/openings.rpt; exit 1; }
	@cat $(COMPACT_LAYOUT_DIR)/reports/openings.rpt

compact-congestion: compact-grt
	@for report in 9_congestion 9_congestion_repaired 9_congestion_final; do \
		out=$(COMPACT_LAYOUT_DIR)/reports/$$report.png; \
		if [ $$report = 9_congestion_final ]; then out=$(COMPACT_CONGESTION_MAP); fi; \
		python3 flow/congestion_map.py --def $(COMPACT_LAYOUT_DIR)/6_placed.def --log $(COMPACT_LAYOUT_DIR)/logs/9_grt.log \
			--overflow-line '$(route_overflow_line)' --route-line '$(route_done_line)' \
			--report $(COMPACT_LAYOUT_DIR)/reports/$$report.rpt $(COMPACT_CONGESTION_AREAS) $$out || exit 1; \
	done

# CELL AREA BY BAND
# Standard cell area and density of band 1, band 2, the corridor and the
# two edge openings, on the placed and on the final DEF.
COMPACT_REGIONS = --region band1:10.08,952.11,2239.68,1322.11 --region band2:10.08,261.35,2239.68,585.37 \
	--region corridor:712.91,585.37,1536.48,952.11 --region north:1425.71,1322.11,1536.48,1459.08 \
	--region south:1407.95,41.58,1553.76,261.35
COMPACT_BAND_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach name,$(MACRO_NAMES),--lef $(KIT_SRAM_DIR)/lef/$(name).lef)

.PHONY: compact-bands
compact-bands: compact-check-inputs
	@for stage in 6_placed final; do \
		python3 flow/report_bands.py --def $(COMPACT_LAYOUT_DIR)/$$stage.def $(COMPACT_BAND_LEFS) $(COMPACT_REGIONS) \
			$(COMPACT_LAYOUT_DIR)/reports/bands_$$stage.rpt || exit 1; \
	done
