signoff-lp-1: first sign-off of release 1.5
===========================================

``signoff run signoff/ire_1g_lp.toml`` in the working tree at commit
9e143b1 (release 1.5's layout of run lp-layout-3), then again with
``--record``, which wrote the configuration's rows of ``runs/signoff.csv``
(commit ee392f9). The first run failed only its record check, as
``runs/signoff.csv`` had no row for the configuration yet; the second ended:

::

    OPEN  goals        6 of 7 items passed, 0 s
            fail leakage_power_mw: 2.7425 (at most 1.681) [open: the macros' own leakage, ...]
    figures: ... power_mw=117.08 period_ns=1 setup_slack_ns=0.017954 hold_slack_ns=0.009456 ...
    SIGNOFF OPEN ire_1g_lp (not signed off): 29 passed; open: goals;
                 not applicable: antenna, rebuilt, levels, record

================================== ==================== ====================
Figure                             Release 1.4          Release 1.5
                                   (signoff-12)         (signoff-lp-1)
================================== ==================== ====================
Power on the workload              205.91 mW            117.08 mW
Leakage                            2.802 mW             2.743 mW
Setup, func SS                     +61.1 ps             +18.0 ps
Hold, func and shift FF            +9.0 ps              +9.5 ps
Worst port hold at FF              +12.1 ps             +10.6 ps
Static drop                        1.59%                1.26%
Cell area                          6,170.4 um2          6,154.3 um2
Mutants, all and control           30/30, 20/20         29/30, 20/20
Coverage, lines and branches       99.4%, 98.7%         99.4%, 98.7%
Bench                              230.45 Gb/s, 9       230.45 Gb/s, 9
================================== ==================== ====================

The power goal of 195.6 mW holds with 78.5 mW to spare. The leakage goal
fails, as the power document foresaw: the macros' 2.707 mW exceed it alone.
The equivalence and RTL checks compare the final netlist with release 1.5's
RTL and pass with the netlist's ICGx8DC gates against the RTL's ICGx2. The
frozen check holds release 1.4's ports, pins, pin order, outline and M8 to
M9.

The mutants check passed at 96.7% (at least 85%), with one survivor, number
9 of the draw: ``ire_group_table.sv:30: 'sweep_write | table_request' stuck
at 1``, which keeps the group table's clock gate open and its port reading
in every idle cycle. The sign-off's proof that it changes no output did not
finish. The bench is fixed for this release, so the survivor is listed in
the README rather than given a test.

The project's own checks on the same layout (``make lp-schedule lp-bench
lp-equiv lp-check-spares``, ``own-checks`` with an SLVT limit of 6%,
``check-clock-slew`` and the floorplan check) passed, but for the first
equivalence proof, which the checker rejected because the synthesis's
Liberty list has no RVT cell. The proof now takes the RVT views too
(commit d6d6de7) and passed. The clock slew check first failed on the
``macro_root`` buffer's net, which drives nothing and so has no
extraction; the check now passes over a driver that reaches no pin and
says so (commit 2e9b25d), worst 88.1 ps at SS. Run signoff-13 repeats all
of it from a clean clone.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 230.42 Gb/s on release 1.5's sources (run ci-checks).
