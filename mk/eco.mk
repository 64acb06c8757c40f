# RELEASE 1.1: CLIP FLAG ECO
# rtl/, tb/ and model/ stay at release 1.0. The patches in eco/ are applied
# to copies under ECO_SRC, which the ECO level's synthesis, bench and
# sign-off configuration read.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_CONFIG = signoff/eelpout_iqc_clip.toml
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_COPIED = $(sort $(wildcard rtl/*.v rtl/*/*.v rtl/*/*.tcl tb/*.sv tb/*.f tb/*/* model/*.py))

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/src.inputs: stamp_files = $(ECO_PATCHES) $(ECO_COPIED)
$(ECO_SRC)/src.inputs: stamp_words = patch

# Each copy starts from the committed files, so a patch never lands twice.
$(ECO_SRC)/applied: $(ECO_SRC)/src.inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	@echo "eco sources: $(ECO_PATCHES) applied in $(ECO_SRC)"
	@touch $@

# The patched RTL, synthesized as release 1.0 is, for the equivalence
# check of the ECO layout.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RTL_DIRS = $(addprefix $(ECO_SRC)/,$(RTL_DIRS))

eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
		RTL_FILES="$(ECO_RTL_FILES)" RTL_DIRS="$(ECO_RTL_DIRS)"

# ECO LAYOUT
# The ECO stages start from the final database of release 1.0 and run in a
# make of their own, with LAYOUT_DIR on the ECO folder and the release 1.0
# stage rules off, so nothing there is rebuilt by the 1.0 flow.
ECO_START_DB = build/layout/final.odb
ECO_IMAGE_FILE = runs/eelpout_iqc_clip.png
eco_make = $(MAKE) --no-print-directory FLOW_RULES=off ECO_STAGES=on LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) FINAL_IMAGE_FILE=$(ECO_IMAGE_FILE)

.PHONY: eco-layout eco-gds eco-image

eco-layout: $(ECO_START_DB)
	@$(eco_make) $(ECO_LAYOUT_DIR)/final.def

eco-gds: $(ECO_START_DB)
	@$(eco_make) $(ECO_LAYOUT_DIR)/final.gds

eco-image: $(ECO_START_DB)
	@$(eco_make) $(ECO_IMAGE_FILE)

ifeq ($(ECO_STAGES),on)
export ECO_START_DB

# NETLIST CHANGE, PLACEMENT, CLOCK LEAVES AND SCAN STITCH
# The scan groups of the ports are those of release 1.0, since the ECO
# adds no port.
$(LAYOUT_DIR)/12_clip_netlist.inputs: stamp_files = eco/clip_netlist.tcl flow/scan_walk.tcl $(FLOW_SETTINGS) $(ECO_START_DB)
$(LAYOUT_DIR)/12_clip_netlist.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/12_clip_netlist.odb $(LAYOUT_DIR)/scan_chains.f $(LAYOUT_DIR)/reports/eco_touched_nets.txt &: $(LAYOUT_DIR)/12_clip_netlist.inputs
	@mkdir -p $(LAYOUT_DIR)/reports
	@cp $(dir $(ECO_START_DB))scan_groups.sdc $(LAYOUT_DIR)/scan_groups.sdc
	$(call run_stage,eco/clip_netlist.tcl,12_clip_netlist)
	@cat $(LAYOUT_DIR)/reports/12_clip_netlist.rpt

# ROUTE AND REPAIR OF THE TOUCHED NETS
$(LAYOUT_DIR)/13_clip_route.inputs: $(LAYOUT_DIR)/12_clip_netlist.odb
$(LAYOUT_DIR)/13_clip_route.inputs: stamp_files = eco/clip_route.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc) $(LAYOUT_DIR)/12_clip_netlist.odb
$(LAYOUT_DIR)/13_clip_route.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/13_clip_route.odb: $(LAYOUT_DIR)/13_clip_route.inputs
	$(call run_stage,eco/clip_route.tcl,13_clip_route)
	@cat $(LAYOUT_DIR)/reports/13_clip_route.rpt

# FINAL VIEWS
$(LAYOUT_DIR)/final.inputs: $(LAYOUT_DIR)/13_clip_route.odb
$(LAYOUT_DIR)/final.inputs: stamp_files = eco/clip_final.tcl $(LAYOUT_DIR)/13_clip_route.odb
$(LAYOUT_DIR)/final.inputs: stamp_words = $(LAYOUT_VERSION)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_functional.v &: $(LAYOUT_DIR)/final.inputs
	$(call run_stage,eco/clip_final.tcl,final)
endif

# ECO CELL MAP
# Where the new cells went: logic red, registers blue, clock buffers green.
ECO_MAP_FILE = runs/eco_clip_cells.png
ECO_NEW_CELLS = ^eco_clip_
ECO_NEW_REGISTERS = clip_flag_q|clear_seen|clear_toggle_q|clear_mask_q
ECO_NEW_CLOCK = ^eco_clip_clock_leaf
ECO_ADDED_CELLS = $(shell sed -n 's/^cells added: //p' $(ECO_LAYOUT_DIR)/reports/12_clip_netlist.rpt 2>/dev/null)

.PHONY: eco-map
eco-map: eco-layout
	@python3 eco/clip_map.py --def $(ECO_LAYOUT_DIR)/final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach name,$(MACRO_NAMES),--lef $(KIT_SRAM_DIR)/lef/$(name).lef) \
		--new '$(ECO_NEW_CELLS)' --flops '$(ECO_NEW_REGISTERS)' --clock '$(ECO_NEW_CLOCK)' \
		--expect $(or $(ECO_ADDED_CELLS),unknown) $(ECO_MAP_FILE)

# NEW LOGIC SIZE
# The patched RTL's synthesis against release 1.0's, buffers and ties aside:
# the ECO may add at most twice this many cells (the ECO level's goal).
.PHONY: eco-count
eco-count: $(SYNTH_DIR)/$(DESIGN_TOP).v eco-synth
	@base=$$(sed -n 's/^logic_cells *//p' $(SYNTH_DIR)/cell_count.rpt); \
	patched=$$(sed -n 's/^logic_cells *//p' $(ECO_SYNTH_DIR)/cell_count.rpt); \
	test -n "$$base" -a -n "$$patched" || { echo "eco-count: no logic_cells line in a cell count"; exit 1; }; \
	echo "new logic: $$((patched - base)) cells ($$patched patched, $$base release 1.0), so at most $$((2 * (patched - base))) added"
