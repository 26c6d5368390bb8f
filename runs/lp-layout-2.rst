lp-layout-2: power recovery on the routed layout
================================================

``make lp-final`` on commits dd7409c and 9d5a0dd, from the clock-tree and
route stages of run lp-layout-1. The routed repair extracts the layout and
runs the router's own power recovery with a 15 ps setup margin at SS and
no buffering, buffer removal or cloning.

The first version asked the recovery for flavors in place and stopped if
anything else changed. The router resized 5,660 cells (232 up, 1,845 down,
3,583 to another flavor): it changes size within its footprint rule too,
and the stage stopped as written. The stage now routes the changed cells
again as a round's edits.

================================== ============= ============= =============
Figure                             Routed        Recovery      Recovery,
                                   (5_route)                   SLVT first
================================== ============= ============= =============
Cells to another flavor, size      --            3,564, 2,072  3,199, 1,105
Nets routed again                  --            12,702        10,326
Setup at the end, ps (SS)          +29.9         +16.6         +14.4
Hold at the end, ps (FF)           +10.2         +9.2          +9.9
SLVT share                         17.85%        9.58%         9.55%
================================== ============= ============= =============

The route stage's setup repair, which sizes every cell together, raised the
SLVT share from the clock-tree stage's 8.99% to 17.85% (the design review,
finding P8), and the recovery took it to 9.58%. Holding every other cell
while the recovery first works on the SLVT cells changed nearly nothing. A
timing of the SLVT cells that remained showed why: 2,300 of the 4,020 had
40 to 90 ps of setup slack at SS, so the margin was not what kept them.
The recovery weighs dynamic power as well as leakage, and at TT an SLVT
cell's leakage is small beside its switching. Run lp-layout-3 chooses the
flavor by slack alone.
