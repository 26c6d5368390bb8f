signoff-10: releases 1.0 and 1.1 and the 1 GHz grade, make signoff from a clean checkout
=========================================================================================

What changed since signoff-9
----------------------------

``make signoff`` now builds the 1 GHz grade after release 1.0 and ECO 1:
release 1.1's RTL synthesized against the grade's constraints and laid out
by the release's stages with the grade's settings in ``build/g1``. It runs
the whole sign-off of ``signoff/ire_1g.toml`` on it and then the grade's
own checks (``make g1-checks``). The scan driver lookup, the wire removal
and the repair's report lines of the released stages moved into
``flow/common.tcl``, and the synthesis script takes other constraints with
``-sdc``. Neither changes what releases 1.0 and 1.1 build.

Whole run
---------

A fresh clone of commit e775afa, beside the project's other folders, ran
one ``make signoff`` with an empty build folder and an empty home folder. It
ended with exit status 0 after 72 min 59 s::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels

The lock was compared in all three runs, and the grade's figures lay within
the record of run signoff-1g-1. The routed DEFs, netlists, parasitics and
timing models of release 1.0 and ECO 1, and release 1.0's synthesized
netlist, equal those of signoff-9 byte for byte. The grade's clock-tree
stage printed the same lines as run signoff-1g-1's layout. The project's
own checks passed on all three layouts, each also failing on its bad
input::

    own-checks: every check passed on build/pnr/final.v
    eco1-check: the three bad inputs failed as they must
    own-checks: every check passed on build/eco1/pnr/final.v
    schedule: accumulator  worst macro u_accum.g_column[0].g_bank[1].u_macro.u_macro -5.3 ps from the plan ok
    schedule: PASS at ss
    schedule: PASS at ff
    schedule: the grade's placed layout failed as it must
    bench:   FIGURE ingress_gbps 256.03
    12 passed, 0 failed
    equiv: PASS
    clock_slew: ss func: 8639 pins read, worst 88.0 ps (clk_core rise) at macro_clock_25006/Y, limit 100 ps, ... PASS
    check-clock-slew: the limit of 20 ps failed as it must
    check_slvt: PASS SLVT share 5.35% of 41253 standard cells, limit 32%
    own-checks: every check passed on build/g1/pnr/final.v
    check_floorplan: every check passed

Figures
-------

==================================== ============== ============== ==============
Figure                               Release 1.0    ECO 1          1 GHz grade
==================================== ============== ============== ==============
``clk_core`` period                  1111 ps        1111 ps        1000 ps
Setup slack, func SS                 +66.0 ps       +66.0 ps       +23.5 ps
Hold slack, func and shift FF        +9.1 ps        +9.1 ps        +3.2 ps
Placed cells                         41,716         41,848         41,253
Cell area                            6,136.4 um2    6,148.2 um2    6,105.8 um2
Power on the workload                186.16 mW      186.18 mW      205.70 mW
Static drop, worst rail              1.43%          1.43%          1.58%
SLVT share                           4.19%          4.20%          5.35%
Mutants, all and control logic       30/30, 20/20   30/30, 20/20   30/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%   99.4%, 98.7%
==================================== ============== ============== ==============

The grade's schedule, clock slew, hold buffers and insertion are those of
the skew schedule document's section on the grade, and the two grades stand
side by side in the README.

Not checked: no layout was built at 4 lanes, and the macros' timing views
are typical only, so every figure through a macro is an estimate. The
hand-off views are not part of this run (run release-1.2).
