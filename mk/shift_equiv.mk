# EQUIVALENCE IN SHIFT MODE
# The final netlist against a shift register generated from the level's
# committed chain order (the scan chain description view in HANDOFF_DIR,
# whose lengths must be those the scan stage wrote to scan_chains.f), with
# test_mode and scan_en high and both reset ports held high, as the tester
# holds them while it shifts. In test mode the reset ports reach the flops'
# clears through the synchronizers' bypass muxes, so a free reset would let
# the prover hold flops at 0 (review finding R31). Every scan flop must load
# its predecessor in its chain on its group's scan clock, through the group
# muxes and the clock gates, and each scan_out must carry its chain's last
# flop. The reference's flops carry the scan flops' names and are paired
# with them one to one, so a flop out of place shows.
#
# tests/shift_reference.py writes the reference, a wrapper of the netlist
# with the same ports (the inputs and scan_out) and a copy of final.v with
# the memories cut out and their outputs made free inputs: the memories
# are on no chain, and their pins are not compared. Other levels run the
# targets through their own-check sub-makes, which pass LAYOUT_DIR,
# CHECKS_DIR, SYNTH_DIR and HANDOFF_DIR; the proof reads no synthesis.
EQUIV_SHIFT_TOP = eelpout_iqc_shift
SHIFT_CHAINS ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt
SHIFT_LENGTHS ?= $(LAYOUT_DIR)/scan_chains.f
SHIFT_NETLIST ?= $(LAYOUT_DIR)/final.v
# The memories are the cells that flow/settings.tcl names, and the kit's
# Liberty gives them no outputs but A_DOUT and B_DOUT. A pin left off this
# list would leave its nets undriven, which the equivalence checker refuses.
SHIFT_MEMORY_CELLS ?= $(shell sed -n 's/^set macro_names {\(.*\)}$$/\1/p' flow/settings.tcl)
SHIFT_MEMORY_OUTPUTS ?= A_DOUT B_DOUT
SHIFT_REFERENCE_DIR = $(CHECKS_DIR)/shift_reference
SHIFT_EQUIV_DIR = $(CHECKS_DIR)/equiv_final_shift
SHIFT_CASE_DIR = $(CHECKS_DIR)/equiv_shift_cases

.PHONY: equiv-shift equiv-final-shift equiv-final-shift-case

# Any generated set against its netlist copy. The files are named on the
# command line and have no rule here.
equiv-shift: EQUIV_MODE = shift
equiv-shift: EQUIV_BUDGET_S = $(EQUIV_SHIFT_BUDGET_S)
equiv-shift:
	$(call equiv_run,$(EQUIV_NETLIST))
	@$(equiv_pairs_cmd)

# $(call shift_reference_run,FOLDER[,SWAP])
shift_reference_run = for file in $(SHIFT_CHAINS) $(SHIFT_LENGTHS) $(SHIFT_NETLIST); do \
		test -s $$file || { echo "shift reference: $$file is missing or empty"; exit 1; }; \
	done; \
	test -n "$(SHIFT_MEMORY_CELLS)" || { echo "shift reference: no memory cells in flow/settings.tcl"; exit 1; }; \
	python3 tests/shift_reference.py --chains $(SHIFT_CHAINS) --lengths $(SHIFT_LENGTHS) \
		--netlist $(SHIFT_NETLIST) --design-top $(DESIGN_TOP) --top $(EQUIV_SHIFT_TOP) \
		$(addprefix --memory-cell ,$(SHIFT_MEMORY_CELLS)) $(addprefix --memory-output ,$(SHIFT_MEMORY_OUTPUTS)) \
		--reference $(1)/reference.v --wrapper $(1)/netlist_wrapper.v --netlist-out $(1)/netlist.v \
		$(if $(2),--swap $(2) --swapped $(1)/swapped.txt) > $(1)/generate.log 2>&1

# $(call shift_proof,FOLDER,EQUIV_DIR)
shift_proof = $(MAKE) --no-print-directory equiv-shift EQUIV_NETLIST=$(1)/netlist.v \
	EQUIV_WRAPPER=$(1)/netlist_wrapper.v EQUIV_SHIFT_REFERENCE=$(1)/reference.v EQUIV_DIR=$(2)

equiv-final-shift: $(SHIFT_NETLIST)
	@rm -rf $(SHIFT_REFERENCE_DIR)
	@mkdir -p $(SHIFT_REFERENCE_DIR)
	@$(call shift_reference_run,$(SHIFT_REFERENCE_DIR)) || { cat $(SHIFT_REFERENCE_DIR)/generate.log; exit 1; }
	@grep '^shift_reference:' $(SHIFT_REFERENCE_DIR)/generate.log
	@$(call shift_proof,$(SHIFT_REFERENCE_DIR),$(SHIFT_EQUIV_DIR))

# BAD CASE
# The same proof against a reference generated from the order with two
# flops of one chain swapped. The case is built from scratch each time, its
# reference must differ from the good one, and the proof must report a
# difference (exit 1) at one of the two flops. A shift register with two
# flops swapped is still a shift register, so only the pairing by name
# can find it.
SHIFT_CASE_SWAP ?= 2:17:401

equiv-final-shift-case: $(SHIFT_NETLIST)
	@rm -rf $(SHIFT_CASE_DIR)
	@mkdir -p $(SHIFT_CASE_DIR)/good $(SHIFT_CASE_DIR)/swap
	@case=swap; folder=$(SHIFT_CASE_DIR)/swap; log=$(SHIFT_CASE_DIR)/proof/check.log; \
	if ( $(call shift_reference_run,$(SHIFT_CASE_DIR)/good) ) && ( $(call shift_reference_run,$$folder,$(SHIFT_CASE_SWAP)) ) \
		&& test -s $$folder/swapped.txt && ! cmp -s $(SHIFT_CASE_DIR)/good/reference.v $$folder/reference.v; then \
		$(call shift_proof,$$folder,$(SHIFT_CASE_DIR)/proof) > $(SHIFT_CASE_DIR)/swap.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -qF '$(equiv_difference_sign)' $$log \
			&& grep -E '$(equiv_first_difference)' $$log | grep -qF -f $$folder/swapped.txt; then \
			echo "OK   $$case $(SHIFT_CASE_SWAP): not equivalent, $$(grep -oE '$(equiv_first_difference)' $$log | head -n 1)"; \
		else \
			echo "MISS $$case $(SHIFT_CASE_SWAP): make exit $$status, see $(SHIFT_CASE_DIR)/swap.log"; exit 1; \
		fi; \
	else \
		echo "MISS $$case $(SHIFT_CASE_SWAP): the case was not built, see $(SHIFT_CASE_DIR)/*/generate.log"; exit 1; \
	fi; \
	echo "equiv-final-shift-case: the shift-mode check fails on the swapped order"
