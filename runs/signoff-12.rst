signoff-12: releases 1.0 and 1.1, the grade and engineering change 2, make signoff from a clean checkout
========================================================================================================

What changed since signoff-11
-----------------------------

``make signoff`` now applies engineering change 2 to the grade's routed
database after release 1.3 is built (``make eco2``), runs its whole sign-off
(``signoff/ire_1g_eco2.toml``) and the change's own checks (``make
eco2-checks``). The flows of releases 1.0, 1.1 and 1.3 are unchanged.

Whole run
---------

A fresh clone of commit 57f14cd, beside the project's other folders, ran
one ``make signoff`` with an empty build folder. It ended with exit status
0 after 2 h 3 min 51 s. The hand-off build, one CI run and the change's
release run shared the machine during part of it::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The lock was compared in all four runs, and each figure lay within the
record. The routed DEFs, netlists, parasitics, timing models and abstracts
of release 1.0, ECO 1 and release 1.3 equal those of signoff-11 byte for
byte, and the change's DEF, netlist and parasitics equal those of run
eco2-layout-1. The frozen check of the change found 0 changes in ports,
pins, pin order, outline, base layers, clock tree and every layer from V4
to M9, and its goals read 0 cells added, removed, moved and resized and 54
nets rerouted. The project's own checks passed on all four layouts, each
also failing on its bad input. Those of the change::

    schedule: accumulator  worst macro u_accum.g_column[2].g_bank[1].u_macro.u_macro 5.4 ps from the plan ok
    schedule: accumulator  worst macro u_accum.g_column[0].g_bank[3].u_macro.u_macro 6.1 ps from the plan ok
    12 passed, 0 failed
    equiv: PASS
    eco2-equiv: release 1.3's RTL failed as it must
    check_spares: PASS every check
    check-spares: the edited copy failed on every verdict as it must
    mask_diff: PASS the layers that differ are the planned M1, M2, M3, M4, V1, V2, V3
    eco2: both bad inputs failed as they must
    clock_slew: ss func: 8729 pins read, worst 78.3 ps (clk_core rise) at clkbuf_2_2_0_clk_core/A, limit 100 ps, ... PASS
    check_slvt: PASS SLVT share 12.56% of 41851 standard cells, limit 32%
    own-checks: every check passed on build/eco2/pnr/final.v
    check_floorplan: PASS scan chains: 20 chains, one domain each, 113 to 546 flops (limit 600), 64 spare flip-flops off the chains

Figures
-------

==================================== ============== ============== ============== ==============
Figure                               Release 1.0    ECO 1          Release 1.3    ECO 2
==================================== ============== ============== ============== ==============
``clk_core`` period                  1111 ps        1111 ps        1000 ps        1000 ps
Setup slack, func SS                 +66.0 ps       +66.0 ps       +61.1 ps       +61.1 ps
Hold slack, func and shift FF        +9.1 ps        +9.1 ps        +9.0 ps        +9.0 ps
Worst port, hold at FF               +10.7 ps       +10.7 ps       +12.5 ps       +12.1 ps
Placed cells                         41,716         41,848         41,851         41,851
Power on the workload                186.16 mW      186.18 mW      205.91 mW      205.91 mW
Static drop, worst rail              1.43%          1.43%          1.59%          1.59%
SLVT share                           4.19%          4.20%          12.56%         12.56%
Mutants, all and control logic       30/30, 20/20   30/30, 20/20   30/30, 20/20   30/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%
==================================== ============== ============== ============== ==============

Not checked: no layout was built at 4 lanes, and the macros' timing views
are typical only, so every figure through a macro is an estimate. The
hand-off views and the release bars are in run release-1.4.
