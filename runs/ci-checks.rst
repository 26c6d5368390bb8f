ci-checks: coverage and mutants of every level in CI, and the new bench's rate
==============================================================================

``make test`` now runs the sign-off's lock, design, bench, coverage and
mutants checks on the sources of every level with a bench of its own:
release 1.0 (``design.json``), ECO 1's copy (release 1.1), ECO 2's copy
(release 1.4), release 1.5, release 1.6 and releases 1.7 to 1.9. The 1 GHz
grade has no bench of its own and is judged on lock and design alone. ECO
2's own mutants run beside them, since they draw every mutant of the
change's own lines, which the sign-off's random draw does not. Before this,
only release 1.0 had mutants in CI and no level had coverage.

The levels are listed in ``flow/bench_checks.mk``, one line each with the
configuration and the target that makes its sources. ``make bench-checks``
runs every level and ECO 2's mutants side by side in a sub-make with
``-k``, so every job runs to its end and the target fails if any job
failed. Each level runs::

    signoff run signoff/LEVEL.toml -j 2 --only lock,design,bench,coverage,mutants --out build/bench-checks/LEVEL

Figures by level
----------------

Run ci-checks-1 was ``make bench-checks`` in a clean clone of commit
2363eee beside the project, with an empty build folder, exit 0 in 1,929 s.
Every level ended with SIGNOFF PARTIAL and every check that it ran passed.
ECO 2's mutants caught 93 of 93. The figures are from
``build/bench-checks/LEVEL/report.json``, and the rate before is the old
bench's, from ``runs/signoff.csv`` and the release notes.

================ ======= =========== ========== ================ ================ ======== ========
Level            Release Rate before Rate after Lines            Branches         Mutants  Control
================ ======= =========== ========== ================ ================ ======== ========
ire              1.0     230.45      230.42     99.40 (661/665)  98.67 (296/300)  30 of 30 20 of 20
ire_eco1         1.1     230.45      230.42     99.40 (665/669)  98.68 (299/303)  30 of 30 20 of 20
ire_1g_eco2      1.4     230.45      230.42     99.41 (673/677)  98.72 (308/312)  30 of 30 20 of 20
ire_1g_lp        1.5     230.45      230.42     99.41 (673/677)  98.72 (308/312)  30 of 30 20 of 20
ire_lanes4       1.6     115.24      115.23     99.41 (679/683)  98.76 (318/322)  30 of 30 19 of 20
ire_order        1.7     --          230.42     99.43 (698/702)  98.43 (314/319)  30 of 30 19 of 20
ire_1g_order     1.8     --          230.42     99.44 (706/710)  98.47 (321/326)  30 of 30 19 of 20
ire_lanes4_order 1.9     --          115.23     99.44 (712/716)  98.51 (331/336)  30 of 30 18 of 20
================ ======= =========== ========== ================ ================ ======== ========

