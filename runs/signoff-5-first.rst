signoff-5, first attempt: design check failed on the 4-lane bench
=================================================================

The first ``make signoff`` from a clean checkout, at commit 7beb82b, built
the layout as in signoff-4 and was stopped after the sign-off's design check
failed:

    FAIL  design       13 of 14 items passed, 110 s
            fail bench/parameters: 1 overrides of the design's parameters: tb/ire_tb.sv:72 ire #

The testbench had just gained a ``LANES`` parameter, which it passed to the
engine's instance even at the default of 8. The sign-off takes any
parameter on that instance for an override of the design. The bench now
chooses the 4-lane engine by a define, so the sign-off's build sees the
engine instantiated without parameters (commit 37c890d).

====================== ============= =============
Check                  7beb82b       37c890d
====================== ============= =============
design                 FAIL 13 of 14 PASS 14 of 14
bench at 8 and 4 lanes 12 and 11     12 and 11
====================== ============= =============

The rest of that run was not judged. The whole run on 37c890d is signoff-5.
