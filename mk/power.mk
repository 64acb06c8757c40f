POWER_DIR ?= build/power
IR_DB ?= $(LAYOUT_DIR)/final.odb
IR_CASE_DIR ?= $(POWER_DIR)/ir_cases

.PHONY: ir-shift ir-shift-case ir-shift-map

# SHIFT-MODE IR DROP
# Exit 1 is a drop over the limit. Any other failure is a step that could
# not run, and a run without a PASS verdict fails too.
ir-shift: $(IR_DB)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/ir_shift.rpt
	@start=$$(date +%s); \
	IR_DB=$(IR_DB) POWER_DIR=$(POWER_DIR) \
	$(call layout_script_cmd,flow/ir_shift.tcl,$(POWER_DIR)/ir_shift.run.json) \
		> $(POWER_DIR)/ir_shift.log 2>&1; status=$$?; \
	if [ -e $(POWER_DIR)/ir_shift.rpt ]; then cat $(POWER_DIR)/ir_shift.rpt; else tail -n 5 $(POWER_DIR)/ir_shift.log; fi; \
	echo "ir-shift $$(( $$(date +%s) - start )) s, exit $$status, log in $(POWER_DIR)/ir_shift.log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	grep -q '^verdict  *PASS ' $(POWER_DIR)/ir_shift.rpt || { echo "ir-shift: no PASS verdict"; exit 1; }

# SHIFT-MODE DROP MAP
# Drawn from the pin voltages of the last ir-shift run, whose report must
# give the same worst drops. runs/ir_shift_map.png is a copy of the release
# 1.0 map, and runs/ir_shift_map_clip.png of the ECO level's.
IR_MAP_VIEWS ?= $(LAYOUT_DIR)/views
IR_MAP_IMAGE ?= $(POWER_DIR)/ir_shift_map.png

ir-shift-map:
	@rm -f $(IR_MAP_IMAGE)
	python3 flow/ir_map.py --vdd $(POWER_DIR)/ir_shift_zero_delay_VDD.csv --vss $(POWER_DIR)/ir_shift_zero_delay_VSS.csv \
		--report $(POWER_DIR)/ir_shift.rpt --lef $(IR_MAP_VIEWS)/$(DESIGN_TOP).lef --macro $(DESIGN_TOP) \
		--pins $(IR_MAP_VIEWS)/$(DESIGN_TOP)_pins.csv --output $(IR_MAP_IMAGE)

# BAD CASES
# Each case edits a copy of the database. With one VDD tap left the check
# must fail on VDD alone. With no VDD tap, or with an SRAM enable that
# toggles in shift, it must stop before it writes a report.
IR_FAULTS = single_tap no_tap live_enable
IR_CASE_MACRO ?= cap_buf0
ir_case_test.single_tap = [ $$status -eq 1 ] && grep -q '^verdict  *FAIL VDD [0-9.]* mV over' $$folder/ir_shift.rpt \
	&& ! grep -q 'VSS [0-9.]* mV over' $$folder/ir_shift.rpt
ir_case_test.no_tap = [ $$status -ne 0 ] && [ ! -e $$folder/ir_shift.rpt ] \
	&& grep -q 'VDD has no TopMetal1 pin' $$folder/ir_shift.log
ir_case_test.live_enable = [ $$status -ne 0 ] && [ ! -e $$folder/ir_shift.rpt ] \
	&& grep -q '1 SRAM enables are not held low in shift, first $(IR_CASE_MACRO).u_macro/A_MEN' $$folder/ir_shift.log

# The live enable is wired onto a flop output, which leaves its routed
# wires open, so that case is built on the placed database, where the
# check estimates the wires instead of extracting them.
ir_case_db.single_tap = $(IR_DB)
ir_case_db.no_tap = $(IR_DB)
ir_case_db.live_enable = $(LAYOUT_DIR)/6_placed.odb

# $(call ir_case,FAULT)
ir_case = folder=$(IR_CASE_DIR)/$(1); rm -rf $$folder; mkdir -p $$folder; \
	if IR_FAULT=$(1) IR_CASE_DIR=$$folder IR_CASE_MACRO=$(IR_CASE_MACRO) IR_DB=$(ir_case_db.$(1)) \
		$(call layout_script_cmd,tests/cases/ir_shift_faults.tcl,$$folder/case.run.json) \
		> $$folder/case.log 2>&1; then \
		IR_DB=$$folder/$(1).odb POWER_DIR=$$folder \
		$(call layout_script_cmd,flow/ir_shift.tcl,$$folder/ir_shift.run.json) \
			> $$folder/ir_shift.log 2>&1; status=$$?; \
		if $(ir_case_test.$(1)); then \
			if [ -e $$folder/ir_shift.rpt ]; then detail="VDD $$(grep -h '^VDD_drop' $$folder/ir_shift.rpt | cut -c20-)"; \
			else detail="stopped before the report"; fi; \
			echo "OK   $(1): exit $$status, $$detail"; \
		else \
			echo "MISS $(1): exit $$status, see $$folder/ir_shift.log"; misses=$$((misses + 1)); \
		fi; \
	else \
		echo "MISS $(1): the case was not built, see $$folder/case.log"; misses=$$((misses + 1)); \
	fi;

ir-shift-case: $(IR_DB) $(LAYOUT_DIR)/6_placed.odb
	@misses=0; \
	$(foreach fault,$(IR_FAULTS),$(call ir_case,$(fault))) \
	if [ $$misses -ne 0 ]; then echo "ir-shift-case: $$misses cases were not caught"; exit 1; fi; \
	echo "ir-shift-case: the check fails on one VDD tap and stops on a missing tap or a live SRAM enable"
