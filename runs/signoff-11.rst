signoff-11: releases 1.0 and 1.1 and the grade with spare cells, make signoff from a clean checkout
===================================================================================================

What changed since signoff-10
-----------------------------

The 1 GHz grade now holds 34 groups of spare cells, placed by the grade's
placement (``flow/spares.tcl``) and held to their plan by ``make
g1-check-spares`` in ``make g1-checks``. Its clock-tree stage tunes the
trunks by every macro's error and buffers each clock pin once they are
tuned (runs g1-spares-2 and g1-lib-1), and its routed repair extracts
before it reads the constraints and asks the ports for 13 ps (run
g1-hold-1). The flow of releases 1.0 and 1.1 takes none of these settings.

Whole run
---------

A fresh clone of commit 5fb8008, beside the project's other folders, ran
one ``make signoff`` with an empty build folder. It ended with exit status
0 after 68 min 47 s::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels

The lock was compared in all three runs, and the grade's figures lay within
the record of run signoff-1g-2. The routed DEFs, netlists, parasitics and
timing models of release 1.0 and ECO 1 equal those of signoff-10 byte for
byte, and the grade's equal those of run signoff-1g-2's layout (g1-spares-3).
The project's own checks passed on all three layouts, each also failing on
its bad input::

    own-checks: every check passed on build/pnr/final.v
    own-checks: every check passed on build/eco1/pnr/final.v
    schedule: accumulator  worst macro u_accum.g_column[2].g_bank[1].u_macro.u_macro 5.4 ps from the plan ok
    schedule: accumulator  worst macro u_accum.g_column[0].g_bank[3].u_macro.u_macro 6.1 ps from the plan ok
    schedule: the grade's placed layout failed as it must
    bench:   FIGURE ingress_gbps 256.03
    12 passed, 0 failed
    equiv: PASS
    check_spares: PASS every check
    check-spares: the edited copy failed on every verdict as it must
    clock_slew: ss func: 8729 pins read, worst 78.3 ps (clk_core rise) at clkbuf_2_2_0_clk_core/A, limit 100 ps, ... PASS
    check-clock-slew: the limit of 20 ps failed as it must
    check_slvt: PASS SLVT share 12.56% of 41851 standard cells, limit 32%
    own-checks: every check passed on build/g1/pnr/final.v
    check_floorplan: PASS scan chains: 20 chains, one domain each, 113 to 546 flops (limit 600), 68 spare flip-flops off the chains

Figures
-------

==================================== ============== ============== ==============
Figure                               Release 1.0    ECO 1          Release 1.3
==================================== ============== ============== ==============
``clk_core`` period                  1111 ps        1111 ps        1000 ps
Setup slack, func SS                 +66.0 ps       +66.0 ps       +61.1 ps
Hold slack, func and shift FF        +9.1 ps        +9.1 ps        +9.0 ps
Worst port, hold at FF               +10.7 ps       +10.7 ps       +12.5 ps
Placed cells                         41,716         41,848         41,851, 816
                                                                   of them spares
Cell area                            6,136.4 um2    6,148.2 um2    6,170.4 um2
Power on the workload                186.16 mW      186.18 mW      205.91 mW
Static drop, worst rail              1.43%          1.43%          1.59%
SLVT share                           4.19%          4.20%          12.56%
Mutants, all and control logic       30/30, 20/20   30/30, 20/20   30/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%
==================================== ============== ============== ==============

The grade's schedule, skew, insertion, clock slew and hold buffers, against
release 1.2, are in the README's section on release 1.3.

Not checked: no layout was built at 4 lanes, and the macros' timing views
are typical only, so every figure through a macro is an estimate. The
hand-off views are not part of this run (run release-1.3).
