signoff-8: the closure flow and the hand-off views, make signoff from a clean checkout
=====================================================================================

What changed since signoff-7
----------------------------

* The limits hold the frozen die as a goal (21,666 to 21,668 um2). The lock
  and goals checks passed on the layout of signoff-7 before any other change
  (the sign-off command's whole run of commit 3ac116d on the build of that
  layout, SIGNOFF PASS with 29 checks).
* The clock-tree stage tunes each macro group at SS and FF together on
  extraction-rule estimates and a trial global route, orders each scan chain
  by clock leaf, and keeps 10 ps of hold margin (run cts-schedule-1). The
  routed repair gives the input ports 12 ps.
* The bench times the expiry spacing at the egress port, and a planted fault
  without bank 3's pointer rewind is caught by it, so the faults check now
  has an item. The bench catches mutant 104.
* ``make final`` writes Liberty models for both modes at SS and FF, and
  ``make handoff`` gathers and checks the hand-off views.

Whole run
---------

A fresh clone of commit 0ff5391, beside the project's other folders, ran
one ``make signoff`` with an empty build folder and an empty home folder. It
ended with exit status 0 after 24 min 2 s, of which the clock-tree stage took
7 min:

    SIGNOFF PASS ire: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  slack        42 of 42 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  clocks       22 of 22 items passed, 764 s
    PASS  faults       1 of 1 items passed, 127 s
    PASS  goals        5 of 5 items passed, 0 s

The worst hold path at FF is now a functional path, and the scan links of
the merge buffer no longer lead the report::

    Startpoint: u_ingress.r_payload[147]$_DFF_P_
    Endpoint: u_timeout.check_address[21]$_DFFE_PP_
                                            0.0091   slack (MET)

The project's own checks passed in the same run: ``own-slvt`` (4.19% of
41,716 cells), ``own-scan`` (20 of 20 chains in the clock-tree stage's
order), ``own-xcheck`` (7 of 7), ``make schedule`` at SS and FF, and the
floorplan check of the routed DEF. Each of them failed on its deliberate bad
input as it must.

The layout flow of commit f072694, which is the same as here up to the
writing of the views, had run once before in another clean clone with the
testbench of that commit. Every layout and timing figure agreed with this
run, and only the control-logic mutant score differed (19 and 20 of 20).

============================================ ================ ================
Figure                                       signoff-7        signoff-8
============================================ ================ ================
Setup, func SS                               +69.8 ps         +66.0 ps
Setup, shift SS                              +5232 ps         +5246 ps
Hold, func and shift FF                      +4.8 ps (scan    +9.1 ps
                                             link, merge)     (functional)
Hold, worst input port at func FF            +6.0 ps          +10.7 ps
Hold, func and shift SS                      +18.3 ps         +25.8 ps
Placed standard cells                        43,357           41,716
Cell area (sign-off)                         6,250.2 um2      6,136.4 um2
Hold-buffer share (``make schedule``)        8.34%            6.54%
SLVT share                                   7.50%            4.19%
Utilization (sign-off, floorplan check)      58.9%, 58.6%     58.4%, 58.0%
Wire length                                  342,270 um       346,055 um
Router markers, DRC                          0, 0             0, 0
IR drop                                      1.43%            1.43%
Power (TT, workload)                         186.08 mW        186.16 mW
clk_core skew SS / FF (``make schedule``)    33.1 / 31.7 ps   26.8 / 30.0 ps
clk_core insertion at SS                     239.9 ps         234.6 ps
Schedule worst error                         14.6 ps          7.4 ps
Mutants, all and control                     30/30, 19/20     30/30, 20/20
Coverage, lines and branches                 99.4%, 98.7%     99.4%, 98.7%
============================================ ================ ================

The setup slack at SS fell by 3.8 ps, most likely because the macros now
land nearer their plan and the slot macros spread wider. The SLVT share fell,
most likely because the repair after the tree now works on estimates that
follow the extraction rules and swaps fewer cells to SLVT. Neither cause was
traced path by path.

Not checked in this run: the 4-lane variant has no layout, and the macros'
timing views are typical only, so every path through a macro is an estimate.
