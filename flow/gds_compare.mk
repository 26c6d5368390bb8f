# GDS compared as layout between builds

# The layout folder of every release that make signoff builds. GDS_MORE_RELEASES
# adds earlier ones in the same form, such as 1.6:lanes4/pnr.
GDS_RELEASES := 1.7:order/pnr 1.8:order_1g/pnr 1.9:order_l4/pnr
GDS_MORE_RELEASES ?=

# Earlier build to compare with, and the build to judge
GDS_REFERENCE ?=
GDS_CANDIDATE ?= $(BUILD)
GDS_COMPARE_DIR ?= $(BUILD)/gds-compare
GDS_COMPARE = $(PYTHON_EXE) scripts/gds_compare.py

.PHONY: gds-compare gds-compare-bad gds-compare-cases

# Compare each release's final GDS, writing a log per release and a table.
# A GDS missing on either side fails the release.
gds-compare: scripts/gds_compare.py
	@test -n "$(GDS_REFERENCE)" || { echo "gds-compare: set GDS_REFERENCE to the earlier build folder"; exit 1; }
	@mkdir -p $(GDS_COMPARE_DIR)
	@summary=$(GDS_COMPARE_DIR)/summary.txt; status=0; \
	{ echo "GDS of $(GDS_CANDIDATE) against $(GDS_REFERENCE), compared as layout"; echo; \
	  printf '%-8s %-10s %-7s %s\n' Release Folder Verdict Detail; } > $$summary; \
	for pair in $(GDS_RELEASES) $(GDS_MORE_RELEASES); do \
		release=$${pair%%:*}; folder=$${pair#*:}; log=$(GDS_COMPARE_DIR)/$$release.log; \
		echo "gds-compare: release $$release, $$folder/final.gds"; \
		$(GDS_COMPARE) $(GDS_REFERENCE)/$$folder/final.gds $(GDS_CANDIDATE)/$$folder/final.gds \
			--name $$release > $$log 2>&1 || status=1; \
		verdict=$$(grep -h "^gds-compare: \(PASS\|FAIL\|ERROR\) $$release " $$log | tail -1); \
		[ -n "$$verdict" ] || { verdict="gds-compare: ERROR $$release no verdict, see $$log"; status=1; }; \
		echo "$$verdict"; \
		printf '%-8s %-10s %-7s %s\n' $$release $$folder "$$(echo "$$verdict" | cut -d' ' -f2)" \
			"$$(echo "$$verdict" | cut -d' ' -f4-)" >> $$summary; \
	done; \
	cat $$summary; \
	[ $$status = 0 ] && echo "gds-compare: every release equal as layout"; exit $$status

# Move one box of a GDS by one database unit and compare. The target
# passes only when the comparison reports exactly that box.
GDS_BAD_SOURCE ?= $(BUILD)/pnr/final.gds
GDS_BAD_LAYER ?= 20/0

gds-compare-bad: scripts/gds_compare.py tests/gds_compare/move_shape.py
	@mkdir -p $(GDS_COMPARE_DIR)
	$(PYTHON_EXE) tests/gds_compare/move_shape.py $(GDS_BAD_SOURCE) $(GDS_COMPARE_DIR)/moved.gds --layer $(GDS_BAD_LAYER)
	@echo "gds-compare: comparing the copy with one box moved, which must fail"
	@$(GDS_COMPARE) $(GDS_BAD_SOURCE) $(GDS_COMPARE_DIR)/moved.gds --name moved > $(GDS_COMPARE_DIR)/moved.log 2>&1; \
	status=$$?; cat $(GDS_COMPARE_DIR)/moved.log; \
	[ $$status = 1 ] || { echo "gds-compare: the moved copy gave exit $$status, not a difference"; exit 1; }
	@grep -q "^gds-compare: FAIL moved .*: [^ ]* $(GDS_BAD_LAYER) -1 +1; " $(GDS_COMPARE_DIR)/moved.log || \
		{ echo "gds-compare: the verdict does not name exactly the moved box"; exit 1; }
	@echo "gds-compare: the moved copy failed as it must"

# Judge small layouts with one change each
gds-compare-cases: scripts/gds_compare.py tests/gds_compare/cases.py
	$(PYTHON_EXE) tests/gds_compare/cases.py $(GDS_COMPARE_DIR)/cases
