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
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DIRS="$(ECO_RTL_DIRS)" CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
	IMAGE_FILE=$(COMPACT_IMAGE_FILE) FINAL_IMAGE_FILE=$(COMPACT_FINAL_IMAGE_FILE)
compact_make = $(MAKE) --no-print-directory $(compact_vars)

# make compact-STAGE runs the flow's target STAGE on the derivative.
COMPACT_STAGES = synth floorplan pdn place placed trial_cts cts grt route final gds image final-image
COMPACT_STAGE_TARGETS = $(addprefix compact-,$(COMPACT_STAGES))

.PHONY: $(COMPACT_STAGE_TARGETS)

$(COMPACT_STAGE_TARGETS): compact-%: $(ECO_SRC)/applied
	@$(compact_make) $*
