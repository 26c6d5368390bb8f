g1-layout-2: each macro tuned, and the root net's slew
======================================================

The second run of the grade built its clock tree with the grade's own
settings for the first time. Each macro of a scheduled group, not only the
group's mean, was tuned to its offset, every change of a buffer's size on
the trial route was rerouted at once, and the tuning ruled out any trunk or
macro buffer setting whose slew passed 85 ps. The slot group was planned at
75 ps at SS and 44 ps at FF, the other groups at 60 and 35.

The rerouting removed the out-of-date route warnings of run cts-grt-1
(GRT-1345: 392 in the clock-tree log of run g1-layout-1, none in this one),
and the slot group landed within 4.5 ps of its plan for every macro. The group
macro did not::

    schedule: group            1    175.4    175.4     40.6     60.0    -19.4 FAIL
    schedule: accumulator  worst macro u_accum.g_column[3].g_bank[0].u_macro.u_macro -15.4 ps from the plan FAIL

Cause
-----

On the clock-tree database of this run, each tap net and size of the group
macro's trunk (``macro_trunk_6``) was tried on the placement estimate.
Only the root net brings the macro near its plan, and there the trunk's
input reads about 100 ps of slew at SS, since the root net's BUFx12f drives
the tree's first level and six trunks over wires of up to 64 um:

=================== ======== ============= ============= =========
Tap                 Trunk    SS error (ps) FF error (ps) Slew (ps)
=================== ======== ============= ============= =========
root net            BUFx8    -1.0          +2.0          100.8
root net            BUFx24   +0.7          +4.6          105.7
first branch        BUFx12f  +18.4         +9.6          58.5
=================== ======== ============= ============= =========

The slew bound therefore left the group macro on the first branch, 18 ps
late, and held the last accumulator tile's trunk on a small size. A run with
the bound at 95 ps was stopped, since the root net's slew exceeds that too.
With the root buffer swapped to BUFx16f the same trunk read 90 to 95 ps,
and with a BUFx24 82 to 88 ps, with the trunk again within 2 ps of its plan.

Fix
---

The grade's settings drive each clock's root net with a BUFx24
(``cts_root_buffer``) and bound the tuning at 90 ps, 10 ps under the
constraints' limit. The tuning also sizes the macro buffers a last time on
a new global route, which run cts-grt-1 found nearer the routed layout than
the incrementally built one. The 900 MHz trees are built as before.

Not checked
-----------

The layout was routed and its setup and hold read only by the routed repair
(+27.6 ps and +8.9 ps). The sign-off command did not run on it.
