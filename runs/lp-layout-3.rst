lp-layout-3: flavor by slack
============================

``make lp-final`` on commit 9e143b1. After the routed recovery of run
lp-layout-2, the routed repair stage gives every logic cell the flavor of
lowest leakage that its setup slack allows, with the same 15 ps margin at
SS: SLVT cells take LVT, then LVT cells take RVT. A step swaps the cells
above a slack threshold (80, 50, 35, 25, 18, 12 and 8 ps above the margin
in turn) and swaps back those of its own that fall under the margin.
Registers, clock gates, the clock tree and the spares keep their flavors,
and the cells' places and wires stay, since only the implant layers differ.

::

    eco: power recovery gave 3199 cells another flavor and 1105 another size
    eco: routing 10326 nets again
    eco: 2227 SL cells took L, setup 14.9 ps
    eco: 2753 L cells took R, setup 15.0 ps
    eco: setup 15.0 ps, hold 9.9 ps, 0 limit violations
    check_slvt: PASS SLVT share 4.26% of 42073 standard cells, limit 6%

================================ ============ ============
Flavor                           Cells        Share
================================ ============ ============
RVT                              31,293       74.4%
LVT                              8,987        21.4%
SLVT                             1,793        4.3%
================================ ============ ============

The layout of this run is release 1.5's, and its sign-off is run signoff-13.
The step brings the worst setup down to the margin, so a spare-cell change
finds less slack than in release 1.4 (design review, finding P9).
