signoff-15: make signoff from a clean checkout, release 1.6 added
=================================================================

``make signoff`` in a clean clone of commit 7ccae1a beside the project,
with an empty build folder, exit 0 in 8,431 s (2 h 20 min). It synthesized
and laid out release 1.0, applied ECO 1, built the 1 GHz grade with its
spare cells, applied ECO 2 in metal, built release 1.5 and the 4-lane
derivative, release 1.6, then ran the whole sign-off and the project's own
checks of each layout:

::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_1g_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ire_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: every check passed on build/lanes4/pnr/final.v
    check_floorplan: every check passed

``signoff/pending`` was empty. Release 1.6's run includes the record check
against the rows that run lanes4-layout-1 wrote, all 17 within their
bound. The project's own checks passed on all six layouts (those of
release 1.0, ``eco1-checks``, ``g1-checks``, ``eco2-checks``, ``lp-checks``
and ``lanes4-checks``), each with its bad inputs failing. Release 1.6's:
schedule within 7.8 ps of the plan at SS and 8.9 ps at FF, clock slew
70.1 ps, SLVT 2.03%, equivalence proved and failing against release 1.5's
RTL, macro gates, floorplan with the stages at the edges, scan shift and
four-state.

Same layouts
------------

Releases 1.0, 1.1, 1.3, 1.4 and 1.5 were compared with run signoff-14's
build, file by file: the final DEF, the netlist, the SPEF at SS and FF, the
four Liberty models and the LEF abstract of each, 45 files, and the six
synthesis netlists (release 1.0, ECO 1's two kept-module runs and its
whole synthesis, the grade and release 1.5). None of the 51 differs. Release
1.6's nine files of the same kinds and its synthesis netlist equal those of
run lanes4-layout-1's build. The shared floorplan and placement scripts
gained options for release 1.6, and every layout before it rebuilt byte for
byte with them unset.

GDS as layout
-------------

Each release's GDS was compared with the earlier build as layout by ``make
gds-compare``: KLayout's layout diff in its strictest mode, which compares
every cell by name, every instance with its transform and every shape and
text on every layer. Beside it the script compares the bytes, and once
more with the dates of the BGNLIB and BGNSTR records masked. The verdict is
the layout diff's.

::

    Release  Folder     Verdict Detail
    1.0      pnr        PASS    layout equal; bytes differ in 1472, equal with BGNLIB/BGNSTR dates masked
    1.1      eco1/pnr   PASS    layout equal; bytes differ in 1472, equal with BGNLIB/BGNSTR dates masked
    1.3      g1/pnr     PASS    layout equal; bytes differ in 1472, equal with BGNLIB/BGNSTR dates masked
    1.4      eco2/pnr   PASS    layout equal; bytes differ in 1472, equal with BGNLIB/BGNSTR dates masked
    1.5      lp/pnr     PASS    layout equal; bytes differ in 1936, equal with BGNLIB/BGNSTR dates masked
    1.6      lanes4/pnr PASS    layout equal; bytes differ in 1824, equal with BGNLIB/BGNSTR dates masked

Releases 1.0 to 1.5 were compared with signoff-14's build, release 1.6
with lanes4-layout-1's. The bytes that differ are the structures' dates
only, which is what the 968 bytes of release 1.5's GDS in run signoff-14
were most likely too, though that pair was not compared again.

``make gds-compare-bad`` moved one box of release 1.0's GDS of this build
by one database unit and compared the copy, which failed as it must:

::

    gds-compare: FAIL moved layout differs (- reference only, + candidate only): ire 20/0 -1 +1;
    bytes differ in 28860638, differ with BGNLIB/BGNSTR dates masked; verdict by layout diff
    gds-compare: the moved copy failed as it must

On signoff-13's build against signoff-14's the same comparison passes
releases 1.0 to 1.4 and fails release 1.5, whose layout changed between
them (its DEF differs too), and ``make gds-compare-cases`` checks 19 small
layouts with one change each.

Release
-------

The release run and the hand-off of all six sets on this build are run
release-1.6.
