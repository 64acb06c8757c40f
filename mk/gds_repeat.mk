# REPEATABLE GDS
# Each level's final GDS merged again from its final DEF must equal the
# one the flow wrote, byte for byte. The bad case merges one DEF twice
# with time stamps in the headers, a second apart, which must differ.
GDS_REPEAT_DIR = build/checks/gds_repeat
GDS_REPEAT_LAYOUTS = $(LAYOUT_DIR) $(ECO_LAYOUT_DIR) $(COMPACT_LAYOUT_DIR) $(SPEED_LAYOUT_DIR) $(LP_LAYOUT_DIR) $(CAP512_LAYOUT_DIR)

# $(call gds_merge_cmd,DEF,GDS,EXTRA OPTIONS)
gds_merge_cmd = $(GDS_PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top $(DESIGN_TOP) $(3) $(1) $(2)

.PHONY: gds-repeat gds-repeat-case

gds-repeat:
	@status=0; mkdir -p $(GDS_REPEAT_DIR); \
	for layout in $(GDS_REPEAT_LAYOUTS); do \
		name=$$(echo $$layout | tr '/' '_'); again=$(GDS_REPEAT_DIR)/$$name.gds; \
		test -s $$layout/final.def -a -s $$layout/final.gds || { echo "FAIL $$layout: no final DEF or GDS"; status=1; continue; }; \
		$(call gds_merge_cmd,$$layout/final.def,$$again) > $(GDS_REPEAT_DIR)/$$name.log 2>&1 \
			|| { echo "FAIL $$layout: the merge failed, see $(GDS_REPEAT_DIR)/$$name.log"; status=1; continue; }; \
		first=$$(sha256sum < $$layout/final.gds | cut -c1-16); second=$$(sha256sum < $$again | cut -c1-16); \
		if [ "$$first" = "$$second" ]; then echo "OK   $$layout/final.gds repeats: sha256 $$first"; \
		else echo "FAIL $$layout/final.gds: sha256 $$first, merged again $$second"; status=1; fi; \
		rm -f $$again; \
	done; \
	exit $$status

gds-repeat-case: $(LAYOUT_DIR)/final.def
	@mkdir -p $(GDS_REPEAT_DIR)
	@$(call gds_merge_cmd,$(LAYOUT_DIR)/final.def,$(GDS_REPEAT_DIR)/stamped_a.gds,--timestamps) > $(GDS_REPEAT_DIR)/stamped_a.log 2>&1 \
		|| { echo "MISS time stamps: the first merge failed"; exit 1; }
	@sleep 2
	@$(call gds_merge_cmd,$(LAYOUT_DIR)/final.def,$(GDS_REPEAT_DIR)/stamped_b.gds,--timestamps) > $(GDS_REPEAT_DIR)/stamped_b.log 2>&1 \
		|| { echo "MISS time stamps: the second merge failed"; exit 1; }
	@first=$$(sha256sum < $(GDS_REPEAT_DIR)/stamped_a.gds | cut -c1-16); second=$$(sha256sum < $(GDS_REPEAT_DIR)/stamped_b.gds | cut -c1-16); \
	rm -f $(GDS_REPEAT_DIR)/stamped_a.gds $(GDS_REPEAT_DIR)/stamped_b.gds; \
	if [ "$$first" != "$$second" ]; then echo "OK   time stamps: two merges of $(LAYOUT_DIR)/final.def differ ($$first, $$second)"; \
	else echo "MISS time stamps: two merges gave one checksum $$first"; exit 1; fi

# RELEASED DEFS
# The final DEFs of releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 rebuilt from this
# checkout must equal, by MD5, the final DEFs of their latest release,
# which tests/released_defs.md5 lists. The bad case checks a copy of the
# list with one checksum changed, which must fail on that DEF alone.
RELEASED_DEFS = tests/released_defs.md5
RELEASED_DEFS_CASE_DIR = build/checks/released_defs_case

.PHONY: def-checksums def-checksums-case

def-checksums:
	@md5sum --check --strict $(RELEASED_DEFS) || { echo "def-checksums: a final DEF differs from its release"; exit 1; }

def-checksums-case:
	@rm -rf $(RELEASED_DEFS_CASE_DIR)
	@mkdir -p $(RELEASED_DEFS_CASE_DIR)
	@awk 'NR == 1 { first = substr($$0, 1, 1); $$0 = (first == "0" ? "1" : "0") substr($$0, 2) } { print }' \
		$(RELEASED_DEFS) > $(RELEASED_DEFS_CASE_DIR)/changed.md5
	@md5sum --check --strict $(RELEASED_DEFS_CASE_DIR)/changed.md5 > $(RELEASED_DEFS_CASE_DIR)/check.log 2>&1; status=$$?; \
	first=$$(head -n 1 $(RELEASED_DEFS) | awk '{print $$2}'); \
	if [ $$status -ne 0 ] && grep -q "^$$first: FAILED" $(RELEASED_DEFS_CASE_DIR)/check.log \
		&& [ "$$(grep -c ': FAILED' $(RELEASED_DEFS_CASE_DIR)/check.log)" = 1 ]; then \
		echo "OK   changed checksum: exit $$status, $$(grep ': FAILED' $(RELEASED_DEFS_CASE_DIR)/check.log)"; \
	else \
		echo "MISS changed checksum: exit $$status, see $(RELEASED_DEFS_CASE_DIR)/check.log"; exit 1; \
	fi
