# THE KIT'S EXTRA DRC RULES
# Sign-off's drc check of every level with the kit's main and extra rules
# (-D decks=full, signoff/decks_full.toml), each level in a folder of its
# own under EXTRA_RULES_OUT, the five side by side with EXTRA_RULES_CORES
# cores each. The whole sign-off (make signoff) runs the main rules only,
# since the extra ones take over an hour a level at this die size; this
# target runs them on the final GDS of each level once at every release
# (review finding R34). The density rules stay out: they apply to the
# filled chip, and the chip adds the fill. Each level's verdict is the
# last line of its log; any level that does not end in SIGNOFF PARTIAL
# with its drc check passed fails the target.
EXTRA_RULES_OUT ?= build/signoff/extra
EXTRA_RULES_CORES ?= 3
EXTRA_RULES_CONFIGS = $(SIGNOFF_CONFIG) $(ECO_CONFIG) $(COMPACT_CONFIG) $(SPEED_CONFIG) $(LP_CONFIG)

.PHONY: extra-rules extra-rules-layouts

extra-rules-layouts: $(LAYOUT_DIR)/final.gds
	@status=0; for target in eco-gds compact-gds speed-gds lp-gds; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

extra-rules: extra-rules-layouts
	@mkdir -p $(EXTRA_RULES_OUT)
	@pids=""; for config in $(EXTRA_RULES_CONFIGS); do \
		level=$$(basename $$config .toml); \
		signoff run $$config --only drc -D decks=full -j $(EXTRA_RULES_CORES) --out $(EXTRA_RULES_OUT)/$$level \
			> $(EXTRA_RULES_OUT)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(EXTRA_RULES_CONFIGS); do \
		level=$$(basename $$config .toml); log=$(EXTRA_RULES_OUT)/$$level.log; \
		echo "$$level: $$(tail -n 1 $$log)"; \
		grep -E '^ *(FAIL|ERROR|OPEN)' $$log | head -n 20; \
		tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL' && ! grep -qE '^ *(FAIL|ERROR)' $$log || status=1; \
	done; \
	echo "extra rules: exit $$status"; exit $$status
