# RELEASE 1.1 CHECKS ON THE ECO LAYOUT
# The own checks of release 1.0 that the ECO can change run again on the
# ECO layout. Each runs in a sub-make that points LAYOUT_DIR at that layout
# and reads the patched RTL, its synthesis and the patched benches, with
# the stage rules off, so that a missing ECO file fails its check and is
# never rebuilt by the release 1.0 flow. Their bad cases ran on release 1.0
# and are not repeated here, because the checks are the same code and none
# of the cases depends on what the ECO changes. ECO_CHECK_LAYOUT and
# ECO_CHECK_OUT can point the checks at a copy of a layout.
ECO_CHECK_LAYOUT ?= $(ECO_LAYOUT_DIR)
ECO_CHECK_OUT ?= $(ECO_DIR)
ECO_CHECKS_DIR = $(ECO_CHECK_OUT)/checks
ECO_POWER_DIR = $(ECO_CHECK_OUT)/power
ECO_LISTS = $(ECO_CHECKS_DIR)/lists
ECO_SIGNOFF_OUT ?= build/signoff/eelpout_iqc_clip
ECO_HANDOFF_DIR = handoff

eco_check_vars = FLOW_RULES=off LAYOUT_DIR=$(ECO_CHECK_LAYOUT) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DIRS="$(ECO_RTL_DIRS)" \
	CHECKS_DIR=$(ECO_CHECKS_DIR) POWER_DIR=$(ECO_POWER_DIR) \
	RESET_SIM_LIST=$(ECO_LISTS)/reset_sim.f SCAN_FLUSH_LIST=$(ECO_LISTS)/scan_flush.f CAPTURE_LIST=$(ECO_LISTS)/scan_capture.f \
	EQUIV_CAPTURE_REFERENCE=$(ECO_SRC)/tb/capture/equiv_reference.v EQUIV_CAPTURE_WRAPPER=$(ECO_SRC)/tb/capture/equiv_netlist.v \
	IR_MAP_IMAGE=$(ECO_POWER_DIR)/ir_shift_map_clip.png SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# A make pointed at the ECO layout with the stage rules on would rebuild it
# through the release 1.0 flow, so it stops here instead.
ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT_DIR)))
ifneq ($(FLOW_RULES),off)
$(error LAYOUT_DIR is the ECO layout: run make eco-CHECK, or set FLOW_RULES=off)
endif
endif

ECO_REPEATED_CHECKS = clock-report equiv-final equiv-final-capture reset-sim scan-flush-final scan-capture ir-shift views ir-shift-map \
	equiv-final-shift equiv-final-shift-case
ECO_OWN_CHECKS = $(addprefix eco-,$(ECO_REPEATED_CHECKS)) eco-reset-sim-case eco-fanout eco-fanout-case eco-port-groups eco-port-groups-case
ECO_TARGETS = $(addprefix eco-,$(ECO_REPEATED_CHECKS) final-paths handoff-update)

.PHONY: eco-own-checks eco-check-inputs eco-reset-sim-case eco-fanout eco-fanout-case eco-early $(ECO_TARGETS)

# The reset bench of release 1.1 expects ID version 2 and reads CLIP in
# each run: 0 after both resets, flags set by the stream before each reset
# alone, cleared by the core reset and kept by the cfg reset. eco-src
# applies its patch after the others.
ECO_PATCHES += eco/reset_sim.patch

# INPUTS
# The ECO layout writes these, and the checks read them.
ECO_LAYOUT_FILES = final.odb final.def final.v final_functional.v final.gds scan_chains.f scan_groups.sdc reports/eco_touched_nets.txt

# The benches' file lists name them under tb/, so the ECO level's copies
# are pointed at the patched benches.
ECO_BENCH_LISTS = tb/reset/reset_sim.f tb/scan/scan_flush.f tb/capture/scan_capture.f

$(ECO_LISTS)/lists.done: $(ECO_SRC)/applied
	@mkdir -p $(ECO_LISTS)
	@for list in $(ECO_BENCH_LISTS); do \
		sed 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/$$list > $(ECO_LISTS)/$$(basename $$list) || exit 1; \
	done
	@touch $@

eco-check-inputs: eco-synth $(ECO_LISTS)/lists.done
	@for file in $(addprefix $(ECO_CHECK_LAYOUT)/,$(ECO_LAYOUT_FILES)); do \
		test -s $$file || { echo "eco checks: $$file is missing or empty"; exit 1; }; \
	done

# REPEATED CHECKS
# make eco-CHECK runs the release 1.0 target CHECK on the ECO layout.
$(ECO_TARGETS): eco-%: eco-check-inputs
	@$(MAKE) --no-print-directory $* $(eco_check_vars)

eco-own-checks: eco-check-inputs
	@passed=0; failed=0; failures=""; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "eco own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CLIP FLAGS ON THE WRONG RESET
