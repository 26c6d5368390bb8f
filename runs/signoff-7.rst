signoff-7: hold margin at the input ports, and make signoff from a clean checkout
=================================================================================

Report read
-----------

The hold report of signoff-6 at func FF (``timing/func/FF/hold.rpt`` of the
sign-off run) shows that the block's worst hold slack, +2.1 ps, is not on the
scan-shift links inside the block but on the pass-through inputs, which
enter from the west neighbour:

    Startpoint: pt_in[252] (input port clocked by clk_pkt)
    Endpoint: u_pass.west_stage[252]$_SDFF_PP0_
        pt_in[252] (in) -> input499/Y (BUFx2) -> _39449_/Y (AND2x2) -> D
                              0.0080    0.1022   clock uncertainty
                                        0.0021   slack (MET)

Four more ``pt_in`` bits follow at 2.2 to 2.8 ps. The worst path of
``clk_core`` is a scan-shift link of the merge buffer at 4.8 ps. The record
of eco-hold-1 had taken those links for the block's worst paths, and its
margin of 5 ps on every endpoint cost 901 buffers, nearly all on links
inside the block.

Cause and fix
-------------

A port's data comes from a neighbour whose clock and wires the block's own
timing does not see, so the ports are where hold margin counts most. A
pass-through bit's path holds only an input buffer and the flop's reset
gate. The
routed repair stage (``flow/eco.tcl``) now begins with a port round. It
finds every path from an input port with under 8 ps of hold slack at FF in
its own extraction, and puts one BUFx2 in front of each such endpoint. Then
it legalizes the new cells with the others locked and routes the touched
nets again, with the same steps as the miss-driven repair. Paths inside the
block keep the repair's margin. The new buffers are named like the repair's
hold buffers, so that the hold-buffer share counts them.

Stage log of the repair:

    eco: port round 1, 85 endpoints under 8 ps of hold
    eco: routing 170 nets again
    eco: port round 2, 0 endpoints under 8 ps of hold
    eco: setup 61.5 ps, hold 5.1 ps, 0 limit violations

The detailed route of the round ended with 0 violations.

Whole run
---------

A fresh clone of commit 906686b, beside the project's other folders, ran
one ``make signoff`` with an empty build folder and an empty home folder. It
ended with exit status 0 after 13 min 8 s:

    SIGNOFF PASS ire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        42 of 42 items passed, 157 s
    PASS  routing      6 of 6 items passed, 312 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  ir           2 of 2 items passed, 480 s
    figures: ... cell_area_um2=6250.2 wire_length_um=3.4227e+05 power_mw=186.08 period_ns=1.111 setup_slack_ns=0.069827 hold_slack_ns=0.004803

    slack hold/func/FF | 0.004803 ns (at least 0), u_merge.g_entry[0].stored_header[4]$_DFF_P_/QN to u_merge.g_entry[1].stored_header[4]$_DFF_P_/SI

The worst ``pt_in`` path at func FF is now ``pt_in[0]`` at +6.0 ps, about
2 ps below what the repair's extraction reads.

============================================ ================ ================
Figure                                       signoff-6        signoff-7
============================================ ================ ================
Hold, func and shift FF (worst path)         +2.1 ps (pt_in)  +4.8 ps (scan
                                                              link, merge)
Hold, worst input port at func FF            +2.1 ps          +6.0 ps
Hold, func and shift SS                      +14.8 ps         +18.3 ps
Input paths under 8 ps (repair's extraction) 85               0
Setup, func SS                               +69.8 ps         +69.8 ps
Placed standard cells                        43,272           43,357
Cell area (sign-off)                         6,244.1 um2      6,250.2 um2
Hold-buffer share (``make schedule``)        8.25%            8.34%
SLVT share                                   7.52%            7.50%
Utilization (sign-off, floorplan check)      58.9%, 58.6%     58.9%, 58.6%
Wire length                                  342,220 um       342,270 um
Router markers, DRC                          0, 0             0, 0
IR drop                                      1.43%            1.43%
Power (TT, workload)                         186.05 mW        186.08 mW
clk_core skew SS / FF, insertion SS          33.1 / 31.7,     33.1 / 31.7,
                                             239.9 ps         239.9 ps
Schedule worst error                         14.6 ps          14.6 ps
============================================ ================ ================

The clock trees come before the repair stage, so every tree figure is
unchanged. The bench, coverage and mutant figures equal those of signoff-6:
mutants 30 of 30 over all modules (12 and 18 set aside by rule and redrawn)
and 19 of 20 in control logic, with survivor 104.
