# Sign-off bench checks of every level

# Judge the lock, the design description and the testbench
SIGNOFF_BENCH_CHECKS ?= lock,design,bench,mutants
SIGNOFF_BENCH = signoff run signoff/ire.toml --only $(SIGNOFF_BENCH_CHECKS) --out $(BUILD)/signoff-bench
signoff-bench:
	$(SIGNOFF_BENCH)

# Judge the lock, the design description and the testbench of the patched
# copy that the first engineering change builds on
SIGNOFF_ECO1_BENCH = signoff run signoff/ire_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-eco1-bench
signoff-eco1-bench: eco-sources
	$(SIGNOFF_ECO1_BENCH)

# Judge the lock and the design description of the 1 GHz grade, which is
# release 1.1's RTL under the grade's limits. Its bench runs are those of
# ECO 1's copy, which signoff-eco1-bench judges, so CI leaves them to it.
SIGNOFF_1G_BENCH = signoff run signoff/ire_1g.toml --only lock,design --out $(BUILD)/signoff-1g-bench
signoff-1g-bench: eco-sources
	$(SIGNOFF_1G_BENCH)

# Judge the lock, the design description and the testbench of release 1.5's
# sources, with the macros' clocks gated
SIGNOFF_LP_BENCH = signoff run signoff/ire_1g_lp.toml --only lock,design,bench --out $(BUILD)/signoff-lp-bench
signoff-lp-bench: lp-sources
	$(SIGNOFF_LP_BENCH)

# Judge the lock, the design description and the testbench of the 4-lane
# derivative's sources
SIGNOFF_LANES4_BENCH = signoff run signoff/ire_lanes4.toml --only lock,design,bench --out $(BUILD)/signoff-lanes4-bench
signoff-lanes4-bench: lanes4-sources
	$(SIGNOFF_LANES4_BENCH)

# Run the bench checks above, ECO 2's and its mutants side by side, each
# into a log of its own, since each is bound by building its bench on one
# core. The patched sources are made first, so that no two runs make them.
BENCH_JOBS := signoff-bench signoff-eco1-bench signoff-1g-bench signoff-eco2-bench signoff-lp-bench \
	signoff-lanes4-bench eco2-mutants
bench-checks: eco-sources eco2-sources lp-sources lanes4-sources scripts/eco2_mutants.py
	@mkdir -p $(BUILD)/bench-checks
	@echo "bench-checks: running $(BENCH_JOBS) side by side"
	@{ $(SIGNOFF_BENCH) > $(BUILD)/bench-checks/signoff-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-bench.status; } & \
	{ $(SIGNOFF_ECO1_BENCH) > $(BUILD)/bench-checks/signoff-eco1-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-eco1-bench.status; } & \
	{ $(SIGNOFF_1G_BENCH) > $(BUILD)/bench-checks/signoff-1g-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-1g-bench.status; } & \
	{ $(SIGNOFF_ECO2_BENCH) > $(BUILD)/bench-checks/signoff-eco2-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-eco2-bench.status; } & \
	{ $(SIGNOFF_LP_BENCH) > $(BUILD)/bench-checks/signoff-lp-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-lp-bench.status; } & \
	{ $(SIGNOFF_LANES4_BENCH) > $(BUILD)/bench-checks/signoff-lanes4-bench.log 2>&1; echo $$? > $(BUILD)/bench-checks/signoff-lanes4-bench.status; } & \
	{ $(ECO2_MUTANTS) > $(BUILD)/bench-checks/eco2-mutants.log 2>&1; echo $$? > $(BUILD)/bench-checks/eco2-mutants.status; } & \
	wait; status=0; \
	for job in $(BENCH_JOBS); do \
		cat $(BUILD)/bench-checks/$$job.log; \
		if [ "$$(cat $(BUILD)/bench-checks/$$job.status 2>/dev/null)" != 0 ]; then \
			echo "bench-checks: $$job FAILED"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "bench-checks: every job passed"; exit $$status
