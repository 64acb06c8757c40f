# SPEED GRADE COMPARISON
# Release 1.1's corrector and register file against the grade's copies,
# every output on every cycle, one bench each under speed/tb/. Release
# 1.1's module comes from the ECO level's copy (eco-src) and the grade's
# from the grade's own copy (speed-src). Both declare the same module
# name, so release 1.1's is renamed NAME_reference, with the submodules
# of its own unit, in a copy under SPEED_COMPARE_DIR. The grade's side
# reads the rest from the grade's copy.
SPEED_COMPARE_DIR = $(SPEED_DIR)/compare
SPEED_COMPARE_BENCHES = corrector regs
SPEED_COMPARE_SEED ?= 1
SPEED_COMPARE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

compare_module.corrector = rtl/corrector/corrector.v
compare_renamed.corrector = corrector corrector_taps
compare_reference.corrector = rtl/corrector/corrector_taps.v rtl/corrector/corrector.v
compare_shared.corrector = $(SPEED_COMPARE_CELLS) $(SPEED_SRC)/rtl/common/clock_gate.v $(SPEED_SRC)/rtl/corrector/corrector_taps.v

compare_module.regs = rtl/control/regs.v
compare_renamed.regs = regs
compare_reference.regs = rtl/control/regs.v
compare_shared.regs =

compare_space := $(subst ,, )
compare_names = $(subst $(compare_space),|,$(strip $(compare_renamed.$(1))))

# Comment lines keep their words, so the copy reads as release 1.1 does.
# $(call compare_reference_cmd,BENCH)
compare_reference_cmd = ( mkdir -p $(SPEED_COMPARE_DIR)/reference \
	&& sed -E '/^[[:space:]]*\/\//!s/\b($(call compare_names,$(1)))\b/\1_reference/g' \
		$(addprefix $(ECO_SRC)/,$(compare_reference.$(1))) > $(SPEED_COMPARE_DIR)/reference/$(1).v \
	&& for name in $(compare_renamed.$(1)); do \
		grep -q "^module $${name}_reference\b" $(SPEED_COMPARE_DIR)/reference/$(1).v \
			|| { echo "speed-compare: no module $${name}_reference in $(SPEED_COMPARE_DIR)/reference/$(1).v"; exit 1; }; \
	done )

# $(call compare_sim,BENCH,GRADE MODULE FILE,LOG STEM)
compare_sim = $(call module_bench_cmd,$(compare_shared.$(1)) $(SPEED_COMPARE_DIR)/reference/$(1).v $(2) \
	speed/tb/$(1)_compare_tb.sv +seed=$(SPEED_COMPARE_SEED),$(1)_compare_tb,$(3).status) > $(3).log 2>&1

# A bench passes only with exit 0, its own end of the run and its PASS line.
# $(call compare_bench,BENCH)
compare_bench = start=$$(date +%s); stem=$(SPEED_COMPARE_DIR)/$(1); \
	if $(call compare_reference_cmd,$(1)); then \
		$(call compare_sim,$(1),$(SPEED_SRC)/$(compare_module.$(1)),$$stem); status=$$?; \
		grep -E '$(sim_message_pattern)|^$(1) compare: (PASS|FAIL)' $$stem.log | head -n 8; \
		echo "speed-compare $(1) $$(( $$(date +%s) - start )) s, exit $$status, log in $$stem.log"; \
		if [ $$status -ne 0 ]; then \
			failed=$$((failed + 1)); \
		elif ! $(call sim_ended_on,$$stem.status,finish); then \
			echo "speed-compare $(1): the bench did not end the run"; failed=$$((failed + 1)); \
		elif ! grep -q '^$(1) compare: PASS' $$stem.log; then \
			echo "speed-compare $(1): no PASS line"; failed=$$((failed + 1)); \
		fi; \
	else \
		failed=$$((failed + 1)); \
	fi;

.PHONY: speed-compare speed-compare-cases

