pb-1.4: power breakdown of release 1.4
======================================

``make power-breakdown-1.4`` on run signoff-12's build (commit a638530):
``flow/power_breakdown.tcl`` in OpenROAD on release 1.4's final DEF, with
the sign-off's TT and SS extraction and its workload activity, 170,330
activities applied to every pin and port that the sign-off annotated, then
``scripts/power_breakdown.py`` into ``doc/power_1.4.rst``. Each corner took
2 to 3 minutes and 1.6 GB.

The instance table sums to 137.85 mW, against the sign-off's 205.91 mW less
the limits' fixed 67.92 mW for the macros, 137.99 mW. The difference, 0.14
mW, is mostly the macros' output switching, which the sign-off's own table
gives and this one reads as zero. The script fails when the two differ by
more than 0.2%, and was seen failing with a fixed macro figure of 60 mW.

================================== ============
Part                               mW at TT
================================== ============
Macro clock pins                   110.46
Macro leakage                      2.71
Registers (clock pins 4.43)        9.22
Logic                              6.71
Clock trees and gates              4.52
Repair, port and hold buffers      4.16
Spares                             0.09
================================== ============

Leakage of the standard cells is 0.095 mW at TT and 0.74 mW at SS. The
macros' 2.707 mW of leakage is above release 1.5's leakage bound of 1.681
mW by itself.
