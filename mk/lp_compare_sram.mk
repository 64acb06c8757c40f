# POWER-RECOVERY SRAM WRAPPERS
# Release 1.1's two SRAM wrappers against the level's copies, in one bench
# (lp/tb/sram_compare_tb.sv) run once per size. Release 1.1's wrapper comes
# from the ECO level's copy (eco-src), renamed NAME_reference in a copy
# under LP_SRAM_COMPARE_DIR, and the level's from the level's copy
# (lp-src). Both sides instantiate one macro model and one copy of each
# submodule, the level's, so the run stops if the level's submodule is not
# release 1.1's, and it stops where the level has no copy of a wrapper.
LP_SRAM_COMPARE_DIR = $(LP_DIR)/compare_sram
LP_SRAM_COMPARE_SIZES = 256x32 512x32
LP_SRAM_COMPARE_SEED ?= 1
LP_SRAM_COMPARE_CYCLES ?= 1000000

LP_SRAM_COMPARE_ADDR_BITS.256x32 = 8
LP_SRAM_COMPARE_ADDR_BITS.512x32 = 9

LP_SRAM_COMPARE_SUBMODULES = rtl/common/clock_gate.v rtl/common/sram_port_regs.v rtl/control/mbist_collar.v

LP_SRAM_COMPARE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LP_SRAM_COMPARE_MODELS = $(LP_SRAM_COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LP_SRAM_COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LP_SRAM_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(LP_SRAM_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(LP_SRAM_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

LP_SRAM_COMPARE_REFERENCES = $(foreach size,$(LP_SRAM_COMPARE_SIZES),$(LP_SRAM_COMPARE_DIR)/reference/sram_2p_$(size).v)

# Comment lines keep their words, so the copy reads as release 1.1 does.
LP_SRAM_COMPARE_REFERENCE_CMD = ( mkdir -p $(LP_SRAM_COMPARE_DIR)/reference \
	&& for file in $(LP_SRAM_COMPARE_SUBMODULES); do \
		cmp -s $(ECO_SRC)/$$file $(LP_SRC)/$$file \
			|| { echo "lp-compare-sram: the level's $$file differs from release 1.1's, and the bench reads one copy for both sides"; exit 1; }; \
	done \
	&& for size in $(LP_SRAM_COMPARE_SIZES); do \
		! cmp -s $(ECO_SRC)/rtl/common/sram_2p_$$size.v $(LP_SRC)/rtl/common/sram_2p_$$size.v \
			|| { echo "lp-compare-sram: the level has no copy of sram_2p_$$size, so release 1.1's wrapper would meet itself"; exit 1; }; \
		reference=$(LP_SRAM_COMPARE_DIR)/reference/sram_2p_$$size.v; \
		sed -E "/^[[:space:]]*\/\//!s/\bsram_2p_$$size\b/sram_2p_$${size}_reference/g" \
			$(ECO_SRC)/rtl/common/sram_2p_$$size.v > $$reference || exit 1; \
		grep -q "^module sram_2p_$${size}_reference\b" $$reference \
			|| { echo "lp-compare-sram: no module sram_2p_$${size}_reference in $$reference"; exit 1; }; \
	done )

# Every run reads both sizes' wrappers. The level's wrapper of the size
# under test may be a case's copy in place of the level's own.
# $(call LP_SRAM_COMPARE_SIM,SIZE,LEVEL WRAPPER FILE,LOG STEM)
LP_SRAM_COMPARE_SIM = $(call module_bench_cmd,+define+FUNCTIONAL \
	+define+SRAM_COMPARE_ADDR_BITS=$(LP_SRAM_COMPARE_ADDR_BITS.$(1)) $(LP_SRAM_COMPARE_MODELS) \
	$(addprefix $(LP_SRC)/,$(LP_SRAM_COMPARE_SUBMODULES)) $(LP_SRAM_COMPARE_REFERENCES) $(2) \
	$(foreach size,$(filter-out $(1),$(LP_SRAM_COMPARE_SIZES)),$(LP_SRC)/rtl/common/sram_2p_$(size).v) \
	lp/tb/sram_compare_tb.sv +seed=$(LP_SRAM_COMPARE_SEED) +cycles=$(LP_SRAM_COMPARE_CYCLES),sram_compare_tb,$(3).status) \
	> $(3).log 2>&1

# A run passes only with exit 0, its own end of the run and its PASS line.
# $(call LP_SRAM_COMPARE_RUN,SIZE)
LP_SRAM_COMPARE_RUN = start=$$(date +%s); stem=$(LP_SRAM_COMPARE_DIR)/$(1); \
	$(call LP_SRAM_COMPARE_SIM,$(1),$(LP_SRC)/rtl/common/sram_2p_$(1).v,$$stem); status=$$?; \
	grep -E '$(sim_message_pattern)|^sram compare: ' $$stem.log | head -n 8; \
	echo "lp-compare-sram $(1) $$(( $$(date +%s) - start )) s, exit $$status, log in $$stem.log"; \
	if [ $$status -ne 0 ]; then \
		failed=$$((failed + 1)); \
	elif ! $(call sim_ended_on,$$stem.status,finish); then \
		echo "lp-compare-sram $(1): the bench did not end the run"; failed=$$((failed + 1)); \
	elif ! grep -q '^sram compare: PASS, sram_2p_$(1), ' $$stem.log; then \
		echo "lp-compare-sram $(1): no PASS line"; failed=$$((failed + 1)); \
	fi;

.PHONY: lp-compare-sram lp-compare-sram-cases

lp-compare-sram: $(ECO_SRC)/applied $(LP_SRC)/applied
	@mkdir -p $(LP_SRAM_COMPARE_DIR)
	@$(LP_SRAM_COMPARE_REFERENCE_CMD)
	@failed=0; \
	$(foreach size,$(LP_SRAM_COMPARE_SIZES),$(call LP_SRAM_COMPARE_RUN,$(size))) \
	if [ $$failed -ne 0 ]; then echo "lp-compare-sram: $$failed of $(words $(LP_SRAM_COMPARE_SIZES)) sizes failed"; exit 1; fi; \
	echo "lp-compare-sram: the level's SRAM wrappers match release 1.1 at both sizes"

# BAD CASES
# Each case is the level's wrapper of one size with one line changed by a
# sed expression, and the bench must stop on it with the failure named.
# An expression that no longer changes exactly one line of the wrapper is
# a miss, so a case cannot pass unbuilt after the wrapper is rewritten.
# A widened enable that the macro ignores (a read enable with its memory
# enable low, a BIST enable with BIST_EN low) changes no output and
# no access, so only the bench's enable rules on the level's macro pins
# catch it. A BIST enable that only loses BIST_EN has no case: the
# sequencer raises op_valid only while BIST_EN is high and test_mode keeps
# the BIST memory enables low, so no stimulus that keeps the protocol
# reaches the difference.
LP_SRAM_COMPARE_CASE_DIR = $(LP_SRAM_COMPARE_DIR)/cases
LP_SRAM_COMPARE_CASES ?= a_read_on_write b_read_on_write b_read_idle b_read_pin_idle bist_read_other_port \
	a_bist_read_pin_idle b_write_inverted a_register_other_port a_register_on_write b_register_bist_other_port \
	a_data_other_port b_data_other_port inject_dropped test_mode_ignored memory_enable_stuck

# Port A's read enable follows the write enable, so reads stop.
LP_SRAM_COMPARE_CASE_SIZE.a_read_on_write = 256x32
LP_SRAM_COMPARE_CASE_EDIT.a_read_on_write = s/^( *assign a_ren *= a_men & )~a_we;/\1a_we;/
LP_SRAM_COMPARE_CASE_SIGN.a_read_on_write = first difference on macro port A

# Port B's read enable ignores the write, so the macro reads on every write.
LP_SRAM_COMPARE_CASE_SIZE.b_read_on_write = 256x32
LP_SRAM_COMPARE_CASE_EDIT.b_read_on_write = s/^( *assign b_ren *= b_men) & ~b_we;/\1;/
LP_SRAM_COMPARE_CASE_SIGN.b_read_on_write = first difference on macro port B

# Port B's read enable loses its memory enable, which also feeds the read
# data register's load.
LP_SRAM_COMPARE_CASE_SIZE.b_read_idle = 256x32
LP_SRAM_COMPARE_CASE_EDIT.b_read_idle = s/^( *assign b_ren *= )b_men & ~b_we;/\1~b_we;/
LP_SRAM_COMPARE_CASE_SIGN.b_read_idle = first difference on read register load B

# B_REN at the macro is release 1.1's, the inverse of the write enable.
LP_SRAM_COMPARE_CASE_SIZE.b_read_pin_idle = 256x32
LP_SRAM_COMPARE_CASE_EDIT.b_read_pin_idle = s/^( *\.B_REN *\()b_ren\)/\1~b_we)/
LP_SRAM_COMPARE_CASE_SIGN.b_read_pin_idle = enable rule broken on B_REN

# Port A's BIST read enable is gated by port B's BIST memory enable.
LP_SRAM_COMPARE_CASE_SIZE.bist_read_other_port = 512x32
LP_SRAM_COMPARE_CASE_EDIT.bist_read_other_port = s/^( *assign a_bist_ren *= col_bist_en & )a_bist_men/\1b_bist_men/
LP_SRAM_COMPARE_CASE_SIGN.bist_read_other_port = first difference on macro port A

# A_BIST_REN at the macro is the collar's, high whenever BIST would read.
LP_SRAM_COMPARE_CASE_SIZE.a_bist_read_pin_idle = 512x32
LP_SRAM_COMPARE_CASE_EDIT.a_bist_read_pin_idle = s/^( *\.A_BIST_REN *\()a_bist_ren\)/\1col_a_ren)/
LP_SRAM_COMPARE_CASE_SIGN.a_bist_read_pin_idle = enable rule broken on A_BIST_REN

# Port B's write enable at the macro is inverted, so reads become writes.
LP_SRAM_COMPARE_CASE_SIZE.b_write_inverted = 512x32
LP_SRAM_COMPARE_CASE_EDIT.b_write_inverted = s/^( *\.B_WEN *\()b_we\)/\1~b_we)/
LP_SRAM_COMPARE_CASE_SIGN.b_write_inverted = first difference on macro port B

