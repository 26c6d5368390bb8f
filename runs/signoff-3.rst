signoff-3: whole sign-off, SIGNOFF PASS
=======================================

The layout of signoff-2 (commit 0551ebe) was judged again by one whole run
of the sign-off command, at commit 4b7c124, after the testbench's egress and
pass-through checkers were mended to judge outputs only once the first reset
has acted. The run took 19 min 36 s and ended

    SIGNOFF PASS ire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========== ===========================================
Check       Lines of the report
=========== ===========================================
gatesim     22 of 22 items passed (failed in signoff-2)
slack       42 of 42 items passed
ir          2 of 2 items passed
mutants     2 of 2 items passed
record      17 of 17 items passed
=========== ===========================================

Every other check passed as in signoff-2, and its figures are unchanged
within the record's 2%. After this run the testbench gained a twelfth run,
``misuse``, for the protocol model's counterexamples. The sign-off bench,
mutant and gate-simulation checks were run again on it, and a whole run with
it was not made.
