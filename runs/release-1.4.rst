release-1.4: the release bars of engineering change 2 and the four hand-off sets
================================================================================

Release 1.4 is commit fbc7c50. Its build is that of run signoff-12, one
``make signoff`` from a clean clone of commit 57f14cd. Commit fbc7c50 adds
only records and documents, so the sources, patches, constraints, the
connections of the change and the flow are those that were built. On that
build, in the clone at 57f14cd, with nothing in ``signoff/pending``, these
commands ran.

``signoff run signoff/ire_1g_eco2.toml --release`` passed in 27 min 32 s,
with the lock compared and the figures within the record of run
eco2-layout-1, while the clean run's own checks and a CI run shared the
machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ire_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff`` wrote ``build/handoff/`` (release 1.0),
``build/handoff-1.1/`` (release 1.1), ``build/handoff-1.3/`` (release 1.3)
and ``build/handoff-1.4/`` (release 1.4) in 5 min 15 s, and exited with
status 0. It ran beside the clean run's sign-off, once the views were
built. Every check passed on each set and failed on its edited copy, and
each set got its manifest::

    check_liberty: PASS port arcs: 6240 figures compared, largest difference 1.47 ps (pt_out[166] slew_fall)
    check_liberty: PASS port arcs: 6240 figures compared, largest difference 1.14 ps (pt_out[150] slew_rise)
    check_scan_table: PASS every chain's domain, length and parity as the table of release 1.4 gives them
    check_spares: wrote build/handoff-1.4/spare_cells.txt with 816 spare cells
    handoff_manifest: wrote build/handoff-1.4/manifest.txt with 13 views
    handoff: build/handoff holds every view, and every check passed
    handoff: build/handoff-1.1 holds every view, and every check passed
    handoff: build/handoff-1.3 holds every view, and every check passed
    handoff: build/handoff-1.4 holds every view, and every check passed

Release 1.4's ``spare_cells.txt`` marks the 29 spares that the change uses
("used") and the 787 others ("free"), and its check held the used ones to
the connections and every spare to release 1.3's places. Its timing models
lie within 1.47 ps of the block's own timing at SS and 1.14 ps at FF, as
release 1.3's do. The routed views of releases 1.0, 1.1 and 1.3 equal those
of run signoff-11 byte for byte. Release 1.2's set is not built at the
head; it is built from its own commit, as the README says.