# The flag of chain 0 on the cfg reset net, in a copy of the ECO netlist,
# must fail both runs of a reset alone: the core reset leaves it set and
# the cfg reset clears it. The ECO's new registers are the layout's own,
# so this case runs at this level.
ECO_RESET_CASE_DIR = $(ECO_CHECKS_DIR)/reset_cases
eco_reset_case_sign.core = first: CLIP reads [0-9a-f]{8} after the core reset, expected 0$$
eco_reset_case_sign.cfg = first: CLIP reads [0-9a-f]{8} after the cfg reset, expected the flags [0-9a-f]{8} kept$$

# $(call eco_reset_case_run,RUN)
eco_reset_case_run = log=$(ECO_RESET_CASE_DIR)/clip_on_cfg.$(1).log; status_file=$(ECO_RESET_CASE_DIR)/clip_on_cfg.$(1).status; \
	$(call reset_sim_cmd,$$netlist,$$status_file,+alone=$(1)) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && $(call sim_ended_on,$$status_file,fatal) \
		&& grep -qE '^FATAL:.* reset sim, $(1) reset alone: .*$(eco_reset_case_sign.$(1))' $$log; then \
		echo "OK   clip_on_cfg $(1): exit 1, $$(grep -oE 'CLIP reads .*' $$log | tail -n 1)"; \
	else \
		echo "MISS clip_on_cfg $(1): exit $$status, see $$log"; misses=$$((misses + 1)); \
	fi;

eco-reset-sim-case: RESET_SIM_LIST = $(ECO_LISTS)/reset_sim.f
eco-reset-sim-case: eco-check-inputs
	@rm -rf $(ECO_RESET_CASE_DIR)
	@mkdir -p $(ECO_RESET_CASE_DIR)
	@misses=0; netlist=$(ECO_RESET_CASE_DIR)/clip_on_cfg.v; \
	if python3 $(ECO_SRC)/tb/reset/move_reset.py $(ECO_CHECK_LAYOUT)/final.v 'u_corrector.clip_flag_q[0]' u_regs.enable_q $$netlist \
		> $(ECO_RESET_CASE_DIR)/clip_on_cfg.case.log 2>&1; then \
		$(call eco_reset_case_run,core) \
		$(call eco_reset_case_run,cfg) \
	else \
		echo "MISS clip_on_cfg: the case was not built, see $(ECO_RESET_CASE_DIR)/clip_on_cfg.case.log"; misses=$$((misses + 1)); \
	fi; \
	if [ $$misses -ne 0 ]; then echo "eco-reset-sim-case: $$misses runs did not fail"; exit 1; fi; \
	echo "eco-reset-sim-case: both runs of a reset alone fail with a clip flag on the cfg reset"

# FANOUT OF THE TOUCHED NETS
# Every net that the ECO made or reconnected, against the kit's Liberty
# limit on clock nets and against sign-off's max_fanout, where the
# configuration or the files it includes set one, on the others. An
# included file's name may hold the configuration's [vars], as sign-off
# reads them (signoff/decks_$decks.toml).
ECO_TOUCHED_NETS = $(ECO_CHECK_LAYOUT)/reports/eco_touched_nets.txt
ECO_FANOUT_REPORT = $(ECO_CHECK_LAYOUT)/reports/eco_fanout.rpt

eco_fanout_limit = python3 -c 'import string, sys, tomllib; \
	config = tomllib.load(open(sys.argv[1], "rb")); \
	names = config.get("include", []); names = [names] if isinstance(names, str) else names; \
	names = [string.Template(name).substitute(config.get("vars", {})) for name in names]; \
	tables = [config] + [tomllib.load(open(name, "rb")) for name in names]; \
	values = [table["timing"]["max_fanout"] for table in tables if "max_fanout" in table.get("timing", {})]; \
	print(min(values) if values else "")' $(ECO_CONFIG)

# $(call eco_fanout_run,DATABASE,NETS,REPORT,LOG)
eco_fanout_run = limit=$$($(eco_fanout_limit)) || { echo "eco-fanout: $(ECO_CONFIG) could not be read"; exit 1; }; \
	rm -f $(3); \
	LAYOUT_DIR=$(ECO_CHECK_LAYOUT) FANOUT_DB=$(1) FANOUT_NETS=$(2) FANOUT_REPORT=$(3) FANOUT_SIGNOFF_LIMIT=$$limit \
		$(call layout_report_cmd,flow/report_fanout.tcl,$(basename $(4)).run.json) > $(4) 2>&1

eco-fanout: eco-check-inputs
	@mkdir -p $(ECO_CHECK_LAYOUT)/logs
	@$(call eco_fanout_run,$(ECO_CHECK_LAYOUT)/final.odb,$(ECO_TOUCHED_NETS),$(ECO_FANOUT_REPORT),$(ECO_CHECK_LAYOUT)/logs/eco_fanout.log); \
	status=$$?; \
	if [ -e $(ECO_FANOUT_REPORT) ]; then cat $(ECO_FANOUT_REPORT); else tail -n 5 $(ECO_CHECK_LAYOUT)/logs/eco_fanout.log; fi; \
	if [ $$status -ne 0 ]; then echo "eco-fanout: exit $$status"; exit $$status; fi; \
	grep -q '^eco fanout: [0-9]* nets, .* 0 over the limit$$' $(ECO_FANOUT_REPORT) || { echo "eco-fanout: no verdict"; exit 1; }

