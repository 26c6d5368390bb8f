release-1.1: the release bars of ECO 1 and the two hand-off sets
================================================================

Release 1.1 is commit d4cb83e. Its build is that of run signoff-9, one
``make signoff`` from a clean clone of commit 522655d. Commit d4cb83e adds
only records, the README, the integration notes, the review outcome and the
tools' notes to it, so the sources, patches, constraints and flow are those
that were built. On that build, in the same clone brought to d4cb83e, with
nothing in ``signoff/pending``, these commands ran.

``signoff run signoff/ire_eco1.toml --release`` passed in 15 min 22 s, with
the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ire_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/ire.toml --release`` passed on the same build in
10 min 10 s, so release 1.0 stays signed off beside it::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff`` passed in 2 min 2 s. It wrote ``build/handoff/`` (release
1.0) and ``build/handoff-1.1/`` (release 1.1), each with twelve views and
their manifest, and each of the four checks passed on both and then failed
on its deliberately edited copy::

    check-handoff-sdc: the copy failed as it must
    check-liberty: the copy failed as it must
    check-lef: the copy failed as it must
    check-lef: the layout's own abstract failed as it must
    check-scan-table: the shorter list failed as it must
    handoff: build/handoff-1.1 holds every view, and every check passed
    handoff: build/handoff holds every view, and every check passed

``.ci/run`` passed on a clean clone of d4cb83e with an empty home folder in
10 min 5 s.

Every figure of release 1.1 is that of signoff-9. Release 1.0's hand-off
set now carries the abstract with open supply straps, while its database and
every other view are those of signoff-8. Not checked: no layout was built at
4 lanes, and the macros' timing views are typical only, so every figure
through a macro is an estimate.
