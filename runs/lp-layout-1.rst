lp-layout-1: release 1.5's clock tree with gated macros
=======================================================

``make lp-final`` on commits 4944739 to dd7409c: release 1.5's sources
(release 1.4's with ``eco/lp/rtl.patch``) synthesized against the grade's
constraints (33,590 cells, 7,595 registers, 952 ps met with 21 ps to spare
by synthesis's estimate) and laid out with ``flow/settings_lp.tcl``.
Placement took 13 s. The clock-tree stage tunes the macros' trunks and
buffers so that each macro lies within 15 ps of the skew schedule (52 ps
early at SS, 33 at FF), and stops otherwise.

Each register file port and the group table's port now sits behind its own
clock gate. The stage took the gates off the tree with their macro pins and
hung each gate's clock pin on the macro's own buffer, measuring latency at
the macro pin.

===================================== ============== ============== ==============
Try                                   Accumulator    Slot           Group
===================================== ============== ============== ==============
ICGx2 as synthesized, placed by its   83.7           81.1           59.5
enable's logic (round 1, placement
estimate, ps off the plan)
ICGx8DC beside each pin (rounds 1     13.9, 19.0     12.6           1.7
and 2)
The same, and one BUFx16f stage more  11.2, 8.2      7.4, 9.5       3.9, 1.8
at the register tree's root (rounds
1 and 2)
The same, worst macro on the trial    4.9            4.8            4.9
route
===================================== ============== ============== ==============

An ICGx2 drives the 25 fF of a macro pin and up to 40 um of wire in about
100 ps at SS, so the first try was stopped after its first round. Beside
the pin, the strongest gate (ICGx8DC) takes about 32 ps, while the macro's
buffer now drives two gate clock pins in place of two macro pins and gains
about 13 ps. The macros were then still about 19 ps late with the trunks
on the tree's root net, their earliest tap, so the second try was stopped
in its second round. One more stage at the root of the register tree moves
the registers' mean out by as much, and the third try met the plan within
4.9 ps in every group (release 1.3's tree: 7.2 ps), with the groups 50.3,
50.4 and 47.1 ps early at SS and 37.2, 35.8 and 30.0 at FF on the trial
route.

The clock-tree stage's own power recovery, which now runs after every
setup repair, changed 6,378 cells (4,922 to another flavor), and hold
repair put in 1,795 buffers, 2.47% of cell area (release 1.3's stage:
2,480, 3.39%). Setup at the end of the stage was +19.1 ps and hold +10.0 ps
on the placement estimate (release 1.3's: +46.2 and +10.0).
