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