# Port A's read data register loads on port B's reads.
LP_SRAM_COMPARE_CASE_SIZE.a_register_other_port = 256x32
LP_SRAM_COMPARE_CASE_EDIT.a_register_other_port = s/^( *assign a_read *= col_bist_en \? a_bist_ren : )a_ren;/\1b_ren;/
LP_SRAM_COMPARE_CASE_SIGN.a_register_other_port = first difference on read register load A

# Port A's read data register loads on writes too. The macro's output
# holds on a write, so only the load enable shows it.
LP_SRAM_COMPARE_CASE_SIZE.a_register_on_write = 256x32
LP_SRAM_COMPARE_CASE_EDIT.a_register_on_write = s/^( *assign a_read *= col_bist_en \? a_bist_ren : )a_ren;/\1a_men;/
LP_SRAM_COMPARE_CASE_SIGN.a_register_on_write = first difference on read register load A

# Port B's read data register loads on port A's BIST reads.
LP_SRAM_COMPARE_CASE_SIZE.b_register_bist_other_port = 512x32
LP_SRAM_COMPARE_CASE_EDIT.b_register_bist_other_port = s/^( *assign b_read *= col_bist_en \? )b_bist_ren/\1a_bist_ren/
LP_SRAM_COMPARE_CASE_SIGN.b_register_bist_other_port = first difference on read register load B

