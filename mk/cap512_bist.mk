# BIST DURING A CAPTURE ON THE 512-WORD DERIVATIVE
# A directed bench (cap512/tb/bist_capture_tb.sv) raises mbist_start on the
# edge on which a capture takes a sample, with the stream at one beat a
# cycle, so that capture writes are in flight at the request. It checks
# the edge of mbist_done, the result, the capture macro pins up to the
# end of the run and the capture that follows. The level's RTL comes from
# its copy under CAP512_SRC, or from a case's copy.
CAP512_BIST_DIR = $(CAP512_DIR)/bist_capture
CAP512_BIST_LIST = cap512/tb/bist_capture.f

# $(call cap512_bist_sim,RTL ROOT,LOG STEM)
cap512_bist_sim = $(call module_bench_cmd,-f $(CAP512_BIST_LIST) $(addprefix $(1)/,$(RTL_FILES)),bist_capture_tb,$(2).status) \
	> $(2).log 2>&1

.PHONY: cap512-bist-capture cap512-bist-capture-case

cap512-bist-capture: $(CAP512_SRC)/applied
	@mkdir -p $(CAP512_BIST_DIR)
	@start=$$(date +%s); stem=$(CAP512_BIST_DIR)/run; \
	$(call cap512_bist_sim,$(CAP512_SRC),$$stem); status=$$?; \
	grep -E '$(sim_message_pattern)|^bist capture: ' $$stem.log | head -n 20; \
	echo "cap512-bist-capture $$(( $$(date +%s) - start )) s, exit $$status, log in $$stem.log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$stem.status,finish) || { echo "cap512-bist-capture: the bench did not end the run"; exit 1; }; \
	grep -q '^bist capture: PASS, ' $$stem.log || { echo "cap512-bist-capture: no PASS line"; exit 1; }

# BAD CASES
# Each case is a copy of the level's RTL with one line changed by a sed
# expression, and the bench must stop on it with the failure named. An
# expression that no longer changes exactly one line is a miss.
CAP512_BIST_CASE_DIR = $(CAP512_BIST_DIR)/cases
CAP512_BIST_CASES ?= handover_early abort_dropped samples_kept inject_stuck enable_leave_early

# The analyzer leaves its drain after one cycle, so the memories are
# handed over on the third edge after the start and the run ends an edge
# early.
CAP512_BIST_CASE_FILE.handover_early = rtl/control/analyzer_ctrl.v
CAP512_BIST_CASE_EDIT.handover_early = s/^( *if \()drain_count(\) begin)$$/\11'b1\2/
CAP512_BIST_CASE_SIGN.handover_early = mbist_done rose on edge 10248 after the start edge, expected 10249

# A request during a capture no longer aborts it, so the capture keeps
# writing through the hand-over. The kit's model ignores the functional
# pins while BIST_EN is high and the first March element writes every
# word, so MBIST_STATUS stays 000 and only the macro pins show it.
CAP512_BIST_CASE_FILE.abort_dropped = rtl/control/analyzer_ctrl.v
CAP512_BIST_CASE_EDIT.abort_dropped = /if \(bist_req\) begin/{n;s/^( *abort_capture = )1'b1;$$/\11'b0;/}
CAP512_BIST_CASE_SIGN.abort_dropped = cap_buf[0-9]*: a functional memory enable is high on edge +4 after the start

# A capture start keeps the sample counts, so the capture after the run
# resumes the abandoned one. The counts take the first start branch of
# the file, the arming flag the second.
CAP512_BIST_CASE_FILE.samples_kept = rtl/analyzer/capture.v
CAP512_BIST_CASE_EDIT.samples_kept = 0,/^( *end else if \()start(\) begin)$$/s//\11'b0\2/
CAP512_BIST_CASE_SIGN.samples_kept = capture after 255 new samples of chain 3 and 256 of the others: register 018 reads

# Chain 0's half always takes the injected error, so the run fails.
CAP512_BIST_CASE_FILE.inject_stuck = rtl/eelpout_iqc.v
CAP512_BIST_CASE_EDIT.inject_stuck = s/^( *\.bist_inject *\()cfg_mbist_inject\),$$/\11'b1),/
CAP512_BIST_CASE_SIGN.inject_stuck = mbist_fail is 1 on edge +10249 after the start

# BIST_EN falls on the edge that should end the last March operation,
# and that operation's enable stays high, where every enable must be low
# on the edges around a BIST_EN edge.
CAP512_BIST_CASE_FILE.enable_leave_early = rtl/control/mbist.v
CAP512_BIST_CASE_EDIT.enable_leave_early = s/^( *)valid_q <= 1'b0;$$/\1en_q <= 1'b0;/
CAP512_BIST_CASE_SIGN.enable_leave_early = cap_buf01: BIST_EN goes from 1 to 0 between edges

# $(call cap512_bist_case,CASE)
cap512_bist_case = root=$(CAP512_BIST_CASE_DIR)/$(1); stem=$(CAP512_BIST_CASE_DIR)/$(1); \
	original=$(CAP512_SRC)/$(CAP512_BIST_CASE_FILE.$(1)); \
	mkdir -p $$root && cp -r $(CAP512_SRC)/rtl $$root/ \
		&& sed -E "$(CAP512_BIST_CASE_EDIT.$(1))" $$original > $$root/$(CAP512_BIST_CASE_FILE.$(1)); \
	changed=$$(diff $$original $$root/$(CAP512_BIST_CASE_FILE.$(1)) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "MISS $(1): the edit changed $$changed lines of $$original, expected 1"; misses=$$((misses + 1)); \
	else \
		$(call cap512_bist_sim,$$root,$$stem); status=$$?; \
		if [ $$status -eq 1 ] && $(call sim_ended_on,$$stem.status,fatal) \
			&& grep -q '^bist capture: FAIL, .*: $(CAP512_BIST_CASE_SIGN.$(1))' $$stem.log; then \
			echo "OK   $(1): exit 1, $$(grep -m 1 '^bist capture: FAIL, ' $$stem.log | cut -d' ' -f4-)"; \
		else \
			echo "MISS $(1): exit $$status, expected '$(CAP512_BIST_CASE_SIGN.$(1))', see $$stem.log"; \
			grep -E '^bist capture: (FAIL|PASS)' $$stem.log | head -n 1; \
			misses=$$((misses + 1)); \
		fi; \
	fi;

cap512-bist-capture-case: $(CAP512_SRC)/applied
	@rm -rf $(CAP512_BIST_CASE_DIR)
	@mkdir -p $(CAP512_BIST_CASE_DIR)
	@start=$$(date +%s); misses=0; \
	$(foreach case,$(CAP512_BIST_CASES),$(call cap512_bist_case,$(case))) \
	echo "cap512-bist-capture-case $$(( $$(date +%s) - start )) s"; \
	if [ $$misses -ne 0 ]; then echo "cap512-bist-capture-case: $$misses of $(words $(CAP512_BIST_CASES)) cases did not fail the bench"; exit 1; fi; \
	echo "cap512-bist-capture-case: every case fails the bench"
