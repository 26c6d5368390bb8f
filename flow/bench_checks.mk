# Sign-off bench checks of every level

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_DIR := $(BUILD)/bench-checks

# Levels, each as configuration:target that makes its sources, with the
# checks after a second colon where they differ. The 1 GHz grade has no
# bench of its own: its runs are those of ECO 1's copy.
BENCH_LEVELS := ire:
BENCH_LEVELS += ire_eco1:eco-sources
BENCH_LEVELS += ire_1g:eco-sources:lock,design
BENCH_LEVELS += ire_1g_eco2:eco2-sources
BENCH_LEVELS += ire_1g_lp:lp-sources
BENCH_LEVELS += ire_lanes4:lanes4-sources
BENCH_LEVELS += ire_order:order-sources
BENCH_LEVELS += ire_1g_order:order-1g-sources
BENCH_LEVELS += ire_lanes4_order:order-l4-sources

level_field = $(word $(2),$(subst :, ,$(1)))
BENCH_TARGETS := $(foreach level,$(BENCH_LEVELS),bench-check-$(call level_field,$(level),1))
BENCH_JOBS := $(BENCH_TARGETS) eco2-mutants

.PHONY: bench-checks $(BENCH_TARGETS)

# Sources and checks of each level
$(foreach level,$(BENCH_LEVELS),$(eval bench-check-$(call level_field,$(level),1): $(call level_field,$(level),2)))
$(foreach level,$(BENCH_LEVELS),$(eval bench-check-$(call level_field,$(level),1): \
	LEVEL_CHECKS := $(or $(call level_field,$(level),3),$(BENCH_CHECKS))))

# Judge one level into its own folder
$(BENCH_TARGETS): bench-check-%:
	@mkdir -p $(BENCH_DIR)
	@start=$$(date +%s); \
	signoff run signoff/$*.toml -j $(BENCH_CORES) --only $(LEVEL_CHECKS) --out $(BENCH_DIR)/$* \
		> $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	cat $(BENCH_DIR)/$*.log; \
	[ $$status = 0 ] && verdict=passed || verdict=FAILED; \
	echo "bench-checks: $* $$verdict in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Run every level and ECO 2's own mutants side by side. Each job's output
# is held until it ends, and every job runs even where another fails. A
# level gets 2 cores, so that all of them together with the 4 threads of
# ECO 2's mutants fill a 15-core machine without crowding it.
BENCH_PARALLEL ?= $(words $(BENCH_JOBS))
BENCH_CORES ?= 2
bench-checks:
	@echo "bench-checks: running $(BENCH_JOBS), $(BENCH_PARALLEL) at once, $(BENCH_CORES) cores a level"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(BENCH_PARALLEL) -O $(BENCH_JOBS); status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then echo "bench-checks: every job passed in $$elapsed s"; \
	else echo "bench-checks: FAILED after $$elapsed s"; fi; \
	exit $$status