# Port A's read data register takes port B's macro output.
LP_SRAM_COMPARE_CASE_SIZE.a_data_other_port = 256x32
LP_SRAM_COMPARE_CASE_EDIT.a_data_other_port = s/^( *\.dout *\()a_dout\)/\1b_dout)/
LP_SRAM_COMPARE_CASE_SIGN.a_data_other_port = first difference on a_rdata

# Port B's read data register takes port A's macro output.
LP_SRAM_COMPARE_CASE_SIZE.b_data_other_port = 512x32
LP_SRAM_COMPARE_CASE_EDIT.b_data_other_port = s/^( *\.dout *\()b_dout\)/\1a_dout)/
LP_SRAM_COMPARE_CASE_SIGN.b_data_other_port = first difference on b_rdata

# Port B's memory enable is stuck high, a survivor of sign-off's mutants
# on the level's RTL: with the statistics unit's value registers gated,
# the accumulator banks' idle writes repeat the last word, which the
# block's bench cannot tell from no write.
LP_SRAM_COMPARE_CASE_SIZE.memory_enable_stuck = 512x32
LP_SRAM_COMPARE_CASE_EDIT.memory_enable_stuck = s/^( *assign b_men *= )b_en & ~test_mode;/\1~test_mode;/
LP_SRAM_COMPARE_CASE_SIGN.memory_enable_stuck = first difference on macro port B