# BAD CASES
# The first listed net with room gets sinks up to one over the larger of
# the two limits in a copy of the database, and the report must fail on
# exactly that net. A list with a net that the database lacks must stop it
# before it writes a report.
ECO_FANOUT_CASE_DIR = $(ECO_CHECKS_DIR)/fanout_cases

eco-fanout-case: eco-fanout
	@rm -rf $(ECO_FANOUT_CASE_DIR)
	@mkdir -p $(ECO_FANOUT_CASE_DIR)
	@misses=0; folder=$(ECO_FANOUT_CASE_DIR); \
	sinks=$$(awk '/^limit on (clock|other) nets / { if ($$5 > most) most = $$5 } END { if (most > 0) print most + 1 }' $(ECO_FANOUT_REPORT)); \
	if [ -n "$$sinks" ] && FANOUT_CASE_DIR=$$folder FANOUT_SINKS=$$sinks FANOUT_DB=$(ECO_CHECK_LAYOUT)/final.odb FANOUT_NETS=$(ECO_TOUCHED_NETS) \
		$(call layout_script_cmd,tests/cases/eco_fanout_sinks.tcl,$$folder/extra_sinks.case.run.json) > $$folder/extra_sinks.case.log 2>&1; then \
		net=$$(sed -n 's/^fault: \([^ ]*\) has .*/\1/p' $$folder/extra_sinks.case.log); \
		$(call eco_fanout_run,$$folder/extra_sinks.odb,$(ECO_TOUCHED_NETS),$$folder/extra_sinks.rpt,$$folder/extra_sinks.log); \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -q '^eco fanout: .*, 1 over the limit$$' $$folder/extra_sinks.rpt \
			&& [ "$$(awk '$$6 == "over" { print $$1 }' $$folder/extra_sinks.rpt)" = "$$net" ]; then \
			echo "OK   extra_sinks: exit 1, $$(awk -v net="$$net" '$$1 == net { print $$1 ", fanout " $$3 " against " $$4 }' $$folder/extra_sinks.rpt)"; \
		else \
			echo "MISS extra_sinks: exit $$status, see $$folder/extra_sinks.log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS extra_sinks: the case was not built, see $$folder/extra_sinks.case.log"; misses=$$((misses + 1)); \
	fi; \
	{ cat $(ECO_TOUCHED_NETS); echo fanout_case_missing_net; } > $$folder/unknown_net.txt; \
	$(call eco_fanout_run,$(ECO_CHECK_LAYOUT)/final.odb,$$folder/unknown_net.txt,$$folder/unknown_net.rpt,$$folder/unknown_net.log); \
	status=$$?; \
	if [ $$status -ne 0 ] && [ ! -e $$folder/unknown_net.rpt ] \
		&& grep -q 'net fanout_case_missing_net of .* is not in the database' $$folder/unknown_net.log; then \
		echo "OK   unknown_net: exit $$status, stopped before the report"; \
	else \
		echo "MISS unknown_net: exit $$status, see $$folder/unknown_net.log"; misses=$$((misses + 1)); \
	fi; \
	if [ $$misses -ne 0 ]; then echo "eco-fanout-case: $$misses cases were not caught"; exit 1; fi; \
	echo "eco-fanout-case: the report fails on a net over its limit and stops on a net it cannot find"

# EARLY SIGN-OFF
# CI builds no ECO layout, so the ECO level's constraints are judged on the
# synthesis of the patched RTL. Scan is inserted in the layout, so the
# scan clocks reach no register there, which signoff/pending lists. The
# test modes read the port groups in the ECO layout folder, and the ECO's
# netlist stage copies them there from its start database's folder; with
# no ECO layout built, this target makes the same copy from release 1.0's
# scan stage, whose groups the ECO database keeps (make eco-port-groups).
ECO_EARLY_DIR ?= build/signoff/eelpout_iqc_clip_early
ECO_START_GROUPS = $(dir $(ECO_START_DB))scan_groups.sdc

eco-early: eco-synth
	@test -s $(ECO_START_GROUPS) || { echo "eco-early: $(ECO_START_GROUPS) is missing: build release 1.0's placed layout first"; exit 1; }
	@mkdir -p $(ECO_LAYOUT_DIR)
	@cmp -s $(ECO_START_GROUPS) $(ECO_LAYOUT_DIR)/scan_groups.sdc || cp $(ECO_START_GROUPS) $(ECO_LAYOUT_DIR)/scan_groups.sdc
	@$(call early_run,$(ECO_CONFIG),$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v,$(ECO_EARLY_DIR))
