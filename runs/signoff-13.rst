signoff-13: releases 1.0 to 1.4 and release 1.5, make signoff from a clean checkout
===================================================================================

What changed since signoff-12
-----------------------------

``make signoff`` now also builds release 1.5, the 1 GHz grade's function
laid out anew for lower power (``make lp-final``), and runs its whole
sign-off (``signoff/ire_1g_lp.toml``) and its own checks (``make
lp-checks``) beside the sign-off of the other releases. The flows of
releases 1.0, 1.1, 1.3 and 1.4 take none of release 1.5's settings.

Whole run
---------

A fresh clone of commit 2e9b25d, beside the project's other folders, ran
one ``make signoff`` with an empty build folder. It ended with exit status
0 after 2 h 12 min 41 s. The hand-off build and release 1.5's release run shared
the machine during part of it::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN ire_1g_lp (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
            fail leakage_power_mw: 2.7425 (at most 1.681) [open: the macros' own leakage, ...]

The lock was compared in all five runs, and each figure lay within the
record. The routed DEFs, netlists, parasitics at both corners, the four
timing models and the abstracts of release 1.0, ECO 1, release 1.3 and
ECO 2 equal those of signoff-12 byte for byte (36 files compared, none
differ). Release 1.5's DEF, netlist and parasitics equal those of run
signoff-lp-1, and so do its figures. Release 1.5's sign-off is open on its
leakage goal alone, which ``signoff/pending`` lists: the macros' own 2.707
mW of leakage lie above the bound of 1.681 mW. Its mutants check passed at
29 of 30 with one survivor, also listed. The project's own checks passed on
all five layouts, each also failing on its bad input. Those of release
1.5::

    schedule: group        worst macro u_group_table.u_macro.u_macro -4.1 ps from the plan ok
    schedule: accumulator  worst macro u_accum.g_column[2].g_bank[3].u_macro.u_macro 5.0 ps from the plan ok
    12 passed, 0 failed
    equiv: PASS
    lp-equiv: release 1.3's RTL failed as it must
    check_spares: PASS every check
    check-spares: the edited copy failed on every verdict as it must
    check-macro-gates: both copies failed as they must
    macro-gate: 5 passed, 0 failed
    check_floorplan: every check passed
    clock_slew: ss func: 8757 pins read, worst 88.1 ps (clk_core rise) at macro_clock_25599/A, limit 100 ps, ... PASS
    check_slvt: PASS SLVT share 4.26% of 42073 standard cells, limit 6%
    own-checks: every check passed on build/lp/pnr/final.v

Figures
-------

==================================== ============== ============== ============== ============== ==============
Figure                               Release 1.0    ECO 1          Release 1.3    ECO 2          Release 1.5
==================================== ============== ============== ============== ============== ==============
``clk_core`` period                  1111 ps        1111 ps        1000 ps        1000 ps        1000 ps
Setup slack, func SS                 +66.0 ps       +66.0 ps       +61.1 ps       +61.1 ps       +18.0 ps
Hold slack, func and shift FF        +9.1 ps        +9.1 ps        +9.0 ps        +9.0 ps        +9.5 ps
Worst port, hold at FF               +10.7 ps       +10.7 ps       +12.5 ps       +12.1 ps       +10.6 ps
Placed cells                         41,716         41,848         41,851         41,851         42,073
Power on the workload                186.16 mW      186.18 mW      205.91 mW      205.91 mW      117.08 mW
Leakage                              2.773 mW       2.773 mW       2.802 mW       2.802 mW       2.743 mW
Static drop, worst rail              1.43%          1.43%          1.59%          1.59%          1.26%
SLVT share                           4.19%          4.20%          12.56%         12.56%         4.26%
Mutants, all and control logic       30/30, 20/20   30/30, 20/20   30/30, 20/20   30/30, 20/20   29/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%
==================================== ============== ============== ============== ============== ==============

Not checked: no layout was built at 4 lanes, and the macros' timing views
are typical only, so every figure through a macro is an estimate. The
hand-off views and the release bars are in run release-1.5.
