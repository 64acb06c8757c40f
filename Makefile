.DEFAULT_GOAL := placed
SIGNOFF_CONFIG := signoff/eelpout_iqc.toml

include mk/flow.mk
include mk/checks.mk

.PHONY: bench ci

# FUNCTION
# The testbench, its design description and the mutants, as sign-off runs
# them on every landing.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# CONTINUOUS INTEGRATION
CI_CHECKS = model-test bench placed place-cases equiv early check-floorplan check-floorplan-cases scan-flush scan-flush-cases

ci:
	@passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$check"; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
