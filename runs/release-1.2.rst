release-1.2: the release bars of the 1 GHz grade and the three hand-off sets
============================================================================

Release 1.2 is commit 2c0729f. Its build is that of run signoff-10, one
``make signoff`` from a clean clone of commit e775afa. Commit 2c0729f adds
only the record of signoff-10 and the README to it, so the sources,
patches, constraints and flow are those that were built. On that build, in
the same clone brought to later commits that change only documents and
records, with nothing in ``signoff/pending``, these commands ran.

``signoff run signoff/ire_1g.toml --release`` passed in 22 min 14 s, with
the lock compared and ``.ci/run`` running beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 446 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels

``make -k handoff`` wrote ``build/handoff/`` (release 1.0),
``build/handoff-1.1/`` (release 1.1) and ``build/handoff-1.2/`` (release
1.2) in 3 min 9 s. Every check passed on releases 1.0 and 1.1 and failed on
its edited copy, and both sets got their manifests::

    handoff: build/handoff holds every view, and every check passed
    handoff: build/handoff-1.1 holds every view, and every check passed

Release 1.2's set holds all twelve views, and three of its four checks
passed and then failed on their edited copies. The timing model check
failed on all four models, so no manifest was written and ``make handoff``
exits with an error::

    check_handoff_sdc: PASS worst setup: 325.05 ps against 325.40 ps with the project's constraints, without pessimism removal
    check_liberty: FAIL port arcs: 6240 figures compared, largest difference 3.84 ps (eg_payload[29] late_rise); 1251 beyond: ...
    check_liberty: FAIL port arcs: 6240 figures compared, largest difference 3.52 ps (eg_payload[43] late_fall); 1230 beyond: ...
    check-lef: the layout's own abstract failed as it must
    check_scan_table: PASS every chain's domain, length and parity as the table of release 1.2 gives them

The models' port arcs lie up to 3.84 ps from the block's own timing at SS
and 3.52 ps at FF, against the check's 3 ps, and the cause is not found
(runs g1-layout-5, README open items). The integration notes tell the chip
to time release 1.2's arcs with 4 ps of margin.

The views of releases 1.0 and 1.1 equal those of run signoff-9 byte for
byte, except the GDS files, which differ only in their write dates, the
skew schedule document, which gained the grade's section, and the
manifests, which name the new commit and clone.

``.ci/run`` passed on a clean clone of 2c0729f with an empty home folder in
16 min 50 s, with the release run on the machine at the same time.

Every figure of release 1.2 is that of signoff-10. Not checked: no layout
was built at 4 lanes, and the macros' timing views are typical only, so
every figure through a macro is an estimate.