Rates are ``bench_ingress_gbps`` in Gb/s, from the workload's run. Over all
runs the rate lies between 230.25 and 230.42 at 8 lanes (230.31 was the old
bench's lowest in release 1.0) and between 115.23 and 115.24 at 4 lanes.
The new bench counts the N - 1 beats after the first over the span from the
first acceptance to the last, so each rate fell by 0.01 to 0.03 Gb/s and
stays above its bar (230.0 and 115.0). Every bench runs at 900 MHz,
release 1.4's and 1.8's included, since their configurations set the 1 GHz
period only for the power workload. The partial's latency is 9 cycles at 8
lanes and 11 at 4 lanes, as before.

Coverage misses the same four lines in every level (``rtl/ire_ahb.sv``
150, 151, 278 and 279) and the same four branches (``rtl/ire_ahb.sv`` 150,
187 and 278 and ``rtl/ire_timeout.sv`` 160). Releases 1.7 to 1.9 also miss
the first arm of ``spare_capture ? group_entry : spare_copy`` at
``rtl/ire_ingress.sv:213``.

Surviving mutants
-----------------

Every level is above both bars (26 of 30 and 14 of 20). These control
mutants survived, from each level's ``mutants/mutants.csv``:

======= ====== ========================= ==========================================================
Release Number Place                     Change
======= ====== ========================= ==========================================================
1.6     107    ``rtl/ire_accum.sv:132``  ``u_accum.g_lane[1].lane_valid`` stuck at 1
1.7     97     ``rtl/ire_regs.sv:237``   ``'!command_write'`` stuck at 1, in the logic of
                                         ``u_regs.group_read``
1.8     97     ``rtl/ire_regs.sv:240``   ``'!command_write'`` stuck at 1, in the logic of
                                         ``u_regs.group_read``
1.9     98     ``rtl/ire_regs.sv:240``   ``'!command_write'`` stuck at 1, in the logic of
                                         ``u_regs.group_read``
1.9     108    ``rtl/ire_accum.sv:132``  ``u_accum.g_lane[1].lane_valid`` stuck at 1
======= ====== ========================= ==========================================================

The places are in each level's patched sources. Release 1.6's survivor is
mutant 107 of run lanes4-layout-1, which its figure of 19 of 20 counts and
whose record explains why no output changes. The mutant of releases 1.7 to
1.9 loads ``group_read`` in every read-back cycle, a command write's
included, and no run of the bench saw a difference at the ports.

Time
----

The machine has 15 cores and 48 GB and was shared with other sign-off and
layout runs throughout, with a load average of 20.4 over run ci-checks-1
(its jobs included). Its times are therefore longer than on a machine of
its own.

=========================================== ============ ================
Run                                         Wall time    CPU time
=========================================== ============ ================
old ``make bench-checks`` (b98de23)         338 s        2,218 s (656%)
``make bench-checks``, run ci-checks-1      1,929 s      10,747 s (557%)
=========================================== ============ ================

The old target ran lock, design and bench on five levels, mutants on
release 1.0 alone, and ECO 2's mutants. In run ci-checks-1 the jobs ended
as follows:

================ ========= ================ =========
Job              Wall time Job              Wall time
================ ========= ================ =========
ire_1g           24 s      ire_1g_eco2      1,650 s
ire              1,006 s   ire_1g_lp        1,668 s
ire_eco1         1,327 s   ire_lanes4_order 1,856 s
ire_order        1,481 s   ire_1g_order     1,928 s
ire_lanes4       1,591 s
================ ========= ================ =========

ECO 2's mutants built their bench in 143 s and ran 93 mutants in 92 s. The
jobs of all levels together held at most 9.5 GB, so memory sets no limit
on how many run at once. Release 1.0's level alone took 151 s at the
sign-off's default cores (469% CPU, about 700 s of CPU) and 478 s with
``-j 2`` (744 s of CPU). Since a level costs about the same CPU time at
either setting, 2 cores a level with every job at once keeps the 15 cores
busy (about 20 threads) without crowding them, and no job waits for
another to end.

At the CPU time of run ci-checks-1, ``bench-checks`` needs at least 716 s
(12 min) on 15 cores of its own, against 338 s before, so ``make test``
would take at least 6.3 min longer than it did. Without the other runs the
CPU time may be lower. No check was left out to save time.

Failing job
-----------

In a scratch clone, ``signoff/ire_1g_lp.toml`` was pointed at a design
file that does not exist and ``make bench-checks
BENCH_CHECKS=lock,design`` was run. Release 1.5's job failed and the
others ran to their end::

    ERROR design       0 of 1 items passed, 0 s
    SIGNOFF FAIL ire_1g_lp (not signed off): 1 passed; failed: design; ...
    bench-checks: ire_1g_lp FAILED in 1 s
    eco2-mutants: PASS
    bench-checks: FAILED after 103 s
    make: *** [flow/bench_checks.mk:49: bench-checks] Error 2

Not checked
-----------

``bench-checks`` was timed on an idle machine only inside ``.ci/run``
(1,261 s, below). The README, the release notes and the run
records now give the rates above, and ``signoff run --only bench --record``
on the sources of releases 1.0 to 1.6 renewed their rows of
``runs/signoff.csv`` (230.42 and 115.23, commit cd5d873).

The whole CI command
--------------------

``.ci/run`` on a clean clone with an empty home folder, run twice with the
machine shared with the releases' sign-off runs, and once with the machine
to itself:

* At commit 815c2ac,
  it stopped after 1,770 s at ``order-l4-check-floorplan``, whose check
  could not read release 1.9's settings (``KeyError: 'platform'``, settings
  sourced two files deep). Commit fd9a2b1 mends the check.
* At commit 9e4fedd, beside the three release runs and ``make handoff``, it
  passed in 2,669 s (``test: every check passed``), its bench checks in
  2,230 s, every level passing (release 1.0 in 1,142 s, release 1.8, the
  slowest, in 2,230 s).
* At commit 4463bee (the sources of 9e4fedd, documents changed), with
  nothing else running, it passed in 1,664 s (``test: every check
  passed``, exit 0), its bench checks in 1,261 s (release 1.0 in 411 s,
  release 1.8, the slowest, in 1,261 s).

CI therefore misses its 20-minute aim on this machine even alone, and
``signoff/pending`` lists it as the project's own row.
