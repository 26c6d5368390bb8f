order-layout-1: layouts of releases 1.7, 1.8 and 1.9
=====================================================

``make order-final``, ``order-1g-final`` and ``order-l4-final`` in the
working tree, four threads each, side by side, on the sources and flow of
commit d1496a0. Each ran synthesis, floorplan, grid, placement, clock
trees, routing and the routed repair. Releases 1.8 and 1.9 hold their
predecessors' cores (``core_size``), since the netlists alone give cores of
165.888 by 127.440 um and 157.248 by 120.960 um, one row step larger.

Release 1.8's first clock-tree stage
------------------------------------

Release 1.7 and 1.9 reached GDS at once. Release 1.8's clock-tree stage
stopped at its schedule guard after 1,332 s:

::

   cts: accumulator trunks on the trial route, 36.7 ps off at worst
   cts: accumulator macro buffers on a new trial route, 20.1 ps off by the tuning's measure
   cts: accumulator worst macro 16.3 ps from its plan on the trial route
   Error: cts.tcl, 510 cts: accumulator has a macro 16.3 ps from its plan

A copy of the stage that printed each macro's latency and each trunk's tap
at that point, run from the same placement, showed the cause. The targets
are 213.2 ps at SS and 128.7 ps at FF. The four macros of accumulator
column 0, at the west edge, stood at 197.0 to 198.5 ps at SS behind a
BUFx3 trunk on ``clknet_delay_clk_core``, the register tree's delay stage,
while columns 1 to 3 tap ``clknet_1_0__f_clk_core`` through BUFx12f trunks
and land 1.7 to 5.8 ps late. The trunks had been tuned only on an
incremental trial route, which read the group 36.7 ps off, and the macro
buffers sized on a new route could not make up the early column. In the
same copy, tuning the trunks again on the new route and the macro buffers
on a second new route brought the worst macro to 13.0 ps (slot 3.1, group
1.1). That is the new setting ``cts_retune_trunks``, set in release 1.8's
settings alone (commit 4995a6e). With it the stage passed in 1,190 s:

::

   cts: accumulator trunks tuned again on the new route, 14.2 ps off by the tuning's measure
   cts: accumulator macro buffers on a second new route, 17.8 ps off by the tuning's measure
   cts: accumulator worst macro 13.0 ps from its plan on the trial route
   cts: slot worst macro 3.1 ps from its plan on the trial route
   cts: group worst macro 1.1 ps from its plan on the trial route

The change of ``flow/cts.tcl`` moved the clock-tree stamps of every
layout. Releases 1.7 and 1.9 were built again from their placements with
it, and their routed DEF, netlist and database equal the first builds byte
for byte.

Sign-off
--------

``signoff run signoff/ire_lanes4_order.toml --record`` (release 1.9, at
commit 2363eee), ``signoff/ire_order.toml --record`` (release 1.7, at
1c2d587) and ``signoff/ire_1g_order.toml --record`` (release 1.8, at
e8ea77e), each with its own ``--out``. Their rows are in commits 1c2d587,
e8ea77e and d2d185d:

::

   SIGNOFF PASS ire_order: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ire_lanes4_order: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL ire_1g_order (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

Release 1.8's four failures were all the ``regs,then=drop_cause`` run,
lengthened by the first place of the ``GROUP_READ`` test (run
order-tests), which then moved. Its layout checks passed, and its figures
below are the layout's. An earlier sign-off of release 1.7 without
``--record`` found the read-back mutant that the ``GROUP_READ`` test
answers, and failed only on its missing record rows.

=============================== ============== ============== ==============
Figure                          Release 1.7    Release 1.8    Release 1.9
=============================== ============== ============== ==============
Synthesis cells                 33,076         34,097         24,977
Placed cells                    41,801         42,947         32,553
Cell area (um2)                 6,172.4        6,315.9        5,012.1
Setup, func SS / FF (ps)        +45.1 / +341.0 +18.8 / +301.2 +23.6 / +338.1
Setup, shift SS (ps)            +5276.0        +5081.6        +5138.1
Hold, SS / FF, both modes (ps)  +23.7 / +8.7   +25.1 / +9.4   +32.1 / +9.2
Power on the workload (mW)      185.97         117.67         91.10
Leakage at TT (mW)              2.767          2.743          2.725
Static drop, worst rail         1.43%          1.26%          1.07%
Wire length (um)                345,859        356,567        290,888
Router and DRC violations       0, 0           0, 0           0, 0
=============================== ============== ============== ==============

Own checks
----------

``make order-checks`` and ``order-l4-checks`` passed but for
``order-l4-checks``' clock slew step, which reads the sign-off's
extraction from its default folder and so found none after a run with its
own ``--out``. ``make check-clock-slew`` with that run's extraction passed.
For release 1.8, ``make order-1g-schedule``, the SLVT check and the clock
slew check ran on their own; its full ``order-1g-checks`` run in run
signoff-16.

=============================== ============== ============== ==============
Figure                          Release 1.7    Release 1.8    Release 1.9
=============================== ============== ============== ==============
SLVT share                      2.95%          3.19%          1.98%
clk_core at SS (ps)             218.1 to 246.0 268.9 to 292.0 224.3 to 245.4
clk_core skew, SS / FF (ps)     27.9 / 27.2    23.1 / 16.5    21.1 / 15.4
Schedule, worst error (ps)      6.4 (slot, SS) 12.8 / 12.1    9.6 / 4.0
Hold buffers                    5.84%          3.64%          4.05%
Clock slew at SS (ps)           110.4          78.4           73.9
=============================== ============== ============== ==============

Release 1.7's 110.4 ps clock slew, 8 pins over 100 ps at a macro clock
buffer's output, has no limit at 900 MHz, as in release 1.1 (111.4 ps).
Release 1.8's ``clk_core`` registers are reached some 40 ps later than
release 1.5's (237.0 to 251.7 ps), within the 350 ps limit. Its worst
macro stands 12.8 ps from its plan at SS, against 15.
