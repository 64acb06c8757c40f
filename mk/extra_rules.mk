# THE KIT'S EXTRA DRC RULES
# Sign-off's drc check of every level with the kit's main and extra rules
# (-D decks=full, signoff/decks_full.toml), each level in a folder of its
# own under EXTRA_RULES_OUT. The whole sign-off (make signoff) runs the
# main rules only, since the extra ones take over an hour a level at this
# die size; this target runs them on the final GDS of each level once at
# every release (review findings R34 and R35). The density rules stay out: they
# apply to the filled chip, and the chip adds the fill.
#
# A level's run holds about 10 GB with 3 cores (three KLayout runs of 1.3
# to 3.5 GB and sign-off's own process), and a whole sign-off run beside
# four of them was ended by the kernel for want of memory, so at most
# EXTRA_RULES_JOBS levels run at once. Each level's verdict is the last
# line of its log; a level that does not end in SIGNOFF PARTIAL with its
# drc check passed fails the target.
EXTRA_RULES_OUT ?= build/signoff/extra
EXTRA_RULES_CORES ?= 3
EXTRA_RULES_JOBS ?= 3
EXTRA_RULES_CONFIGS ?= $(SIGNOFF_CONFIG) $(ECO_CONFIG) $(COMPACT_CONFIG) $(SPEED_CONFIG) $(LP_CONFIG) $(CAP512_CONFIG)

# Each run names the checksum of the GDS it judged, read before and after.
extra_rules_gds = grep -m 1 "^gds = " $(1) | cut -d\" -f2

.PHONY: extra-rules extra-rules-layouts

extra-rules-layouts: $(LAYOUT_DIR)/final.gds
	@status=0; for target in eco-gds compact-gds speed-gds lp-gds cap512-gds; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

extra-rules: extra-rules-layouts
	@mkdir -p $(EXTRA_RULES_OUT)
	@printf '%s\n' $(EXTRA_RULES_CONFIGS) | xargs -P $(EXTRA_RULES_JOBS) -I CONFIG sh -c \
		'level=$$(basename CONFIG .toml); gds=$$($(call extra_rules_gds,CONFIG)); \
		echo "extra rules: $$level started on $$gds, sha256 $$(sha256sum < $$gds | cut -c1-16)" | tee $(EXTRA_RULES_OUT)/$$level.gds; \
		signoff run CONFIG --only drc -D decks=full -j $(EXTRA_RULES_CORES) --out $(EXTRA_RULES_OUT)/$$level \
			> $(EXTRA_RULES_OUT)/$$level.log 2>&1; status=$$?; \
		echo "extra rules: $$level ended on $$gds, sha256 $$(sha256sum < $$gds | cut -c1-16)" | tee -a $(EXTRA_RULES_OUT)/$$level.gds; \
		echo "extra rules: $$level exit $$status"'; \
	status=0; for config in $(EXTRA_RULES_CONFIGS); do \
		level=$$(basename $$config .toml); log=$(EXTRA_RULES_OUT)/$$level.log; \
		echo "$$level: $$(tail -n 1 $$log)"; \
		cat $(EXTRA_RULES_OUT)/$$level.gds; \
		[ "$$(cut -d, -f2 $(EXTRA_RULES_OUT)/$$level.gds | sort -u | wc -l)" = 1 ] || { echo "$$level: the GDS changed during the run"; status=1; }; \
		grep -E '^(PASS|FAIL|ERROR) +drc' $$log; \
		grep -E '^ +fail ' $$log | head -n 20; \
		{ tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL' && grep -qE '^PASS +drc ' $$log; } || status=1; \
	done; \
	echo "extra rules: exit $$status"; exit $$status
