signoff-5: make signoff from a clean checkout, SIGNOFF PASS
===========================================================

A fresh clone of commit 37c890d, beside the project's other folders so that
the sign-off command compares the locked limits, ran one ``make signoff``
with an empty build folder. It rebuilt synthesis, the layout and every
hand-off view, ran the sign-off command whole, then the project's own
checks, ``make schedule`` and the floorplan check, and ended with exit status
0 after 31 min 56 s. The sign-off run ended

    SIGNOFF PASS ire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the run, in the order printed:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  crossings    8 of 8 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  slack        42 of 42 items passed, 369 s
    PASS  bench        17 of 17 items passed, 680 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6244 ... power_mw=186.05 period_ns=1.111 setup_slack_ns=0.069827 hold_slack_ns=0.002083

Between signoff-4 and this run only the testbench and the documents changed,
so the layout is the same, and every layout figure equals that of
signoff-4. What changed:

===================== ============================= =============================
Item                  signoff-4 (101e5e0)           signoff-5 (37c890d)
===================== ============================= =============================
lock                  not applicable, outside the   PASS 2 of 2
                      project's parent folder
Mutants, all modules  100%, 30 of 30                96.7%, 29 of 30
Mutants, control      90%, 18 of 20                 95%, 19 of 20
Bench runs            12, 8 lanes                   12 at 8 lanes, and 11 at 4
                                                    lanes in ``make test``
===================== ============================= =============================

Both runs drew the same mutants, except that signoff-4 set number 18 aside
and drew number 33 in its place. The new expiry-spacing step of the
``core_reset`` run now catches the bank-3 pointer rewind of the timeout
scanner, which survived in signoff-4. Survivor 18 of the module draw, a lost
reset of one lane's L2 valid bit, was set aside in signoff-4 and left
undecided by the proof in this run. Every reset that the synchronizer
produces lasts at least two cycles, and the bit takes the cleared U-stage
valid in the second, so no port can show it. Survivor 104, the reload of
the register crossing's write data in every cycle, is described in the
README's open items.

The floorplan stage sized the core from the rebuilt netlist:

    floorplan: standard cells       32579 cells      4728.4 um2
    floorplan: macros                  21            5705.7 um2
    floorplan: core at 52%                         20065.6 um2
    floorplan: core snapped      162.864 x 125.280 um, aspect 1.300, utilization 51.1%

The own checks and the schedule gave the figures of signoff-4: SLVT share
7.52%, 20 of 20 chains shifted, 7 of 7 control outputs known after reset,
clk_core skew 33.1 ps at SS and 31.7 ps at FF, insertion 239.9 ps (clk_core)
and 155.7 ps (clk_pkt) at SS, worst schedule error 14.6 ps, hold buffers
8.25%, utilization 58.6% of the core in the floorplan check.
