signoff-1g-1: first whole sign-off of the 1 GHz grade
=====================================================

The whole sign-off of ``signoff/ire_1g.toml`` ran with ``--record`` on the
grade's layout built from commit 536a39d (run g1-layout-4's fix, every group
planned at 52 ps at SS and 33 ps at FF). It passed every check in 13 min and
wrote the grade's figures into ``runs/signoff.csv``, which a later run
compares with::

    SIGNOFF PASS ire_1g: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: bench_ingress_gbps=230.45 bench_partial_latency_cycles=9 synth_cells=32888 ...
        cell_area_um2=6105.8 wire_length_um=3.4649e+05 power_mw=205.7 period_ns=1
        setup_slack_ns=0.023548 hold_slack_ns=0.003188

The frozen check held ports, pins, pin order, outline and the M8, V8 and M9
wires to release 1.1's final database, the equivalence and RTL checks proved
the netlist against release 1.1's RTL, and the workload ran ``clk_core`` at
the grade's 1 ns for power and drop.

======================================== ============== ==============
Figure                                   signoff-9      signoff-1g-1
                                         (release 1.1)  (1 GHz)
======================================== ============== ==============
Setup slack, func SS                     +66.0 ps       +23.5 ps
Hold slack, func and shift FF            +9.1 ps        +3.2 ps
Worst port, hold at FF                   +10.7 ps       +3.2 ps
                                         (``pt_in``)    (``scan_in[6]``)
Placed cells                             41,848         41,253
Cell area                                6,148.2 um2    6,105.8 um2
Power on the workload                    186.2 mW       205.7 mW
Static drop, worst rail                  1.43%          1.58%
Clock skew (sign-off)                    30.7 ps        26.1 ps
Mutants, coverage                        30/30, 20/20;  30/30, 20/20;
                                         99.4%, 98.7%   99.4%, 98.7%
======================================== ============== ==============

The grade's worst hold path at FF is the shift input of chain 6 in
functional mode, 3.2 ps, against 9.1 ps at 900 MHz. It meets the limit, but
it leaves less room for the chip level's flat timing, which can read a
block's hold some picoseconds worse than the block alone.

The run used the same sources as run signoff-10, whose clean rebuild gave
the same layout.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 230.42 Gb/s on release 1.1's sources, which the grade's bench runs (run ci-checks).
