signoff-eco1-1: the whole sign-off of ECO 1
===========================================

The first whole run of the sign-off command on ``signoff/ire_eco1.toml``
judged the layout that ``make eco1`` wrote in the main build folder from
the routed database of release 1.0, rebuilt by ``make final`` at commit
7f48026 and byte for byte equal to that of run signoff-8. The sources of the
change were those of commit 551a2d1. The run took 15 min 26 s::

    SIGNOFF FAIL ire_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

    PASS  frozen       10 of 10 items passed, 176 s
            note: placement: frozen.except allows 76 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 394 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ire_eco1: run once with --record, and commit it

The one failure was expected: the figures of a new configuration have no
row in ``runs/signoff.csv`` until a run records them. A second whole run with
``--record`` on the same build wrote the rows of ``ire_eco1``, which are
committed with this record.

Figures
-------

==================================== ============== ==============
Figure                               Release 1.0    ECO 1
                                     (signoff-8)    (this run)
==================================== ============== ==============
Setup slack, func SS                 +65.993 ps     +65.993 ps
Hold slack, func and shift FF        +9.139 ps      +9.138 ps
Placed cells                         41,716         41,848
Cell area                            6,136.4 um2    6,148.2 um2
Wire length                          346,055 um     347,683 um
Power on the workload                186.16 mW      186.18 mW
Static drop, worst rail              1.43%          1.43%
Clock skew (sign-off)                30.7 ps        30.7 ps
Timed endpoints                      34,944         34,972
Mutants, all and control logic       30/30, 20/20   30/30, 20/20
Coverage, lines and branches         99.4%, 98.7%   99.4%, 98.7%
==================================== ============== ==============

The frozen check found no change to the ports, pins, pin order, outline or
the M8 and M9 supply wires, no released cell moved, and the clock tree's
cells, places and sinks unchanged but for the seven new flip-flops. Its
figures equal the netlist difference of the change: 208 cells added, 76
removed, none resized or moved, and 531 nets routed again. The goals hold
the change to those figures.

The change's own checks ran on the same build (``make eco1-checks``): the
skew schedule at SS and FF, the scan shift of all 20 chains with chain 14 at
391 flops, the SLVT share (4.20% of 41,848 cells), the four-state check,
the floorplan check, the equivalence proof of the changed netlist against
the patched RTL (and its failure against the released RTL), and the three
bad inputs of ``make eco1-check``. All passed.

Not checked
-----------

This run judged the layout of the main build, not a clean checkout, and
its sources predate the last additions to the testbench patch. The whole
rebuild from a clean checkout is run signoff-9.