speed-compare: $(ECO_SRC)/applied $(SPEED_SRC)/applied
	@mkdir -p $(SPEED_COMPARE_DIR)
	@failed=0; \
	$(foreach bench,$(SPEED_COMPARE_BENCHES),$(call compare_bench,$(bench))) \
	if [ $$failed -ne 0 ]; then echo "speed-compare: $$failed of $(words $(SPEED_COMPARE_BENCHES)) benches failed"; exit 1; fi; \
	echo "speed-compare: the grade's copies match release 1.1 in every bench"

# BAD CASES
# Each case is the grade's module with one line changed by a sed
# expression, and its bench must stop on a difference between the copies.
# An expression that no longer changes exactly one line of the grade's
# module is a miss, so a case cannot pass unbuilt after the module is
# rewritten.
SPEED_COMPARE_CASE_DIR = $(SPEED_COMPARE_DIR)/cases
SPEED_COMPARE_CASES ?= product_bit clear_wins address_late response_wait partial_tap

# Bit 14 of one product is the lowest that can reach the rounded output.
compare_case_bench.product_bit = corrector
compare_case_edit.product_bit = s/(shared +<= di \* w_sum);/\1 ^ 16384;/

# A clear that wins over a set of the same flag on the same edge loses a clip.
compare_case_bench.clear_wins = corrector
compare_case_edit.clear_wins = s/clip_flag_q <= \(clip_flag_q & ~clip_clear\) \| clip_set;/clip_flag_q <= (clip_flag_q | clip_set) \& ~clip_clear;/

# The read address register loads on the handshake edge, one edge late.
compare_case_bench.address_late = regs
compare_case_edit.address_late = s/if \(!read_ready\) begin/if (read_ready) begin/

# A write is accepted while its previous response still waits.
compare_case_bench.response_wait = regs
compare_case_edit.response_wait = /write_ready <=/s/ & ~bvalid_q;/;/

# A tap write with a strobe low is taken.
compare_case_bench.partial_tap = regs
compare_case_edit.partial_tap = /write_tap_refused *=/s/ \| \(s_axi_wstrb [^)]*\)//

# $(call compare_case,CASE)
compare_case = bench=$(compare_case_bench.$(1)); stem=$(SPEED_COMPARE_CASE_DIR)/$(1); \
	original=$(SPEED_SRC)/$(compare_module.$(compare_case_bench.$(1))); \
	sed -E '$(compare_case_edit.$(1))' $$original > $$stem.v; \
	changed=$$(diff $$original $$stem.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "MISS $(1): the edit changed $$changed lines of $$original, expected 1"; misses=$$((misses + 1)); \
	else \
		$(call compare_sim,$(compare_case_bench.$(1)),$$stem.v,$$stem); status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$$stem.status,fatal) \
			&& grep -q "^$$bench compare: FAIL, first difference on " $$stem.log; then \
			echo "OK   $(1): exit 1, $$(grep -oE 'first difference on .*' $$stem.log | head -n 1)"; \
		else \
			echo "MISS $(1): exit $$status, see $$stem.log"; misses=$$((misses + 1)); \
		fi; \
	fi;

speed-compare-cases: $(ECO_SRC)/applied $(SPEED_SRC)/applied
	@rm -rf $(SPEED_COMPARE_CASE_DIR)
	@mkdir -p $(SPEED_COMPARE_CASE_DIR)
	@start=$$(date +%s); misses=0; \
	$(foreach bench,$(sort $(foreach case,$(SPEED_COMPARE_CASES),$(compare_case_bench.$(case)))),$(call compare_reference_cmd,$(bench)) || exit 1;) \
	$(foreach case,$(SPEED_COMPARE_CASES),$(call compare_case,$(case))) \
	echo "speed-compare-cases $$(( $$(date +%s) - start )) s"; \
	if [ $$misses -ne 0 ]; then echo "speed-compare-cases: $$misses cases did not fail the comparison"; exit 1; fi; \
	echo "speed-compare-cases: every case fails the comparison"
