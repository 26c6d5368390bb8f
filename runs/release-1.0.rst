release-1.0: the release bars and the hand-off set
==================================================

Release 1.0 is commit 4592ee0. Its build is that of run signoff-8, one
``make signoff`` from a clean clone of commit 0ff5391. Commit 4592ee0 adds
only the records of that run, the renewed ``runs/signoff.csv`` and the
README to it, so the sources, constraints and flow are those that were
built. On that build, in the same clone brought to 4592ee0, with nothing in
``signoff/pending``, two commands ran.

``signoff run signoff/ire.toml --release`` passed in 10 min 57 s::

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff`` passed in 41 s. It wrote ``build/handoff/`` with twelve
views and their manifest, and each of its three checks passed and then
failed on its deliberately edited copy::

    check-handoff-sdc: the copy failed as it must
    check-liberty: the copy failed as it must
    check-lef: the copy failed as it must
    handoff: build/handoff holds every view, and every check passed

Every figure of the release is that of signoff-8. Not checked: no layout
was built at 4 lanes, and the macros' timing views are typical only, so
every figure through a macro is an estimate.
