signoff-lp-2: sign-off of release 1.5 as rebuilt
================================================

``signoff run signoff/ire_1g_lp.toml --record`` in the working tree at
commit a22ec2d, on the layout of run lp-layout-4, with ``signoff/pending``
empty. The run wrote the configuration's rows of ``runs/signoff.csv``
(commit 2b4d5dd). An earlier run of the same configuration on trial 2 of
lp-layout-4 had passed every check but the record, whose cell area had
moved 2.2%, and the goals, whose pending row of the first leakage bound had
nothing left to fail under. It ended 23 minutes in:

::

    PASS  mutants      2 of 2 items passed, 748 s
    PASS  power        5 of 5 items passed, 754 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=6192.6 ... power_mw=117.08 period_ns=1 setup_slack_ns=0.019414
             hold_slack_ns=0.009442 ...
    SIGNOFF PASS ire_1g_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The mutants check caught 30 of 30 (control logic 20 of 20) with the macro
clock rule in the bench (run lp-mutants-1). The goals hold: power 117.08 mW
(at most 195.6) and leakage 2.7375 mW (at most 2.764, the restated bound).

=============================== ===================== =====================
Figure                          First build           Rebuilt
                                (signoff-lp-1)        (signoff-lp-2)
=============================== ===================== =====================
Power on the workload           117.08 mW             117.08 mW
Leakage, all and standard cells 2.743, 0.035 mW       2.737, 0.030 mW
Leakage of standard cells at SS 0.29 mW               0.26 mW
Setup, func SS and FF           +18.0, +332.4 ps      +19.4, +315.2 ps
Setup, shift SS and FF          +5126.9, +5416.1 ps   +5090.9, +5407.6 ps
Hold, both modes, SS and FF     +24.9, +9.5 ps        +29.1, +9.4 ps
Worst port setup at SS          +115.8 ps             +157.2 ps
                                (``pt_out[271]``)     (``pt_out[71]``)
Worst port hold at FF           +10.6 ps              +10.9 ps
                                (``in_payload[157]``) (``in_payload[183]``)
Static drop                     1.26%                 1.26%
Placed cells, cell area         42,073, 6,154.3 um2   42,484, 6,192.6 um2
Mutants, all and control        29/30, 20/20          30/30, 20/20
Coverage, lines and branches    99.4%, 98.7%          99.4%, 98.7%
Bench                           230.45 Gb/s, 9        230.45 Gb/s, 9
=============================== ===================== =====================

The project's own checks on the same layout (``make -k lp-checks``) passed:
the schedule by macro (worst 6.4 ps at SS, 5.7 ps at FF from the plan),
hold buffers 3.63% of cell area, clk_core skew 14.7 ps (SS) and 11.2 ps
(FF), clock slew 80.9 ps at SS, the bench at 1 ns (12 of 12), the macro
clock rule's three broken copies, the equivalence proof (and its failure
against release 1.3's RTL), the spare check on all 816, the macro gates and
their proof, scan shift over 20 chains, the four-state check, an SLVT share
of 3.58% (limit 6%), and the floorplan with every clock cell reaching a
pin. Each check with a bad input failed on it.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 230.42 Gb/s on release 1.5's sources (run ci-checks).
