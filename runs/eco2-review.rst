eco2-review-1 to -7: the review of engineering change 2
=======================================================

The runs of the review recorded in the design review's section
"Engineering change 2 in metal", on the trial layout of the change made
at commit 6569891 (the build that run eco2-plan-1 also used). The scripts
of the review were scratch scripts outside the project and are not kept.

=============== ===============================================================
Run             What was run
=============== ===============================================================
eco2-scratch-1  The sign-off's placement, frozen, goals, electrical,
                parasitics, slack, clocks and routing checks of the trial
                layout, from a copy of ``signoff/ire_1g_eco2.toml`` that read
                release 1.1's design description and release 1.3's
                synthesized netlist. All but goals passed. Goals failed for
                want of the bench's figures, which that partial run did not
                measure, and its layout figures read 0 cells added, removed,
                moved and resized and 54 nets rerouted.
eco2-review-1   The routed netlist evaluated gate by gate from the cells'
                Liberty functions against the RTL patch, over every
                combination of the cones' inputs (2\ :sup:`25` and
                2\ :sup:`20`), and cycle by cycle for the named cases. A copy
                with one input moved failed in 25 comparisons.
eco2-review-2   The ECO stage's paths step on the trial database with the
                trial layout's own extraction, one mode a session.
eco2-review-3   The same step on release 1.3's database with its own
                extraction, for the figures before the change.
eco2-review-4   The paths step on the trial database without the extraction
                given to the timer (finding D1).
eco2-review-5   Load, wire length and slew of the tapped nets at SS, on both
                layouts.
eco2-review-6   The scan enable's tree and ``scripts/scan_shift.sh`` on the
                trial netlist with its chain list: 20 chains passed.
eco2-review-7   ``scripts/mask_diff.py`` on the two GDS files: M1, V1, M2, V2,
                M3, V3 and M4 differ, nothing from V4 up.
=============== ===============================================================
