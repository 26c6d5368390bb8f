g1-layout-1: first layout of the 1 GHz grade
=============================================

The first run of the grade took release 1.1's RTL (``make eco-sources``)
through synthesis against ``constraints/ire_1g_func.sdc`` and the release's
layout stages with the grade's constraints, before the grade had settings of
its own for the clock tree. It kept the 900 MHz skew schedule (60 ps early at
SS and 35 ps at FF for every group). The sign-off command then ran every
layout and timing check on it, without the testbench, mutants, equivalence
and the decks.

Synthesis against 1000 ps gave 32,909 cells and 10,340.6 um2, 1.6% more cells
and 0.4% more area than the same RTL against 1111 ps. Its estimate met the
clock with 4 ps to spare, and it no longer reported the clock as loose::

    [FLOW-040] 32909 cells, 7591 of them registers, area 10340.6; ... met with 4 ps to spare

The routed block met setup and hold at every corner in both modes::

    PASS  slack        42 of 42 items passed
    figures: ... period_ns=1 setup_slack_ns=0.053188 hold_slack_ns=0.00942

================================== ============== ==============
Figure                             signoff-9      g1-layout-1
                                   (900 MHz)      (1 GHz)
================================== ============== ==============
Setup slack, func SS               +66.0 ps       +53.2 ps
Hold slack, func FF                +9.1 ps        +9.4 ps
Placed cells                       41,848         41,566
Cell area                          6,148.2 um2    6,142.4 um2
Clock skew (sign-off)              30.7 ps        24.3 ps
================================== ============== ==============

Worst ends at SS, by class
--------------------------

======================================================= ============ ============
Ends                                                    signoff-9    g1-layout-1
======================================================= ============ ============
Timeout scan pointer, from a slot macro's read data     +90.4 ps     +53.2 ps
Lane adders                                             +66.0 ps     +56.8 ps
Engine drop counter                                     --           +58.3 ps
Slot macro inputs                                       +367.5 ps    +270.6 ps
Accumulator macro inputs                                +400.3 ps    +332.4 ps
======================================================= ============ ============

Synthesis recovered the lanes and counters, and the slot read into the
timeout scanner became the worst path. The slot macros' inputs kept 270 ps
of setup, and at FF no end reached from a slot macro came near a hold miss.
This decided the grade's schedule: the slot group is clocked 15 ps earlier
at SS (75 ps, and 44 ps at FF), as the specification's section on speed
grades derives.

Clock slew
----------

The clock slew check of the grade read 99.9 ps at SS on the input of an
accumulator trunk (``macro_trunk_4/A``), against the limit of 100 ps. The
trunks tap the root net over long wires. The grade's tree therefore bounds
the slew of every trunk and macro buffer setting that it tries.

Not checked
-----------

The power and static-drop checks did not run, since the workload ran the
900 MHz clock (the configuration now passes the grade's period to it). The
exceptions check failed on a constraints file edited while the run read it.
The testbench, mutants, equivalence and the decks did not run.
