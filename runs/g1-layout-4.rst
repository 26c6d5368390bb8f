g1-layout-4: the root level out of reach on another placement
===============================================================

Run g1-layout-4 built the grade with the schedule of 58 ps at SS and 36 ps
at FF for every group, the BUFx24 root and the tuning bound of 90 ps. Its
layout passed the schedule check for every macro, within 11.4 ps of the plan
at SS and 8.0 ps at FF, and the sign-off's slack check passed with +29.5 ps
of setup at SS and +8.3 ps of hold at FF. The clock slew check read 77.8 ps
at worst.

The same stages then ran again after the clock-path slew limit left the
constraints. Synthesis gave the same netlist, but the placement stage reads
the constraints, and its timing-driven placement and repair came out
differently. On that placement the tree missed the plan::

    schedule: accumulator  worst macro u_accum.g_column[0].g_bank[1].u_macro.u_macro -16.8 ps from the plan FAIL
    schedule: group            1    187.8    187.8     23.6     58.0    -34.4 FAIL

Cause
-----

Each tap net and size of the group macro's trunk was tried again on the
clock-tree database of the second layout. The root net is the only tap that
reaches the plan, and there the trunk's input reads 94 to 100 ps of slew,
over the bound, while the next level of the tree lies 47 ps later:

=================== ======== ============= ============= =========
Tap                 Trunk    SS error (ps) FF error (ps) Slew (ps)
=================== ======== ============= ============= =========
root net            BUFx8    -3.2          +1.3          95.1
root net            BUFx24   -1.7          +3.7          99.7
second level        BUFx12f  +15.8         +6.6          59.4
=================== ======== ============= ============= =========

(errors against a plan of 50 ps at SS and 31 ps at FF). The root net drives
the first level of the register tree as well as the trunks, so its slew at a
far trunk depends on how the tree builder spreads that level, and the
tuning's reach moves with it.

Fix
---

The grade's tree gives the macros' trunks a root buffer of their own
(``macro_root``, a BUFx24 beside the tree's root on the clock pin's net),
which drives only the trunks, and the tuning offers its net beside the
root net. Since the macros' reach then no longer depends on the register
tree's first level, the plan is set where the root level lands with room on
both sides on every layout so far, 52 ps at SS and 33 ps at FF.

=============================== =================== ==================
Layout                          Group offset at SS  Accumulator's worst
                                on the root level   macro at SS
=============================== =================== ==================
g1-layout-3                     57.5                -13.0 (plan 60)
g1-layout-4, first              55.8                -11.4 (plan 58)
g1-layout-4, second             52 to 65 (trial)    -16.8 (plan 58)
=============================== =================== ==================
