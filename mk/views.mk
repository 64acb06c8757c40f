DESIGN_TOP ?= eelpout_iqc
LAYOUT_DIR ?= build/layout
VIEWS_DB ?= $(LAYOUT_DIR)/final.odb
VIEWS_GDS_SOURCE ?= $(LAYOUT_DIR)/final.gds
VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODES ?= func shift capture

include tools/views.mk

VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW = $(VIEWS_DIR)/$(DESIGN_TOP)
VIEWS_GDS = $(VIEW).gds
VIEWS_LEF = $(VIEW).lef
VIEWS_PINS = $(VIEW)_pins.csv
VIEWS_NETLISTS = $(VIEW).v $(VIEW).pg.v
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)
VIEWS_FILES = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_NETLISTS) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

# The slow corner's SPEF times the constraints, which pick their reference
# register from the arrivals.
VIEWS_SLOW_SPEF = $(VIEW)_$(firstword $(VIEWS_CORNERS)).spef

.DELETE_ON_ERROR:
.PHONY: views handoff views-gds views-lef views-pins views-netlist views-liberty views-spef views-sdc views-check

views: views-check
	@echo "views in $(VIEWS_DIR) from $(VIEWS_DB):"
	@for file in $(VIEWS_FILES); do printf '  %-40s %12s bytes\n' "$$(basename $$file)" "$$(stat -c %s $$file)"; done
	@cat $(VIEWS_DIR)/check.rpt

handoff: views

views-gds: $(VIEWS_GDS)
views-lef: $(VIEWS_LEF)
views-pins: $(VIEWS_PINS)
views-netlist: $(VIEWS_NETLISTS)
views-liberty: $(VIEWS_LIBERTY)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)

views_env = DESIGN_TOP=$(DESIGN_TOP) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DB=$(VIEWS_DB) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS='$(VIEWS_CORNERS)'

# $(call views_run,SCRIPT,NAME,SETTINGS)
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@start=$$(date +%s); \
	if $(views_env) $(3) $(call views_cmd,$(1),$(VIEWS_LOGS)/$(2).run.json) > $(VIEWS_LOGS)/$(2).log 2>&1; then \
		echo "views $(2) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/run_times.txt; \
	else \
		status=$$?; tail -n 25 $(VIEWS_LOGS)/$(2).log; \
		echo "views $(2) failed with $$status, log in $(VIEWS_LOGS)/$(2).log"; \
		exit $$status; \
	fi
endef

# A view that a run left missing or empty fails its target.
# $(call views_written,FILES)
define views_written
	@for file in $(1); do \
		test -s $$file || { echo "views: $$file is missing or empty"; rm -f $$file; exit 1; }; \
	done
endef

# CONTENT STAMPS
# Each view is redone when its script, the settings or the database change.
VIEWS_STAMPS = $(addprefix $(VIEWS_DIR)/,abstract.inputs netlist.inputs spef.inputs liberty.inputs sdc.inputs)
$(VIEWS_STAMPS): $(VIEWS_DB)
$(VIEWS_STAMPS): stamp_words = $(VIEWS_VERSION) $(DESIGN_TOP) $(VIEWS_CORNERS) $(VIEWS_MODES)
$(VIEWS_DIR)/abstract.inputs: stamp_files = flow/views_abstract.tcl flow/settings.tcl $(VIEWS_DB)
$(VIEWS_DIR)/netlist.inputs: stamp_files = flow/views_netlist.tcl $(VIEWS_DB)
$(VIEWS_DIR)/spef.inputs: stamp_files = flow/views_spef.tcl flow/settings.tcl $(VIEWS_DB)
$(VIEWS_DIR)/liberty.inputs: stamp_files = flow/views_liberty.tcl flow/settings.tcl constraints/func.sdc constraints/environment.sdc $(VIEWS_DB)
$(VIEWS_DIR)/sdc.inputs: stamp_files = flow/views_sdc.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(LAYOUT_DIR)/scan_groups.sdc $(VIEWS_DB)

# GDS
# The flow merges the GDS. The view is a copy, read back for its top cell
# and its size against the abstract.
$(VIEWS_GDS): $(VIEWS_GDS_SOURCE)
	@mkdir -p $(@D)
	cp $< $@
	$(call views_written,$@)

# ABSTRACT AND PIN ORDER
$(VIEWS_LEF) $(VIEWS_PINS) &: $(VIEWS_DIR)/abstract.inputs
	$(call views_run,flow/views_abstract.tcl,abstract)
	$(call views_written,$(VIEWS_LEF) $(VIEWS_PINS))

# NETLISTS
$(VIEWS_NETLISTS) &: $(VIEWS_DIR)/netlist.inputs
	$(call views_run,flow/views_netlist.tcl,netlist)
	$(call views_written,$(VIEWS_NETLISTS))

