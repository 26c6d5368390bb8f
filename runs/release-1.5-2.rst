release-1.5-2: release bars and hand-off of release 1.5
=======================================================

On run signoff-14's build (a clean clone of commit 2b4d5dd),
``signoff run signoff/ire_1g_lp.toml --release`` into a folder of its own
took 20 min 44 s, beside ``make -k handoff``, and ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        5 of 5 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 668 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6192.6 ... power_mw=117.08 period_ns=1 setup_slack_ns=0.019414
             hold_slack_ns=0.009442 ...
    SIGNOFF PASS ire_1g_lp: 31 passed; not applicable: antenna, rebuilt, levels

Nothing stood in ``signoff/pending``, the lock check passed, and every
figure lay within the record. The goals hold: power 117.08 mW (at most
195.6) and leakage 2.7375 mW (at most 2.764). Release 1.5 is released and
replaces release 1.4 as the current 1 GHz grade. The first attempt, on the
first build, failed its leakage bound (run release-1.5).

``make -k handoff`` on the same build took 330 s and built the hand-off
sets of releases 1.0, 1.1, 1.3, 1.4 and 1.5, every check passing, each with
its manifest:

::

    handoff: build/handoff-1.4 holds every view, and every check passed
    handoff: build/handoff-1.5 holds every view, and every check passed

Release 1.5's timing models against the routed block:

==================== ============================ ============================
Model                Largest difference           Port and figure
==================== ============================ ============================
func SS, shift SS    1.10 ps                      ``pt_out[76]`` slew_fall
func FF, shift FF    0.99 ps                      ``pt_out[76]`` slew_rise
==================== ============================ ============================

against a tolerance of 3 ps, and 29.00 ps at SS on ``in_valid`` in the first
build. The copy with ``eg_credit``'s setup and transition limit moved fails
the check, as it must (9.90 ps). The SDC, abstract and scan table checks
pass and fail on their bad inputs. ``build/handoff-1.5/spare_cells.txt``
lists all 816 spares, none used, and the four Liberty models equal those of
the working tree's build (run signoff-lp-2).
