# POWER-RECOVERY COMPARISON
# Release 1.1's modules against the level's copies (lp/rtl/), one bench each
# under lp/tb/. The copies add clock gates and held operands, so a data
# register may hold where release 1.1 loads it on every cycle. The benches
# therefore compare control outputs, valids and enables on every cycle, and
# each data output only on the cycles on which its valid, write enable or
# memory enable is asserted. Release 1.1's module comes from the ECO level's
# copy (eco-src), renamed NAME_reference in a copy under LP_COMPARE_DIR, and
# the level's module from the level's copy (lp-src).
LP_COMPARE_DIR = $(LP_DIR)/compare
LP_COMPARE_BENCHES = stats input_stage capture analyzer_ctrl output_stage
LP_COMPARE_SEED ?= 1
LP_COMPARE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LP_COMPARE_COMMON = $(LP_COMPARE_CELLS) $(LP_SRC)/rtl/common/clock_gate.v

lp_compare_module.stats = rtl/analyzer/stats.v
lp_compare_module.input_stage = rtl/corrector/input_stage.v
lp_compare_module.capture = rtl/analyzer/capture.v
lp_compare_module.analyzer_ctrl = rtl/control/analyzer_ctrl.v
lp_compare_module.output_stage = rtl/corrector/output_stage.v

# Comment lines keep their words, so the copy reads as release 1.1 does.
# $(call lp_compare_reference_cmd,BENCH)
lp_compare_reference_cmd = ( mkdir -p $(LP_COMPARE_DIR)/reference \
	&& sed -E '/^[[:space:]]*\/\//!s/\b($(1))\b/\1_reference/g' \
		$(ECO_SRC)/$(lp_compare_module.$(1)) > $(LP_COMPARE_DIR)/reference/$(1).v \
	&& { grep -q "^module $(1)_reference\b" $(LP_COMPARE_DIR)/reference/$(1).v \
		|| { echo "lp-compare: no module $(1)_reference in $(LP_COMPARE_DIR)/reference/$(1).v"; exit 1; }; } )

# The level's copies gain a scan_en input for their clock gates. The bench
# ties it low where the module under test declares it.
# $(call lp_compare_scan_define,MODULE FILE)
lp_compare_scan_define = $$(grep -Eqs '^[[:space:]]*input[[:space:]]+(wire[[:space:]]+)?scan_en\b' $(1) && echo +define+LP_COMPARE_SCAN_EN)

# $(call lp_compare_sim,BENCH,LEVEL MODULE FILE,LOG STEM)
lp_compare_sim = $(call module_bench_cmd,$(LP_COMPARE_COMMON) $(LP_COMPARE_DIR)/reference/$(1).v $(2) \
	lp/tb/$(1)_compare_tb.sv +seed=$(LP_COMPARE_SEED) $(call lp_compare_scan_define,$(2)),$(1)_compare_tb,$(3).status) > $(3).log 2>&1

# A bench passes only with exit 0, its own end of the run and its PASS line.
# A module that the level has not copied is compared with itself, which
# shows the bench working but compares nothing, so it counts as a failure.
# $(call lp_compare_bench,BENCH)
lp_compare_bench = start=$$(date +%s); stem=$(LP_COMPARE_DIR)/$(1); \
	if $(call lp_compare_reference_cmd,$(1)); then \
		$(call lp_compare_sim,$(1),$(LP_SRC)/$(lp_compare_module.$(1)),$$stem); status=$$?; \
		grep -E '$(sim_message_pattern)|^$(1) compare: (PASS|FAIL)' $$stem.log | head -n 8; \
		echo "lp-compare $(1) $$(( $$(date +%s) - start )) s, exit $$status, log in $$stem.log"; \
		if [ $$status -ne 0 ]; then \
			failed=$$((failed + 1)); \
		elif ! $(call sim_ended_on,$$stem.status,finish); then \
			echo "lp-compare $(1): the bench did not end the run"; failed=$$((failed + 1)); \
		elif ! grep -q '^$(1) compare: PASS' $$stem.log; then \
			echo "lp-compare $(1): no PASS line"; failed=$$((failed + 1)); \
		elif cmp -s $(ECO_SRC)/$(lp_compare_module.$(1)) $(LP_SRC)/$(lp_compare_module.$(1)); then \
			echo "lp-compare $(1): the level has no copy of $(lp_compare_module.$(1)), so release 1.1's module was compared with itself"; \
			failed=$$((failed + 1)); \
		fi; \
	else \
		failed=$$((failed + 1)); \
	fi;

.PHONY: lp-compare lp-compare-cases

lp-compare: $(ECO_SRC)/applied $(LP_SRC)/applied
	@mkdir -p $(LP_COMPARE_DIR)
	@failed=0; \
	$(foreach bench,$(LP_COMPARE_BENCHES),$(call lp_compare_bench,$(bench))) \
	if [ $$failed -ne 0 ]; then echo "lp-compare: $$failed of $(words $(LP_COMPARE_BENCHES)) benches failed"; exit 1; fi; \
	echo "lp-compare: the level's copies match release 1.1 in every bench"