# The collar never sees the inject request.
LP_SRAM_COMPARE_CASE_SIZE.inject_dropped = 256x32
LP_SRAM_COMPARE_CASE_EDIT.inject_dropped = s/^( *\.inject *\()bist_inject\)/\11\x27b0)/
LP_SRAM_COMPARE_CASE_SIGN.inject_dropped = first difference on bist_fail

# Port A's memory enable stays on in test modes.
LP_SRAM_COMPARE_CASE_SIZE.test_mode_ignored = 256x32
LP_SRAM_COMPARE_CASE_EDIT.test_mode_ignored = s/^( *assign a_men *= a_en) & ~test_mode;/\1;/
LP_SRAM_COMPARE_CASE_SIGN.test_mode_ignored = first difference on macro port A

# $(call LP_SRAM_COMPARE_CASE,CASE)
LP_SRAM_COMPARE_CASE = stem=$(LP_SRAM_COMPARE_CASE_DIR)/$(1); \
	original=$(LP_SRC)/rtl/common/sram_2p_$(LP_SRAM_COMPARE_CASE_SIZE.$(1)).v; \
	sed -E '$(LP_SRAM_COMPARE_CASE_EDIT.$(1))' $$original > $$stem.v; \
	changed=$$(diff $$original $$stem.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "MISS $(1): the edit changed $$changed lines of $$original, expected 1"; misses=$$((misses + 1)); \
	else \
		$(call LP_SRAM_COMPARE_SIM,$(LP_SRAM_COMPARE_CASE_SIZE.$(1)),$$stem.v,$$stem); status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$$stem.status,fatal) \
			&& grep -q '^sram compare: FAIL, $(LP_SRAM_COMPARE_CASE_SIGN.$(1)) ' $$stem.log; then \
			echo "OK   $(1): exit 1, $$(grep -oE '^sram compare: FAIL, .*' $$stem.log | head -n 1 | cut -d' ' -f4-)"; \
		else \
			echo "MISS $(1): exit $$status, expected '$(LP_SRAM_COMPARE_CASE_SIGN.$(1))', see $$stem.log"; \
			grep -E '^sram compare: (FAIL|PASS)' $$stem.log | head -n 1; \
			misses=$$((misses + 1)); \
		fi; \
	fi;

lp-compare-sram-cases: $(ECO_SRC)/applied $(LP_SRC)/applied
	@rm -rf $(LP_SRAM_COMPARE_CASE_DIR)
	@mkdir -p $(LP_SRAM_COMPARE_CASE_DIR)
	@$(LP_SRAM_COMPARE_REFERENCE_CMD)
	@start=$$(date +%s); misses=0; \
	$(foreach case,$(LP_SRAM_COMPARE_CASES),$(call LP_SRAM_COMPARE_CASE,$(case))) \
	echo "lp-compare-sram-cases $$(( $$(date +%s) - start )) s"; \
	if [ $$misses -ne 0 ]; then echo "lp-compare-sram-cases: $$misses of $(words $(LP_SRAM_COMPARE_CASES)) cases did not fail the comparison"; exit 1; fi; \
	echo "lp-compare-sram-cases: every case fails the comparison"
