lanes4-layout-1: the 4-lane derivative's layout of record
=========================================================

``make lanes4-final`` at commit b03172f built release 1.6's layout in the
working tree's build folder (the flow of run lanes4-trial-2, which it
repeats figure for figure), and ``signoff run signoff/ire_lanes4.toml
--record`` judged it at commit 4d75a1f, whose bench holds the zero-sum
test, and wrote the derivative's rows of ``runs/signoff.csv`` (commit
f31e2e2). ``make lanes4-checks``, ``make handoff-1.6`` and ``make
power-breakdown-1.6`` ran on the same build.

Sign-off
--------

::

   figures: bench_ingress_gbps=115.24 bench_partial_latency_cycles=11 synth_cells=24539 die_area_um2=19573
   core_area_um2=18373 cell_area_um2=4869.4 wire_length_um=2.9198e+05 power_mw=90.795 period_ns=1.111
   setup_slack_ns=0.022969 hold_slack_ns=0.009537
   SIGNOFF PASS ire_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   mutants all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   ir drop/VDD | 1.063 % (at most 3), 7.44 mV at u_group_table.u_macro.u_macro (66.499, 91.68)
   ir drop/VSS | 0.96871 % (at most 3), 6.78 mV at clkbuf_0_clk_pkt (47.844, 64.26)

The one surviving mutant (control draw, number 107) holds lane 1's
``lane_valid`` high, so the lane reloads its stages in cycles without a
beat. Every reader of the lane's result takes it only in the beat's own
write-back cycle or the same-slot shortcut, where the value is the beat's
own, so no output changes. A shadow copy of the lane with the mutation
beside the intact one matched it in each of 16,040 cycles where a reader
took the value in the workload run, and 12,000 in the random run, while
differing in 330 and 931 other cycles. The sign-off's proof leaves it
undecided, since the macros' write-data pins change in cycles that write
nothing.

Project's checks
----------------

::

   schedule: clk_core  6204 registers, latency  225.3 to  248.2 ps, mean  233.3, skew  23.0   (SS)
   schedule: accumulator  worst macro u_accum.g_column[3].g_bank[2].u_macro.u_macro 7.8 ps from the plan ok
   schedule: clk_core  6204 registers, latency  137.3 to  152.6 ps, mean  143.0, skew  15.3   (FF)
   schedule: accumulator  worst macro u_accum.g_column[3].g_bank[2].u_macro.u_macro 8.9 ps from the plan ok
   schedule: hold buffers take 2.83% of standard-cell area
   check_floorplan: PASS stages at the edges: 0 of 544 u_pass.* registers stand between the strips
   clock_slew: ss func: 7723 pins read, worst 70.1 ps (clk_core rise) at clkbuf_leaf_4_clk_core/A, limit 100 ps
   check_slvt: PASS SLVT share 2.03% of 30926 standard cells, limit 32%
   lanes4-equiv: release 1.5's RTL failed as it must
   own-checks: every check passed on build/lanes4/pnr/final.v

Every check of ``make lanes4-checks`` passed, each with its broken copy
failing. The hand-off set ``build/handoff-1.6`` passed every check and got
its manifest; the timing models agree with the block within 0.77 ps at SS
and 0.39 ps at FF on every port arc (6,240 figures each).

Power on the workload is 90.79 mW at TT, 61.00 mW of it the macros' fixed
figure of the limits. Leakage is 2.725 mW at TT, of which the standard
cells take 0.018 mW (0.162 mW at SS), from the breakdown in the power
document of release 1.6.

What was not run: power at 1 GHz, which the derivative has no grade for,
and the sign-off's proof of mutant 107, which stays undecided.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 115.23 Gb/s on release 1.6's sources (run ci-checks).