# BAD CASES
# Each case is the level's module with one line changed by a sed
# expression, and its bench must stop on a difference between the copies.
# An expression that no longer changes exactly one line of the level's
# module is a miss, so a case cannot pass unbuilt after the module is
# rewritten. A case that only widens a gate's enable changes no output, so
# none is listed here: such a gate shows in its enable duty against the
# estimate of the power breakdown. Every bench must have a case.
LP_COMPARE_CASE_DIR = $(LP_COMPARE_DIR)/cases
LP_COMPARE_CASES ?= operand_stage value_gate square_gate estimate_chain estimate_bypass write_chain count_start \
	snapshot_gate period_gate cycle_gate entry_slot entry_head

# The lower operands are cleared on the first pair of each pass.
lp_compare_case_bench.operand_stage = stats
lp_compare_case_edit.operand_stage = s/(assign operand_b = bank_rdata_b & \{32\{)data_q\}\};/\1product_q}};/

# The rounded values load one stage early and miss the last pair.
lp_compare_case_bench.value_gate = stats
lp_compare_case_edit.value_gate = /u_cg_value/,/gclk/s/\(product_q\)/(data_q)/

# The squares load one stage early, from cleared operands.
lp_compare_case_bench.square_gate = stats
lp_compare_case_edit.square_gate = /u_cg_square/,/gclk/s/\(data_q\)/(fetch_q)/

# Each estimate takes the update of the next chain.
lp_compare_case_bench.estimate_chain = input_stage
lp_compare_case_edit.estimate_chain = s/\(in_chain_q == chain\)/(in_chain_q == chain + 1)/

# The estimates keep moving while the DC removal is bypassed.
lp_compare_case_bench.estimate_bypass = input_stage
lp_compare_case_edit.estimate_bypass = s/assign load = \(update &/assign load = (in_valid_q \&/

# Address and data of chains 0 and 2 never load.
lp_compare_case_bench.write_chain = capture
lp_compare_case_edit.write_chain = s/assign write_load = take \| ~rst_n;/assign write_load = (take \& y_chain[0]) | ~rst_n;/

# The sample counters are not cleared by a start.
lp_compare_case_bench.count_start = capture
lp_compare_case_edit.count_start = s/assign count_load = start \| take/assign count_load = take/

# The snapshot count and cycle figure load only at the end of a period.
lp_compare_case_bench.snapshot_gate = analyzer_ctrl
lp_compare_case_edit.snapshot_gate = s/assign snapshot_load     = end_snapshot/assign snapshot_load     = end_period/

# The snapshot index never advances.
lp_compare_case_bench.period_gate = analyzer_ctrl
lp_compare_case_edit.period_gate = s/assign period_load = begin_period \| end_snapshot/assign period_load = begin_period/

# The cycle counter is not restarted at the end of a capture.
lp_compare_case_bench.cycle_gate = analyzer_ctrl
lp_compare_case_edit.cycle_gate = s/assign cycle_load        = end_capture \| /assign cycle_load        = /

# Each entry loads when the write pointer names the entry after it.
lp_compare_case_bench.entry_slot = output_stage
lp_compare_case_edit.entry_slot = s/\(write_pointer == slot\)/(write_pointer == slot + 1)/

# An entry misses a beat that is queued while the head is free.
lp_compare_case_bench.entry_head = output_stage
lp_compare_case_edit.entry_head = s/assign load = push &/assign load = y_valid \& ~head_free \&/

# $(call lp_compare_case,CASE)
lp_compare_case = bench=$(lp_compare_case_bench.$(1)); stem=$(LP_COMPARE_CASE_DIR)/$(1); \
	original=$(LP_SRC)/$(lp_compare_module.$(lp_compare_case_bench.$(1))); \
	sed -E '$(lp_compare_case_edit.$(1))' $$original > $$stem.v; \
	changed=$$(diff $$original $$stem.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "MISS $(1): the edit changed $$changed lines of $$original, expected 1"; misses=$$((misses + 1)); \
	else \
		$(call lp_compare_sim,$(lp_compare_case_bench.$(1)),$$stem.v,$$stem); status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$$stem.status,fatal) \
			&& grep -q "^$$bench compare: FAIL, first difference on " $$stem.log; then \
			echo "OK   $(1): exit 1, $$(grep -oE 'first difference on .*' $$stem.log | head -n 1)"; \
		else \
			echo "MISS $(1): exit $$status, see $$stem.log"; misses=$$((misses + 1)); \
		fi; \
	fi;

lp_compare_case_benches = $(sort $(foreach case,$(LP_COMPARE_CASES),$(lp_compare_case_bench.$(case))))

lp-compare-cases: $(ECO_SRC)/applied $(LP_SRC)/applied
	@rm -rf $(LP_COMPARE_CASE_DIR)
	@mkdir -p $(LP_COMPARE_CASE_DIR)
	@start=$$(date +%s); misses=0; \
	$(foreach bench,$(filter-out $(lp_compare_case_benches),$(LP_COMPARE_BENCHES)),echo "MISS $(bench): no case for this bench"; misses=$$((misses + 1));) \
	$(foreach bench,$(lp_compare_case_benches),$(call lp_compare_reference_cmd,$(bench)) || exit 1;) \
	$(foreach case,$(LP_COMPARE_CASES),$(call lp_compare_case,$(case))) \
	echo "lp-compare-cases $$(( $$(date +%s) - start )) s"; \
	if [ $$misses -ne 0 ]; then echo "lp-compare-cases: $$misses misses"; exit 1; fi; \
	echo "lp-compare-cases: every case fails the comparison"
