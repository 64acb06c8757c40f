# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
IMAGE_VERSION := $(shell openroad -version 2>/dev/null)
TOOL_VERSIONS = $(SYNTH_VERSION) | $(LAYOUT_VERSION) | $(IMAGE_VERSION)

ifeq ($(SYNTH_VERSION),)
$(error synthesis tool gatesyn is not on PATH)
endif
ifeq ($(LAYOUT_VERSION),)
$(error place-and-route tool laypnr is not on PATH)
endif

# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH_SCRIPT = tools/synth.tcl
synth_cmd = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)

# SIZE BY UNIT
unit_size_cmd = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(UNIT_SIZE_DIR)/unit_size.run.json tools/unit_size.tcl
layout_cells_cmd = gatesyn --run-record $(UNIT_SIZE_DIR)/layout_cells.run.json tools/layout_cells.tcl

# PLACE AND ROUTE
# Each stage runs under the no-guess rule, so a constraint that names
# nothing or a silently defaulted setting stops it. The checks named for a
# stage decide how its run ends, beside the stage script's own exit code.
LAYOUT_THREADS ?= 8
LAYOUT_HOOK = tools/hooks/stage.tcl
layout_checks.1_floorplan :=
layout_checks.2_scan_replace :=
layout_checks.3_pdn := power_grid
layout_checks.4_gpl := clocked timed
layout_checks.5_scan :=
layout_checks.6_placed := placement power_grid
layout_checks.6_report :=
layout_checks.trial_cts := placement
layout_checks.7_tree := placement
layout_checks.7_cts := placement
layout_checks.7_shift := placement
layout_checks.8_repair := placement
layout_checks.9_grt := placement
layout_checks.10_route := placement routed route_violations antennas
layout_checks.11_eco := placement routed route_violations antennas
layout_checks.final :=
layout_checks.12_clip_netlist := placement
layout_checks.13_clip_route := placement routed route_violations antennas

# check_setup's findings (STA-9760 to STA-9769) pass the no-guess rule,
# because the stage scripts judge them and excuse only stopped clocks.
# DRT-9890 names the technology LEF's density, current-density and
# preferred-enclosure rules, which no router step holds: density and
# current are judged at sign-off, not by the router.
LAYOUT_ALLOW = DRT-9890,STA-1556,STA-9760,STA-9761,STA-9762,STA-9763,STA-9764,STA-9765,STA-9766,STA-9767,STA-9768,STA-9769

# $(call layout_cmd,SCRIPT,STAGE)
layout_cmd = STAGE_SCRIPT=$(1) STAGE_CHECKS='$(layout_checks.$(2))' \
	laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit \
	--no-guess --allow $(LAYOUT_ALLOW) \
	--run-record $(LAYOUT_DIR)/logs/$(2).run.json $(LAYOUT_HOOK)

# PICTURES
# The router draws no pictures, so OpenROAD renders the placed DEF.
image_cmd = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# REPORTS
# A report script on the final database times what sign-off's constrained
# and slack checks already judge, so it ends on no check of its own, and
# check_setup's findings pass as in the stages.
# $(call layout_report_cmd,SCRIPT,RECORD)
layout_report_cmd = STAGE_SCRIPT=$(1) STAGE_CHECKS= \
	laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit \
	--no-guess --allow $(LAYOUT_ALLOW) --run-record $(2) $(LAYOUT_HOOK)
