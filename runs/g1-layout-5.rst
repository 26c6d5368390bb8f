g1-layout-5: one buffer on the clock pin, tried and withdrawn
==============================================================

The hand-off check of the grade's timing models failed on the layout of
run signoff-1g-1, where the tree's BUFx24 root and the trunks' BUFx24 root
both hang on the ``clk_core`` pin::

    check_liberty: FAIL port arcs: 6240 figures compared, largest difference 3.84 ps
        (eg_payload[29] late_rise); 1251 beyond: ...

The pin loads 13.7 fF in the grade's models against 8.5 fF in release 1.1's,
and the clock-to-output arcs of the model land up to 3.8 ps later than the
block's own timing, against the check's tolerance of 3 ps. A model written
with the pin's slew under its driver given as an input transition came out
the same, and so did the check with the clock pins given an ideal edge in
both of its sessions, so neither the driver nor its slew explains it. The
pin's load was the one difference left to try.

This run put one BUFx12f on the pin in front of both roots, so that the pin
loads one cell as at 900 MHz. The extra stage moved the tree builder's
register tree, and the group macro could no longer be clocked early enough::

    cts: ss group 33.8 ps early

against a plan of 52 ps. The buffer was withdrawn, and the grade stays as
signed off by run signoff-1g-1. The failing model check of release 1.2
stands among the open items, with its cause not found. The run's layout
was not signed off.

Correction: run g1-lib-1 found the cause. The ideal clock edge of the
second trial above was given by ``set_input_transition 0`` on top of the
constraints' driving cell, which the timer ignores, so the driver was never
taken out. The driver's delay on the long wire from the pin to the roots is
the whole difference.
