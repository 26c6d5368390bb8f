g1-spares-1: first layout of the grade with spare cells
========================================================

The grade was laid out from the release's placement with the spare-cell
step of the specification's section on spare cells, 32 groups of 24
cells, and with the routed repair of run g1-hold-1. Build folder
``/var/cache/ire/t1build``, commit 6aa1316 with the repair change of
acde8e8 in the working tree (the routed repair reads its settings when it
starts). The placement step printed::

    spares: region registers, 511 registers, 13.2 um from them on average, at 146.2 101.2 um
    spares: region crossing, 85 registers, 14.8 um from them on average, at 152.2 86.2 um
    spares: region merge, 72 registers, 42.8 um from them on average, at 80.2 5.2 um
    spares: region slot, 209 registers, 28.6 um from them on average, at 89.2 119.2 um
    spares: region timeout, 160 registers, 12.2 um from them on average, at 74.2 122.2 um
    spares: 768 cells in 32 groups, 88.6 um2

Placement met setup at SS by 42.8 ps on its estimate, with no overflow on
the trial global route. ``scripts/check_spares.py`` passed every check on the
placed and the final DEF.

The layout failed its skew schedule at SS. The trunk tuning ended 21.2 ps
off on the trial route, against 5.6 ps for release 1.2, and the routed
layout read::

    schedule: accumulator  worst macro u_accum.g_column[3].g_bank[2].u_macro.u_macro 22.1 ps from the plan FAIL

at SS, and 13.1 ps at FF. The tuning had put column 1's trunk at a BUFx4f
and column 0's on the register tree's root net. It judged a setting by the
worst macro of the group and a tenth of the group mean's error, so a trunk
whose macros were not the worst chose by the mean alone. The spare
flip-flops moved the register mean by 0.02 ps. Run g1-spares-2 changes the
tuning's measure.

A sign-off of this layout under a copy of the grade's configuration that
names its files passed every check but ``record``, which has no row for the
copy's name: 30 checks passed, among them ``structure`` (no finding on the
spares' open outputs), ``equiv`` and ``rtl`` with the 64 spare flip-flops,
``slack``, ``electrical``, ``lvs``, ``drc``, ``power`` and ``ir``::

    figures: ... cell_area_um2=6205.6 ... power_mw=205.98 period_ns=1 setup_slack_ns=0.051548 hold_slack_ns=0.008542 ...
    SIGNOFF FAIL ire_1g_t1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Setup was +51.5 ps at func SS, hold +8.5 ps at FF and the worst port hold
at FF +12.1 ps (``pt_in[186]``). The layout was not used further.
