l4-review: review of the 4-lane derivative's plan
=================================================

The runs that the review of release 1.6's plan worked its cases on (the
design review, section "The 4-lane derivative, release 1.6"), on the trial
placement of commit 77e842a. Each was made in a scratch folder with four
threads, and none changed the repository.

=============== =====================================================================
Run             What it did
=============== =====================================================================
l4-review-1     ``make lanes4-place`` into a build folder of its own; DEF identical to
                the trial placement's, setup +17.7 ps at SS on the placement estimate
l4-review-2     ``make lanes4-cts`` on that placement (491 s), then
                ``scripts/skew_members.tcl`` at SS and FF: every macro within 8.5 ps of
                the schedule at SS and 7.7 ps at FF, all 2.5 to 7.7 ps early at FF
l4-review-3     Cell area by region, pins, a trial global route with its guides and
                the router's routability estimate, on the trial and on release 1.5's
                placed database
l4-review-4     Static drop of both placements by the layout tool's grid analysis, fed
                at the M9 straps, each two-port macro at 3 mW and the group macro at
                1 mW, with default activity
l4-review-5     Timing into and out of the macros and at the clock gates' enables,
                hold at FF on the clock-tree database of l4-review-2, spans of the
                lanes' nets
l4-review-6     A placement with the accumulator columns in the order 0, 2, slot tile,
                1, 3: 2% of the die over 100%, setup +3.3 ps
=============== =====================================================================

The figures are in the review's findings L1 to L7 and its closing
paragraphs. What was not run: routing, the sign-off, the bench, shift-mode
timing and power on a workload. The drop of l4-review-4 takes the kit's
missing M8 and M9 resistance as M7's and serves only to compare the two
placements.
