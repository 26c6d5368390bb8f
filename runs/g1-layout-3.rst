g1-layout-3: the slot group's offset out of the tree's reach
=============================================================

The third layout of the grade drove the root nets with a BUFx24 and bounded
the tuning at 90 ps of slew, with the slot group still planned at 75 ps at
SS and 44 ps at FF. The group macro now met its plan, but the slot group
could not be clocked that early::

    schedule: accumulator  worst macro u_accum.g_column[0].g_bank[1].u_macro.u_macro -13.0 ps from the plan ok
    schedule: slot             8    147.0    158.6     59.0     75.0    -16.0 FAIL
    schedule: group            1    156.5    156.5     57.5     60.0     -2.5 ok

Cause
-----

Both slot trunks already hang on the root net, the earliest net there is,
and the tuning's last lines show every slot setting at its fastest useful
size. With the stronger root buffer the registers' mean latency fell from
216.0 to 214.0 ps at SS, while the macros' branch kept two stages, so the
earliest macro lands about 59 ps ahead of the register mean at SS. The
accumulator also settled 53.6 ps early at SS but 34.8 at FF: on this tree
the macros' branch carries more wire delay than the registers' path, and its
offset falls by about 1.6 times from SS to FF, not the 1.7 that 60 and 35
assume.

=========== ============ ============ ============ ============
Group       SS plan      SS routed    FF plan      FF routed
=========== ============ ============ ============ ============
accumulator 60           53.6         35           34.8
slot        75           59.0         44           36.6
group       60           57.5         35           38.5
=========== ============ ============ ============ ============

Offsets are in ps early against the ``clk_core`` register mean, on the
repaired routed layout, extracted, from ``make g1-schedule``.

Fix
---

The schedule of the grade gives every group 58 ps at SS and 36 ps at FF,
which the tree reaches with room on both sides. The slot read then keeps
about the slack of run g1-layout-1, where it had +53.2 ps at 60 ps.

Not checked
-----------

The routed repair read +27.2 ps of setup and +9.3 ps of hold. The sign-off
command ran only its power and drop checks on this layout.
