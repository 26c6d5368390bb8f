signoff-9: release 1.0 and ECO 1, make signoff from a clean checkout
====================================================================

What changed since signoff-8
----------------------------

Nothing in the sources, constraints or flow of release 1.0. ``make signoff``
now goes on after release 1.0: it applies ECO 1 to the routed database of
release 1.0 (``make eco1``), runs the whole sign-off of
``signoff/ire_eco1.toml`` on that layout, and then the change's own checks
(``make eco1-checks``: the skew schedule, the netlist difference's checks,
the equivalence proof against the patched RTL, the scan shift, SLVT share,
four-state and floorplan checks).

Whole run
---------

A fresh clone of commit 522655d, beside the project's other folders, ran
one ``make signoff`` with an empty build folder and an empty home folder. It
ended with exit status 0 after 38 min 25 s, of which the clock-tree stage
took 7 min 32 s and the ECO stage and its views under one minute::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       10 of 10 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The lock was compared in both runs. The routed DEF of release 1.0 equals
that of signoff-8 byte for byte, and the DEF of ECO 1 equals that of runs
eco1-layout-1 and signoff-eco1-1. The project's own checks passed on both
layouts::

    own-checks: every check passed on build/pnr/final.v
    schedule: the placed layout failed as it must
    check_floorplan: every check passed
    scan: chain 14 clk_core length 391 parity 1 PASS
    eco1-check: the three bad inputs failed as they must
    eco1-equiv: the released RTL failed as it must
    own-checks: every check passed on build/eco1/pnr/final.v
    check_floorplan: every check passed

The change's repair step now gives every end that the change reaches 10 ps
of hold margin at FF, where run eco1-layout-1 used 2 ps, and reports the
least of them. Its layout came out unchanged, since no end was under the
margin::

    eco1: the change reaches 228 register pins
    eco1: least hold slack at FF over the reached ends 12.8 ps, at u_regs.xrdata[23]$_DFFE_PP_/SI

Figures
-------

==================================== ============== ==============
Figure                               Release 1.0    ECO 1
==================================== ============== ==============
Setup slack, func SS                 +65.993 ps     +65.993 ps
Hold slack, func and shift FF        +9.139 ps      +9.138 ps
Placed cells                         41,716         41,848
Cell area                            6,136.4 um2    6,148.2 um2
Wire length                          346,055 um     347,683 um
Power on the workload                186.16 mW      186.18 mW
Static drop, worst rail              1.43%          1.43%
Clock skew (sign-off)                30.7 ps        30.7 ps
SLVT share                           4.19%          4.20%
Mutants, all and control logic       30/30, 20/20   30/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%
Cells added, removed, moved          --             208, 76, 0
Nets routed again                    --             531
==================================== ============== ==============

Not checked: no layout was built at 4 lanes, and the macros' timing views
are typical only, so every figure through a macro is an estimate.
