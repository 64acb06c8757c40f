DESIGN_TOP ?= eelpout_iqc
CONJ_TAPS ?= 3
SYNTH_DIR ?= build/synth
LAYOUT_DIR ?= build/layout
IMAGE_FILE ?= runs/eelpout_iqc_placed.png
FINAL_IMAGE_FILE ?= runs/eelpout_iqc.png

# RTL
# design.json lists the sources; modules it leaves out are found by name in
# the RTL folders. EXTRA_RTL_DIRS takes trial stubs, which never land.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DIRS ?= $(sort $(patsubst %/,%,$(dir $(wildcard rtl/*/*.v))))
EXTRA_RTL_DIRS ?=
RTL_SOURCES = $(RTL_FILES) $(wildcard $(addsuffix /*.v,$(RTL_DIRS) $(EXTRA_RTL_DIRS)))

include tools/tools.mk

export DESIGN_TOP CONJ_TAPS SYNTH_DIR LAYOUT_DIR IMAGE_FILE
export RTL_FILES
export RTL_LIBRARY_DIRS = $(RTL_DIRS) $(EXTRA_RTL_DIRS)

# A derivative level names its own settings file, which flow/settings.tcl
# sources last; the block's levels leave it empty.
LEVEL_SETTINGS ?=
export LEVEL_SETTINGS
# Files that a level's settings name, such as a released abstract.
LEVEL_INPUTS ?=
FLOW_SETTINGS = flow/settings.tcl flow/checks.tcl $(LEVEL_SETTINGS)
FLOW_SDC = constraints/func.sdc constraints/environment.sdc
SCAN_REPLACE_SCRIPT := $(wildcard flow/scan_replace.tcl)
SCAN_INSERT_SCRIPT := $(wildcard flow/scan_insert.tcl)
SCAN_HELPERS := $(filter-out flow/scan_replace.tcl flow/scan_insert.tcl,$(wildcard flow/scan_*.tcl))

.DELETE_ON_ERROR:
.PHONY: synth unit-size floorplan pdn place placed trial_cts cts grt route final gds image final-image FORCE

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_gpl.odb
placed: $(LAYOUT_DIR)/reports/6_placed_summary.rpt
trial_cts: $(LAYOUT_DIR)/trial_cts/trial_cts.odb
cts: $(LAYOUT_DIR)/8_repair.odb
grt: $(LAYOUT_DIR)/9_grt.odb
route: $(LAYOUT_DIR)/10_route.odb
final: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds
image: $(IMAGE_FILE)
final-image: $(FINAL_IMAGE_FILE)

# CONTENT STAMPS
# build/ outlives a checkout, whose files are all new by date, so a stage
# is redone when the content of its inputs changes: each stamp is rewritten
# only when the hashes of its files or its settings differ.
%.inputs: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(stamp_words)'; sha256sum $(stamp_files); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run_stage,SCRIPT,STAGE)
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout stage $(2): $(1)"
	@start=$$(date +%s); \
	if $(call layout_cmd,$(1),$(2)) > $(LAYOUT_DIR)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/run_times.txt; \
	else \
		status=$$?; tail -n 25 $(LAYOUT_DIR)/logs/$(2).log; \
		echo "layout stage $(2) failed with $$status, log in $(LAYOUT_DIR)/logs/$(2).log"; \
		exit $$status; \
	fi
endef

# STAGE RULES
# With FLOW_RULES=off no synthesis or layout stage has a rule, so a check
# that LAYOUT_DIR or SYNTH_DIR points at another level's folders reads the
# files there and never rebuilds them through this flow.
ifneq ($(FLOW_RULES),off)

# SYNTHESIS
$(SYNTH_DIR)/synth.inputs: stamp_files = $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(FLOW_SDC) design.json $(sort $(RTL_SOURCES))
$(SYNTH_DIR)/synth.inputs: stamp_words = $(SYNTH_VERSION) $(DESIGN_TOP) CONJ_TAPS=$(CONJ_TAPS) $(RTL_LIBRARY_DIRS)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.inputs
	@echo "synthesis: $(DESIGN_TOP), CONJ_TAPS=$(CONJ_TAPS)"
	@start=$$(date +%s); \
	if $(synth_cmd) > $(SYNTH_DIR)/synth.log 2>&1; then \
		echo "synth $$(( $$(date +%s) - start )) s"; cat $(SYNTH_DIR)/cell_count.rpt; \
	else \
		status=$$?; tail -n 25 $(SYNTH_DIR)/synth.log; exit $$status; \
	fi

endif

# SIZE BY UNIT
# A second synthesis keeps the module borders and counts the flat
# synthesis' cells by unit, and the final netlist gives the cells that scan,
# the clock trees and repair add. Nothing in the flow reads these reports.
UNIT_SIZE_DIR ?= build/unit_size
UNIT_SIZE_NETLIST ?= $(LAYOUT_DIR)/final.v
export UNIT_SIZE_DIR UNIT_SIZE_NETLIST

unit-size: $(SYNTH_DIR)/$(DESIGN_TOP).v $(UNIT_SIZE_NETLIST)
	@mkdir -p $(UNIT_SIZE_DIR)
	@$(unit_size_cmd) > $(UNIT_SIZE_DIR)/unit_size.log 2>&1 || { tail -n 20 $(UNIT_SIZE_DIR)/unit_size.log; exit 1; }
	@$(layout_cells_cmd) > $(UNIT_SIZE_DIR)/layout_cells.log 2>&1 || { tail -n 20 $(UNIT_SIZE_DIR)/layout_cells.log; exit 1; }
	@cat $(UNIT_SIZE_DIR)/unit_size.rpt $(UNIT_SIZE_DIR)/layout_cells.rpt

ifneq ($(FLOW_RULES),off)

# FLOORPLAN
$(LAYOUT_DIR)/1_floorplan.inputs: $(SYNTH_DIR)/$(DESIGN_TOP).v
$(LAYOUT_DIR)/1_floorplan.inputs: stamp_files = flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(SYNTH_DIR)/$(DESIGN_TOP).v $(LEVEL_INPUTS)
$(LAYOUT_DIR)/1_floorplan.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

# SCAN REPLACEMENT
$(LAYOUT_DIR)/2_scan_replace.inputs: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_scan_replace.inputs: stamp_files = $(SCAN_REPLACE_SCRIPT) $(SCAN_HELPERS) $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_scan_replace.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/2_scan_replace.odb: $(LAYOUT_DIR)/2_scan_replace.inputs
ifneq ($(SCAN_REPLACE_SCRIPT),)
	$(call run_stage,$(SCAN_REPLACE_SCRIPT),2_scan_replace)
else
	@echo "scan replacement skipped: flow/scan_replace.tcl is not in the tree"
	cp $(LAYOUT_DIR)/1_floorplan.odb $@
endif

# POWER GRID
$(LAYOUT_DIR)/3_pdn.inputs: $(LAYOUT_DIR)/2_scan_replace.odb
$(LAYOUT_DIR)/3_pdn.inputs: stamp_files = flow/pdn.tcl $(FLOW_SETTINGS) $(LAYOUT_DIR)/2_scan_replace.odb
$(LAYOUT_DIR)/3_pdn.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.inputs
	$(call run_stage,flow/pdn.tcl,3_pdn)

# GLOBAL PLACEMENT
# The CI run stops here. The stage fails on an unconstrained endpoint, a
# constraint that names nothing, a misplaced macro or an open supply.
$(LAYOUT_DIR)/4_gpl.inputs: $(LAYOUT_DIR)/3_pdn.odb
$(LAYOUT_DIR)/4_gpl.inputs: stamp_files = flow/place.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/3_pdn.odb
$(LAYOUT_DIR)/4_gpl.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/4_gpl.odb $(LAYOUT_DIR)/4_gpl.def &: $(LAYOUT_DIR)/4_gpl.inputs
	$(call run_stage,flow/place.tcl,4_gpl)

# SCAN INSERTION
$(LAYOUT_DIR)/5_scan.inputs: $(LAYOUT_DIR)/4_gpl.odb
$(LAYOUT_DIR)/5_scan.inputs: stamp_files = $(SCAN_INSERT_SCRIPT) $(SCAN_HELPERS) $(LAYOUT_DIR)/4_gpl.odb
$(LAYOUT_DIR)/5_scan.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/5_scan.odb: $(LAYOUT_DIR)/5_scan.inputs
ifneq ($(SCAN_INSERT_SCRIPT),)
	$(call run_stage,$(SCAN_INSERT_SCRIPT),5_scan)
else
	@echo "scan insertion skipped: flow/scan_insert.tcl is not in the tree"
	cp $(LAYOUT_DIR)/4_gpl.odb $@
endif

# DETAILED PLACEMENT
$(LAYOUT_DIR)/6_placed.inputs: $(LAYOUT_DIR)/5_scan.odb
$(LAYOUT_DIR)/6_placed.inputs: stamp_files = flow/detail_place.tcl flow/repeaters.tcl flow/clock_branches.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/5_scan.odb
$(LAYOUT_DIR)/6_placed.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/6_placed.def &: $(LAYOUT_DIR)/6_placed.inputs
	$(call run_stage,flow/detail_place.tcl,6_placed)

$(LAYOUT_DIR)/6_report.inputs: $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/6_report.inputs: stamp_files = flow/report_placed.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/6_report.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/reports/6_placed_summary.rpt: $(LAYOUT_DIR)/6_report.inputs
	$(call run_stage,flow/report_placed.tcl,6_report)
	@cat $@

# TRIAL CLOCK TREE
$(LAYOUT_DIR)/trial_cts.inputs: $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/trial_cts.inputs: stamp_files = flow/trial_cts.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/trial_cts.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/trial_cts/trial_cts.odb: $(LAYOUT_DIR)/trial_cts.inputs
	$(call run_stage,flow/trial_cts.tcl,trial_cts)
	@cat $(LAYOUT_DIR)/trial_cts/insertion_delay.rpt

# TRIAL GLOBAL ROUTE
# The trial tree's database routed globally, to judge the floorplan's
# congestion; the congestion report lies beside the trial tree.
.PHONY: trial_route
trial_route: $(LAYOUT_DIR)/trial_cts/trial_route.rpt

$(LAYOUT_DIR)/trial_route.inputs: $(LAYOUT_DIR)/trial_cts/trial_cts.odb
$(LAYOUT_DIR)/trial_route.inputs: stamp_files = flow/trial_route.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/trial_cts/trial_cts.odb
$(LAYOUT_DIR)/trial_route.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/trial_cts/trial_route.rpt: $(LAYOUT_DIR)/trial_route.inputs
	@rm -f $(LAYOUT_DIR)/trial_cts/trial_route_congestion.rpt
	$(call run_stage,flow/trial_route.tcl,trial_route)
	@cat $@

# CLOCK TREES
CLOCK_SCRIPTS = flow/scenes.tcl flow/clock_branches.tcl
MODE_SDC = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/environment.sdc constraints/test_ports.sdc

$(LAYOUT_DIR)/7_tree.inputs: $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/7_tree.inputs: stamp_files = flow/cts.tcl $(CLOCK_SCRIPTS) $(FLOW_SETTINGS) $(MODE_SDC) $(LAYOUT_DIR)/6_placed.odb
$(LAYOUT_DIR)/7_tree.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/7_tree.odb: $(LAYOUT_DIR)/7_tree.inputs
	$(call run_stage,flow/cts.tcl,7_tree)

$(LAYOUT_DIR)/7_cts.inputs: $(LAYOUT_DIR)/7_tree.odb
$(LAYOUT_DIR)/7_cts.inputs: stamp_files = flow/cts_balance.tcl $(CLOCK_SCRIPTS) $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/7_tree.odb
$(LAYOUT_DIR)/7_cts.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/7_cts.inputs
	$(call run_stage,flow/cts_balance.tcl,7_cts)
	@cat $(LAYOUT_DIR)/reports/7_clock_tree.rpt

$(LAYOUT_DIR)/7_shift.inputs: $(LAYOUT_DIR)/7_cts.odb
$(LAYOUT_DIR)/7_shift.inputs: stamp_files = flow/cts_shift.tcl $(CLOCK_SCRIPTS) $(FLOW_SETTINGS) $(MODE_SDC) $(LAYOUT_DIR)/7_cts.odb
$(LAYOUT_DIR)/7_shift.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/7_shift.odb: $(LAYOUT_DIR)/7_shift.inputs
	$(call run_stage,flow/cts_shift.tcl,7_shift)
	@cat $(LAYOUT_DIR)/reports/7_shift.rpt

$(LAYOUT_DIR)/8_repair.inputs: $(LAYOUT_DIR)/7_shift.odb
$(LAYOUT_DIR)/8_repair.inputs: stamp_files = flow/cts_repair.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(MODE_SDC) $(LAYOUT_DIR)/7_shift.odb
$(LAYOUT_DIR)/8_repair.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/8_repair.odb: $(LAYOUT_DIR)/8_repair.inputs
	$(call run_stage,flow/cts_repair.tcl,8_repair)
	@cat $(LAYOUT_DIR)/reports/8_repair.rpt

# ROUTING
$(LAYOUT_DIR)/9_grt.inputs: $(LAYOUT_DIR)/8_repair.odb
$(LAYOUT_DIR)/9_grt.inputs: stamp_files = flow/global_route.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(MODE_SDC) $(LAYOUT_DIR)/8_repair.odb
$(LAYOUT_DIR)/9_grt.inputs: stamp_words = $(LAYOUT_VERSION)

# The router writes a congestion report only when a cell is over capacity,
# so the reports of an earlier run go first.
$(LAYOUT_DIR)/9_grt.odb: $(LAYOUT_DIR)/9_grt.inputs
	@rm -f $(LAYOUT_DIR)/reports/9_congestion.rpt $(LAYOUT_DIR)/reports/9_congestion_repaired.rpt $(LAYOUT_DIR)/reports/9_congestion_final.rpt
	$(call run_stage,flow/global_route.tcl,9_grt)
	@cat $(LAYOUT_DIR)/reports/9_grt.rpt

$(LAYOUT_DIR)/10_route.inputs: $(LAYOUT_DIR)/9_grt.odb
$(LAYOUT_DIR)/10_route.inputs: stamp_files = flow/detail_route.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(MODE_SDC) $(LAYOUT_DIR)/9_grt.odb
$(LAYOUT_DIR)/10_route.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/10_route.odb: $(LAYOUT_DIR)/10_route.inputs
	$(call run_stage,flow/detail_route.tcl,10_route)

# ECO
$(LAYOUT_DIR)/11_eco.inputs: $(LAYOUT_DIR)/10_route.odb
$(LAYOUT_DIR)/11_eco.inputs: stamp_files = flow/eco.tcl $(CLOCK_SCRIPTS) $(FLOW_SETTINGS) $(FLOW_SDC) $(LAYOUT_DIR)/10_route.odb
$(LAYOUT_DIR)/11_eco.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/11_eco.odb: $(LAYOUT_DIR)/11_eco.inputs
	$(call run_stage,flow/eco.tcl,11_eco)
	@cat $(LAYOUT_DIR)/reports/11_eco.rpt

# FINAL VIEWS
$(LAYOUT_DIR)/final.inputs: $(LAYOUT_DIR)/11_eco.odb
$(LAYOUT_DIR)/final.inputs: stamp_files = flow/final.tcl $(LAYOUT_DIR)/11_eco.odb
$(LAYOUT_DIR)/final.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_functional.v &: $(LAYOUT_DIR)/final.inputs
	$(call run_stage,flow/final.tcl,final)

endif

# The cells' drawn layouts replace their abstracts, by KLayout.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach name,$(MACRO_NAMES),$(KIT_SRAM_DIR)/lef/$(name).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(MACRO_NAMES),$(KIT_SRAM_DIR)/gds/$(name).gds)

# The ECO level's own stages (ECO_STAGES=on) end in the same merge.
ifneq ($(FLOW_RULES)$(ECO_STAGES),off)

$(LAYOUT_DIR)/gds.inputs: $(LAYOUT_DIR)/final.def
$(LAYOUT_DIR)/gds.inputs: stamp_files = flow/gds_merge.py $(LAYOUT_DIR)/final.def
$(LAYOUT_DIR)/gds.inputs: stamp_words = $(shell $(GDS_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null) $(GDS_LEFS) $(GDS_CELLS)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.inputs
	@echo "gds merge: $(LAYOUT_DIR)/final.def"
	@$(GDS_PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top $(DESIGN_TOP) \
		$(LAYOUT_DIR)/final.def $@ > $(LAYOUT_DIR)/logs/gds_merge.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds_merge.log; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/logs/gds_merge.log

# PICTURE
$(LAYOUT_DIR)/image.inputs: $(LAYOUT_DIR)/6_placed.def
$(LAYOUT_DIR)/image.inputs: stamp_files = flow/image.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(LAYOUT_DIR)/6_placed.def
$(LAYOUT_DIR)/image.inputs: stamp_words = $(IMAGE_VERSION) $(IMAGE_FILE)

$(IMAGE_FILE): $(LAYOUT_DIR)/image.inputs
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	IMAGE_DEF=$(LAYOUT_DIR)/6_placed.def IMAGE_FILE=$@ $(image_cmd) flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1 || { tail -n 25 $(LAYOUT_DIR)/logs/image.log; exit 1; }

$(LAYOUT_DIR)/final_image.inputs: $(LAYOUT_DIR)/final.def
$(LAYOUT_DIR)/final_image.inputs: stamp_files = flow/image.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(LAYOUT_DIR)/final.def
$(LAYOUT_DIR)/final_image.inputs: stamp_words = $(IMAGE_VERSION) $(FINAL_IMAGE_FILE)

$(FINAL_IMAGE_FILE): $(LAYOUT_DIR)/final_image.inputs
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$@ $(image_cmd) flow/image.tcl > $(LAYOUT_DIR)/logs/final_image.log 2>&1 || { tail -n 25 $(LAYOUT_DIR)/logs/final_image.log; exit 1; }

endif
