# RELEASE 1.1 BENCH
# The bench and model of release 1.1 are the copies in ECO_SRC, with
# eco/bench.patch applied by eco-src. A run starts in that folder, so that
# the file list finds the patched RTL, and reads the model cases of the
# checkout.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_OUT = build/signoff/clip-bench
ECO_CASES = +cases=$(CURDIR)/tests/cases

.PHONY: eco-bench-run eco-model-test eco-bench eco-mutants-new

# $(call eco_bench_cmd,SOURCES,RUN,STATUS)
eco_bench_cmd = cd $(1) && $(call bench_run_cmd,$(2) $(ECO_CASES),$(3))

# ONE BENCH RUN ON THE PATCHED RTL
eco-bench-run: eco-src
	@mkdir -p $(ECO_BENCH_DIR)
	@start=$$(date +%s); log=$(CURDIR)/$(ECO_BENCH_DIR)/$(BENCH_RUN).log; status_file=$(CURDIR)/$(ECO_BENCH_DIR)/$(BENCH_RUN).status; \
	( $(call eco_bench_cmd,$(ECO_SRC),$(BENCH_RUN),$$status_file) ) > $$log 2>&1; status=$$?; \
	grep -E '$(sim_message_pattern)|^ERROR|^BENCH|^BIST' $$log | head -n 20; \
	echo "eco-bench-run $(BENCH_RUN) $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	$(call sim_ended_on,$$status_file,finish) || { echo "eco-bench-run: the bench did not end the run"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" || { echo "eco-bench-run: $(BENCH_RUN) did not pass"; exit 1; }

# MODEL
# The model's tests read the committed cases through a link in ECO_SRC.
eco-model-test: eco-src
	@mkdir -p $(ECO_BENCH_DIR)
	@ln -sfn $(CURDIR)/tests $(ECO_SRC)/tests
	@start=$$(date +%s); log=$(ECO_BENCH_DIR)/model_test.log; \
	python3 $(ECO_SRC)/model/test_model.py > $$log 2>&1; status=$$?; \
	grep -E '^FAIL |^[0-9]+ passed' $$log; \
	echo "eco-model-test $$(( $$(date +%s) - start )) s, exit $$status, log in $$log"; \
	exit $$status

# SIGN-OFF FUNCTION CHECKS
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(ECO_BENCH_OUT)

# TARGETED MUTANTS
# Sign-off draws its mutants over all modules and seldom lands in the few
# lines that release 1.1 adds. Each patch in eco/mutants/ changes one thing
# in that logic, in a copy of the patched sources, and one of the runs
# below must fail on it. The unchanged copy must pass them all first.
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANTS = $(sort $(basename $(notdir $(wildcard eco/mutants/*.patch))))
ECO_MUTANT_RUNS = clip clip_resets axi

# $(call eco_mutant,NAME) sets caught to the first run that did not pass
eco_mutant = folder=$(CURDIR)/$(ECO_MUTANT_DIR)/$(1); caught=""; \
	mkdir -p $$folder; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$folder/; \
	if [ $(1) = unchanged ] || patch -p1 -s --no-backup-if-mismatch -d $$folder < eco/mutants/$(1).patch > $$folder/patch.log 2>&1; then \
		for run in $(ECO_MUTANT_RUNS); do \
			( $(call eco_bench_cmd,$$folder,$$run,$$folder/$$run.status) ) > $$folder/$$run.log 2>&1; status=$$?; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$folder/$$run.log | tail -n 1); \
			if [ $$status -ne 0 ] || ! $(call sim_ended_on,$$folder/$$run.status,finish) || [ "$$verdict" != "BENCH PASS" ]; then \
				caught="$$run: exit $$status, $${verdict:-no verdict}"; break; \
			fi; \
		done; \
	else \
		caught="patch"; \
	fi;

eco-mutants-new: eco-src
	@rm -rf $(ECO_MUTANT_DIR)
	@mkdir -p $(ECO_MUTANT_DIR)
	@start=$$(date +%s); \
	$(call eco_mutant,unchanged) \
	if [ -n "$$caught" ]; then echo "eco-mutants-new: the unchanged copy fails $$caught"; exit 1; fi; \
	echo "unchanged copy: $(ECO_MUTANT_RUNS) pass"; \
	test -n "$(ECO_MUTANTS)" || { echo "eco-mutants-new: no patch in eco/mutants"; exit 1; }; \
	survived=0; \
	for mutant in $(ECO_MUTANTS); do \
		$(call eco_mutant,$$mutant) \
		if [ "$$caught" = patch ]; then \
			echo "MISS $$mutant: the patch does not apply, see $(ECO_MUTANT_DIR)/$$mutant/patch.log"; survived=$$((survived + 1)); \
		elif [ -n "$$caught" ]; then \
			echo "OK   $$mutant: $$caught"; \
		else \
			echo "MISS $$mutant: every run passed"; survived=$$((survived + 1)); \
		fi; \
	done; \
	echo "eco-mutants-new $$(( $$(date +%s) - start )) s, $$survived of $(words $(ECO_MUTANTS)) mutants survived"; \
	test $$survived -eq 0
