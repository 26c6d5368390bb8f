signoff-6: make signoff from a clean checkout on a replaced machine
===================================================================

The build machine was replaced after signoff-5, and nothing of the earlier
build folders was left. A fresh clone of commit dd50402, beside the
project's other folders so that the sign-off command compares the locked
limits, ran one ``make signoff`` with an empty build folder and an empty
home folder. It rebuilt synthesis, the layout and every hand-off view, ran
the sign-off command whole, then the project's own checks, ``make schedule``
and the floorplan check, and ended with exit status 0 after 13 min 32 s of
wall time (94 min of processor time), with 1.6 GB for the largest layout
stage. The sign-off run ended

    SIGNOFF PASS ire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the run, in the order printed (notes left out):

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  crossings    8 of 8 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  bench        17 of 17 items passed, 202 s
    PASS  drc          3 of 3 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  clocks       22 of 22 items passed, 566 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_ingress_gbps=230.45 bench_partial_latency_cycles=9 synth_cells=32579 ... cell_area_um2=6244 ... power_mw=186.05 period_ns=1.111 setup_slack_ns=0.069827 hold_slack_ns=0.002083

Between signoff-5 and this run only the bench's script for the 4-lane runs,
the Makefile's entry for it and the documents changed, and none of them is
an input of the layout or of the sign-off command. Every figure equals that
of signoff-5:

================================= ================= =================
Figure                            signoff-5         signoff-6
================================= ================= =================
Setup, func SS                    +69.8 ps          +69.8 ps
Hold, func FF                     +2.1 ps           +2.1 ps
Synthesis cells / placed cells    32,579 / 43,272   32,579 / 43,272
IR drop                           1.43%             1.43%
Router markers, DRC               0, 0              0, 0
Power                             186.05 mW         186.05 mW
SLVT share                        7.52%             7.52%
clk_core skew, insertion (SS)     33.1, 239.9 ps    33.1, 239.9 ps
clk_core skew (FF)                31.7 ps           31.7 ps
Schedule worst error              14.6 ps           14.6 ps
Hold-buffer share                 8.25%             8.25%
Utilization, floorplan check      58.6%             58.6%
================================= ================= =================

So the flow repeats exactly on another machine at its fixed thread counts.
The run took less than half the wall time of signoff-5, on a faster
machine.

The mutant draw equals that of signoff-4: mutants 12 and 18 were set aside
by rule and redrawn, and the run caught all 30 over all modules (two others
proved equivalent) and 19 of 20 in control logic. The survivor is mutant
104, the reload of the register crossing's write data in every cycle, which
the README's open items describe:

    survivor 104 (control): rtl/ire_ahb.sv:287: u_ahb.request_start stuck at 1
    as the condition of 'if (request_start) begin', in the logic of u_ahb.xwdata

The continuous-integration command ``.ci/run`` ran on another clean clone of
dd50402 on the same machine, with an empty home folder, and passed in
7 min 11 s. Its 4-lane bench runs gave the figures of commit 31ce6d3:
twelve runs pass, 115.24 Gb/s (``workload``), 115.27 Gb/s (``bank0``) and
a worst latency of 11 cycles (``latency``).

The ingress rates in this record are those of the bench before it counted
the N - 1 beats after the first over the span from the first acceptance to
the last. The locked bench that does gives 230.42 Gb/s on release 1.0's
sources (run ci-checks), and 115.23 Gb/s (``workload``) and 115.24 Gb/s
(``bank0``) at 4 lanes (``LANES=4 bash tb/run.sh workload bank0`` at commit
d2d185d).
