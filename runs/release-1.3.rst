release-1.3: the release bars of the grade with spare cells and the three hand-off sets
========================================================================================

Release 1.3 is commit a235d8e. Its build is that of run signoff-11, one
``make signoff`` from a clean clone of commit 5fb8008. Commit a235d8e adds
only records, documents and the target that draws the spare-cell picture,
so the sources, patches, constraints and flow are those that were built. On
that build, in the clone at 5fb8008, with nothing in ``signoff/pending``,
these commands ran side by side.

``signoff run signoff/ire_1g.toml --release`` passed in 18 min 27 s, with
the lock compared and the figures within the record of run signoff-1g-2::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 402 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ire_1g: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff`` wrote ``build/handoff/`` (release 1.0),
``build/handoff-1.1/`` (release 1.1) and ``build/handoff-1.3/`` (release
1.3) in 4 min 5 s, and exited with status 0. Every check passed on each
set and failed on its edited copy, and each set got its manifest::

    check_liberty: PASS port arcs: 6240 figures compared, largest difference 1.47 ps (pt_out[166] slew_fall)
    check_liberty: PASS port arcs: 6240 figures compared, largest difference 1.14 ps (pt_out[150] slew_rise)
    check_scan_table: PASS every chain's domain, length and parity as the table of release 1.3 gives them
    check_spares: wrote build/handoff-1.3/spare_cells.txt with 816 spare cells
    handoff_manifest: wrote build/handoff-1.3/manifest.txt with 13 views
    handoff: build/handoff holds every view, and every check passed
    handoff: build/handoff-1.1 holds every view, and every check passed
    handoff: build/handoff-1.3 holds every view, and every check passed

The timing models of release 1.3 lie within 1.47 ps of the block's own
timing at SS and 1.14 ps at FF, against 3.84 ps and 3.52 ps in release 1.2.
Release 1.3's set adds ``spare_cells.txt``, the table of the spare cells
that their check writes from the final DEF. The views of releases 1.0 and
1.1 equal those of run signoff-10 byte for byte, except the GDS files,
which differ only in their write dates, and the manifests, which name the
new commit and clone. Release 1.2's set is not built at the head; it is
built from its own commit, as the README says.

Every figure of release 1.3 is that of signoff-11. Not checked: no layout
was built at 4 lanes, and the macros' timing views are typical only, so
every figure through a macro is an estimate. The spare cells' use in a
change in metal alone was reviewed on trial layouts and not carried out.
