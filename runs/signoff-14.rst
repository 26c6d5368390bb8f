signoff-14: make signoff from a clean checkout, release 1.5 rebuilt
===================================================================

``make signoff`` in a clean clone of commit 2b4d5dd beside the project,
with an empty build folder, exit 0 in 6,445 s (1 h 47 min). It synthesized
and laid out release 1.0, applied ECO 1, built the 1 GHz grade with its
spare cells, applied ECO 2 in metal, and built release 1.5 beside them, then
ran the whole sign-off and the project's own checks of each layout:

::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_lp: 31 passed; not applicable: antenna, rebuilt, levels
    own-checks: every check passed on build/lp/pnr/final.v
    check_floorplan: every check passed

``signoff/pending`` was empty. Release 1.5's run includes the record check
against the rows that run signoff-lp-2 wrote, and its figures equal them:
power 117.08 mW, leakage 2.7375 mW (goal 2.764), setup +19.4 ps, hold
+9.4 ps, cell area 6,192.6 um2, mutants 30 of 30 and 20 of 20. The
project's own checks passed on all five layouts (``eco1-checks``,
``g1-checks``, ``eco2-checks``, ``lp-checks`` and those of release 1.0),
each with its bad inputs failing.

Same layouts
------------

Releases 1.0, 1.1, 1.3 and 1.4 were compared with run signoff-13's build,
file by file: the final DEF, the netlist, the SPEF at SS and FF, the four
Liberty models and the LEF abstract of each, 36 files, none of which
differs. Release 1.5's nine files of the same kinds equal those of the
working tree's build that run signoff-lp-2 judged. Its GDS has the same size
and differs in 968 bytes; it was not compared further.

The synthesis script gained an option in this change, so every synthesis
ran again. With the option unused, the netlists of release 1.0, ECO 1 (with
its two kept-module runs) and the grade equal signoff-13's byte for byte.