# PARASITICS
# Extraction needs the routed wires, so a placed database stops here.
$(VIEWS_SPEF) &: $(VIEWS_DIR)/spef.inputs
	$(call views_run,flow/views_spef.tcl,spef)
	$(call views_written,$(VIEWS_SPEF))

# TIMING MODELS
# One run for each corner, each with only that corner's libraries.
$(VIEW)_%.lib: $(VIEWS_DIR)/liberty.inputs $(VIEW)_%.spef
	$(call views_run,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_SPEF=$(VIEW)_$*.spef)
	$(call views_written,$@)

# CONSTRAINTS
$(VIEW)_%.sdc: $(VIEWS_DIR)/sdc.inputs $(VIEWS_SLOW_SPEF)
	$(call views_run,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$* VIEWS_SPEF=$(VIEWS_SLOW_SPEF))
	$(call views_written,$@)

# READ-BACK
# Every view is read again in a fresh run and held to the pin order: the
# abstract, both timing models, the netlists with the SPEF of each corner,
# and each mode's constraints on the netlist. KLayout reads the GDS.
VIEWS_CHECKS = abstract $(addprefix model_,$(VIEWS_CORNERS)) $(addprefix netlist_,$(VIEWS_CORNERS)) power_netlist $(addprefix sdc_,$(VIEWS_MODES)) gds
VIEWS_PASSED = $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/check_$(check).passed)

views-check: $(VIEWS_PASSED)
	@grep -h '^views: ' $(VIEWS_LOGS)/abstract.log $(VIEWS_LOGS)/netlist.log $(VIEWS_LOGS)/liberty_*.log > $(VIEWS_DIR)/check.rpt
	@grep -h '^views check ' $(patsubst %.passed,%.log,$(VIEWS_PASSED)) >> $(VIEWS_DIR)/check.rpt

$(VIEWS_LOGS)/check_abstract.passed: flow/views_check.tcl $(VIEWS_LEF) $(VIEWS_PINS)
	$(call views_run,flow/views_check.tcl,check_abstract,VIEWS_CHECK=abstract)
	@touch $@

$(VIEWS_LOGS)/check_model_%.passed: flow/views_check.tcl $(VIEWS_LIBERTY) $(VIEW).v $(VIEWS_PINS)
	$(call views_run,flow/views_check.tcl,check_model_$*,VIEWS_CHECK=model VIEWS_CORNER=$*)
	@touch $@

$(VIEWS_LOGS)/check_netlist_%.passed: flow/views_check.tcl $(VIEW).v $(VIEW)_%.spef $(VIEWS_PINS)
	$(call views_run,flow/views_check.tcl,check_netlist_$*,VIEWS_CHECK=netlist VIEWS_CORNER=$*)
	@touch $@

$(VIEWS_LOGS)/check_power_netlist.passed: flow/views_check.tcl $(VIEW).pg.v $(VIEWS_PINS)
	$(call views_run,flow/views_check.tcl,check_power_netlist,VIEWS_CHECK=power_netlist)
	@touch $@

$(VIEWS_LOGS)/check_sdc_%.passed: flow/views_check.tcl $(VIEW)_%.sdc $(VIEW).v $(VIEWS_PINS)
	$(call views_run,flow/views_check.tcl,check_sdc_$*,VIEWS_CHECK=sdc VIEWS_MODE=$*)
	@touch $@

$(VIEWS_LOGS)/check_gds.passed: $(VIEWS_GDS) $(VIEWS_LEF)
	@mkdir -p $(VIEWS_LOGS)
	@python3 -c 'import re, sys, klayout.db as db; \
		layout = db.Layout(); layout.read(sys.argv[1]); tops = layout.top_cells(); \
		size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(sys.argv[3]).read()); \
		box = tops[0].dbbox() if len(tops) == 1 else None; \
		fits = box is not None and size is not None and tops[0].name == sys.argv[2] \
			and abs(box.left) < 0.001 and abs(box.bottom) < 0.001 \
			and abs(box.width() - float(size[1])) < 0.001 and abs(box.height() - float(size[2])) < 0.001; \
		print("views check gds: " + ("ok, " if fits else "") + "top cells %s, box %s, abstract %s" \
			% ([cell.name for cell in tops], box, size[0] if size else "without SIZE")); \
		sys.exit(0 if fits else 1)' $(VIEWS_GDS) $(DESIGN_TOP) $(VIEWS_LEF) > $(VIEWS_LOGS)/check_gds.log 2>&1; \
		status=$$?; cat $(VIEWS_LOGS)/check_gds.log; exit $$status
	@touch $@
