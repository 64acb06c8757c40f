# TEST MODES ON EACH LEVEL'S OWN PORT GROUPS
# Every sign-off configuration must point the constraints of its shift and
# capture modes at the layout folder of its own final DEF, whose
# scan_groups.sdc its scan stage wrote (review finding R32). The bad case
# is the speed grade's configuration pointed at release 1.0's folder,
# which must fail on both test modes.
MODE_LAYOUT_CONFIGS = $(filter-out %.limits.toml signoff/decks_%.toml,$(wildcard signoff/*.toml))
MODE_LAYOUT_CASE_DIR = $(CHECKS_DIR)/mode_layouts_case

.PHONY: check-mode-layouts check-mode-layouts-case

check-mode-layouts:
	@test -n "$(MODE_LAYOUT_CONFIGS)" || { echo "check-mode-layouts: no configurations"; exit 1; }
	@python3 tests/check_mode_layouts.py $(MODE_LAYOUT_CONFIGS)

check-mode-layouts-case:
	@rm -rf $(MODE_LAYOUT_CASE_DIR)
	@mkdir -p $(MODE_LAYOUT_CASE_DIR)
	@sed 's|LAYOUT_DIR = "build/speed/layout"|LAYOUT_DIR = "build/layout"|' signoff/eelpout_iqc_135.toml \
		> $(MODE_LAYOUT_CASE_DIR)/eelpout_iqc_135.toml
	@if cmp -s signoff/eelpout_iqc_135.toml $(MODE_LAYOUT_CASE_DIR)/eelpout_iqc_135.toml; then \
		echo "MISS grade on release 1.0's groups: the case was not built"; exit 1; fi
	@python3 tests/check_mode_layouts.py $(MODE_LAYOUT_CASE_DIR)/eelpout_iqc_135.toml > $(MODE_LAYOUT_CASE_DIR)/check.log 2>&1; status=$$?; \
	faults=$$(grep -c '^FAIL .*reads the port groups in build/layout, not in build/speed/layout' $(MODE_LAYOUT_CASE_DIR)/check.log); \
	if [ $$status -eq 1 ] && [ $$faults -eq 2 ]; then \
		echo "OK   grade on release 1.0's groups: exit 1, shift and capture fail"; \
	else \
		echo "MISS grade on release 1.0's groups: exit $$status, $$faults of 2 modes failed, see $(MODE_LAYOUT_CASE_DIR)/check.log"; exit 1; \
	fi

# PORT GROUPS OF THE FINAL DATABASE
# flow/port_groups.tcl works out every port's scan group from the final
# database and the committed chain order, as the scan stage does from the
# placed one, and compares it with the groups file that the level's test
# modes read. The ECO level runs it on its own database against the file
# it copied from release 1.0's folder, so that the equality is a result,
# not an assumption; the cuts for ports that reach no flop are the start
# database's. The bad case moves s_axi_rready from its group to another
# in a copy of the file (the port whose group was wrong in run lp-d), and
# the comparison must fail on that port alone.
PORT_GROUPS_DB ?= $(LAYOUT_DIR)/final.odb
PORT_GROUPS_CHAINS ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt
PORT_GROUPS_CUTS ?= $(LAYOUT_DIR)/5_scan.rpt
PORT_GROUPS_FILE ?= $(LAYOUT_DIR)/scan_groups.sdc
PORT_GROUPS_OUT ?= $(CHECKS_DIR)/port_groups
PORT_GROUPS_CASE_DIR = $(CHECKS_DIR)/port_groups_case
PORT_GROUPS_CASE_PORT = s_axi_rready

port_groups_cmd = PORT_GROUPS_DB=$(PORT_GROUPS_DB) PORT_GROUPS_CHAINS=$(PORT_GROUPS_CHAINS) PORT_GROUPS_CUTS=$(PORT_GROUPS_CUTS) \
	PORT_GROUPS_FILE=$(1) PORT_GROUPS_OUT=$(2) $(call layout_report_cmd,flow/port_groups.tcl,$(2)/port_groups.run.json)

.PHONY: port-groups port-groups-case eco-port-groups eco-port-groups-case

port-groups:
	@rm -rf $(PORT_GROUPS_OUT)
	@mkdir -p $(PORT_GROUPS_OUT)
	@$(call port_groups_cmd,$(PORT_GROUPS_FILE),$(PORT_GROUPS_OUT)) > $(PORT_GROUPS_OUT)/port_groups.log 2>&1; status=$$?; \
	if [ -s $(PORT_GROUPS_OUT)/port_groups.rpt ]; then cat $(PORT_GROUPS_OUT)/port_groups.rpt; else tail -n 20 $(PORT_GROUPS_OUT)/port_groups.log; fi; \
	grep '^ERROR' $(PORT_GROUPS_OUT)/port_groups.log; exit $$status

port-groups-case:
	@rm -rf $(PORT_GROUPS_CASE_DIR)
	@mkdir -p $(PORT_GROUPS_CASE_DIR)
	@python3 tests/move_port_group.py $(PORT_GROUPS_FILE) $(PORT_GROUPS_CASE_PORT) $(PORT_GROUPS_CASE_DIR)/scan_groups.sdc \
		|| { echo "MISS $(PORT_GROUPS_CASE_PORT) moved: the case was not built"; exit 1; }
	@$(call port_groups_cmd,$(PORT_GROUPS_CASE_DIR)/scan_groups.sdc,$(PORT_GROUPS_CASE_DIR)) > $(PORT_GROUPS_CASE_DIR)/port_groups.log 2>&1; status=$$?; \
	differ=$$(grep -c '^  .*: group .* in the database, .* in the file$$' $(PORT_GROUPS_CASE_DIR)/port_groups.rpt 2>/dev/null); \
	if [ $$status -ne 0 ] && [ "$$differ" = 1 ] && grep -q '^  $(PORT_GROUPS_CASE_PORT): group ' $(PORT_GROUPS_CASE_DIR)/port_groups.rpt; then \
		echo "OK   $(PORT_GROUPS_CASE_PORT) moved: exit $$status, $$(grep '^  $(PORT_GROUPS_CASE_PORT): ' $(PORT_GROUPS_CASE_DIR)/port_groups.rpt | sed 's/^ *//')"; \
	else \
		echo "MISS $(PORT_GROUPS_CASE_PORT) moved: exit $$status, $${differ:-no} ports differ, see $(PORT_GROUPS_CASE_DIR)/port_groups.log"; exit 1; \
	fi

eco-port-groups eco-port-groups-case: eco-%: eco-check-inputs
	@$(MAKE) --no-print-directory $* $(eco_check_vars) PORT_GROUPS_CUTS=$(dir $(ECO_START_DB))5_scan.rpt

# PORT GROUP TABLE
# make port-group-table writes runs/port_groups.rst: for each level, the
# ports whose scan group differs from release 1.1's, read from the groups
# files that the levels' test modes read. The integration notes include it.
PORT_GROUP_TABLE = runs/port_groups.rst
PORT_GROUP_LEVELS = "release 1.1 (eelpout_iqc_clip)=$(ECO_LAYOUT_DIR)/scan_groups.sdc" \
	"release 1.0 (eelpout_iqc)=$(LAYOUT_DIR)/scan_groups.sdc" \
	"release 1.2 (eelpout_iqc_compact)=$(COMPACT_LAYOUT_DIR)/scan_groups.sdc" \
	"release 1.3.1 (eelpout_iqc_135)=$(SPEED_LAYOUT_DIR)/scan_groups.sdc" \
	"release 1.4 (eelpout_iqc_lp)=$(LP_LAYOUT_DIR)/scan_groups.sdc" \
	"release 1.6 (eelpout_iqc_cap512)=$(CAP512_LAYOUT_DIR)/scan_groups.sdc"

.PHONY: port-group-table

port-group-table:
	python3 flow/compare_port_groups.py $(PORT_GROUP_LEVELS) > $(PORT_GROUP_TABLE).new
	mv $(PORT_GROUP_TABLE).new $(PORT_GROUP_TABLE)
