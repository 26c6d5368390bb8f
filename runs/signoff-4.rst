signoff-4: make signoff from an empty build folder
==================================================

A fresh clone of commit 101e5e0, with an empty build folder, ran one
``make signoff``: synthesis, floorplan, grid, scan, placement, clock trees,
routing, the routed repair and the hand-off views, then the whole sign-off
run, the project's own checks, ``make schedule`` and the floorplan check.
It ended with exit status 0 after 26 min 20 s of wall time, with 6.6 GB for
its largest process. The sign-off run ended

    SIGNOFF PASS ire: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood outside the project's parent folder, so the sign-off
command found no locked limits to compare and judged ``lock`` not
applicable. Every other verdict and figure equals that of signoff-2 and
signoff-3, which ran on a tree that ``make`` had built stage by stage:

================================= ================= =================
Figure                            signoff-2/3       signoff-4
================================= ================= =================
Setup, func SS                    +69.8 ps          +69.8 ps
Hold, func FF                     +2.1 ps           +2.1 ps
Synthesis cells / placed cells    32,579 / 43,272   32,579 / 43,272
IR drop                           1.43%             1.43%
Router markers, DRC               0, 0              0, 0
Power                             186.05 mW         186.05 mW
clk_core skew, insertion (SS)     33.1, 239.9 ps    33.1, 239.9 ps
Schedule worst error              14.6 ps           14.6 ps
Hold-buffer share                 8.25%             8.25%
================================= ================= =================

So the flow repeats exactly at its fixed thread counts, and nothing in it
depends on results left in a build folder. The mutant draw of this run
caught all 30 over all modules (two others proved equivalent and two set
aside by rule) and 18 of 20 in control logic. Its two survivors were the
bank-3 pointer rewind of the timeout scanner and the reload of the register
crossing's write data.
