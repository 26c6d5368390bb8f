signoff-1g-2: the grade with spare cells, recorded
===================================================

The whole sign-off of ``signoff/ire_1g.toml`` ran with ``--record`` on the
grade's layout built from commit 19bc1d8 (build folder
``/var/cache/ire/t3build``, run g1-spares-3 below, copied into
``build/g1``): 34 spare groups, the trunk tuning of run g1-spares-2, the
clock pin buffers of run g1-lib-1 and the routed repair of run g1-hold-1.
It passed every check in about 28 min, beside other runs, and renewed the grade's rows of
``runs/signoff.csv``::

    SIGNOFF PASS ire_1g: 30 passed; not applicable: antenna, rebuilt, levels, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

No setting of the configuration names the spares. The structure check found
nothing in their open outputs, and the equivalence and RTL checks proved
the netlist, with its 68 spare flip-flops, against release 1.1's RTL.

g1-spares-3
-----------

The layout's own checks, run on the same build, passed: the skew schedule
at SS and FF (worst macro 5.4 ps at SS, 6.1 ps at FF), the clock slew on
this sign-off's extraction (78.3 ps at worst), the spare-cell check with its
edited copy failing on each of its nine verdicts, scan shift, the four-state
check, the SLVT share (12.56%), the floorplan check and the equivalence
proof. The hand-off checks of the timing models, the SDCs and the abstract
passed, the models within 1.47 ps at SS and 1.14 ps at FF.

The SLVT share rose from 5.35% in release 1.2 to 12.56%. The clock-tree
stage's setup repair found no violation on this layout, and so did not run
the power recovery that, in run g1-spares-2, swapped 7,429 cells back from
SLVT to LVT. The share is the synthesized netlist's, and the power on the
workload is 205.9 mW against 205.7 mW.
