Power
=====

Where release 1.4's power goes on the workload, what each recovery measure
is expected to save, and what it saved in release 1.5. Release 1.4 is the
1 GHz grade as signed off in run signoff-12; release 1.5 is the same grade's
function laid out anew for lower power.

Where the power goes
--------------------

Source: run signoff-12's power report for ``ire_1g_eco2`` (``report.json``
and ``power/instances.tsv``), and the per-instance power of
``flow/power_breakdown.tcl`` on release 1.4's final DEF with the sign-off's
extraction and the sign-off's workload activity (``test=workload
+period_ns=1.0``), at TT, the sign-off's power corner, and at SS (0.63 V,
100 C) for leakage. ``scripts/power_breakdown.py`` turns both into the
tables of ``doc/power_1.4.rst`` (generated; ``make power-breakdown-1.4``,
run pb-1.4). The instance tables sum to 137.85 mW against the sign-off's
137.99 mW (its 205.91 mW less the 67.92 mW that the limits fix for the
macros and the sign-off adds to its macro figure); the 0.14 mW between them
is mostly the macros' output switching, which the sign-off's own table
gives and this one does not.

============================== ========== ==========================================
Part                           mW at TT   Note
============================== ========== ==========================================
Macros, fixed figure           67.92      set by the limits for static drop; no
                                          layout or RTL change moves it
Macros, clock pins             110.46     20 register files at 5.39 mW and the group
                                          table at 2.69 mW: 1.345 pJ at each edge of
                                          each clock pin, every cycle, though the
                                          workload reads or writes a bank in 18 to 24%
                                          of cycles (the group table in 77%)
Macros, leakage                2.71       128.9 uW each in their Liberty, the same
                                          at every corner and in every state
Registers                      9.22       4.43 of it the clock pins of 7,591
                                          flip-flops
Logic                          6.71
Clock trees and gates          4.52       clk_core 3.60 and its 45 gates 0.39,
                                          clk_pkt 0.51, hclk 0.02
Repair buffers                 2.38
Port buffers                   0.94
Hold buffers                   0.85       3,542 cells
Spares                         0.09       816 cells, all free
============================== ========== ==========================================

Leakage is 2.802 mW at TT, and 96.6% of it (2.707 mW) is the macros' fixed
figure. The standard cells leak 0.095 mW at TT (LVT 0.045, SLVT 0.050,
although SLVT is 12.6% of the logic cells) and 0.74 mW at SS from the same
activity (LVT 0.44, SLVT 0.30), 7.8 times as much.

By unit, the accumulator holds 91.5 mW and the slot table 22.6 mW, nearly
all of it their macros' clock pins; the eight accumulator lanes take 1.06 to
1.18 mW each, two thirds of it in their adders' logic. ``doc/power_1.4.rst``
gives every unit, each clock's tree, the registers of each unit with their
clock pins apart, the lanes, the macros by table and leakage by threshold
voltage at both corners.

What the bounds ask
-------------------

Release 1.5's goals are ``power_mw`` at most 195.6 (5% below release 1.4's
205.9) and ``leakage_power_mw`` at most 2.764 mW.

The leakage bound was first written as 60% of release 1.4's total leakage,
1.681 mW of 2.802 mW in run signoff-12. That bound could not be met by any
layout of this design, because the macros' own leakage, 2.707 mW, is fixed
by their Liberty at 128.9 uW each in every state and at every corner, and is
above 1.681 mW by itself. Release 1.5's first release run failed on it
(run release-1.5). A layout controls only the standard cells' share, so the
bound is restated against that share: the macros' 2.707 mW plus 60% of
release 1.4's standard-cell leakage (2.802 - 2.707 = 0.095 mW), which gives
2.707 + 0.057 = 2.764 mW. The standard cells' own leakage at TT and at SS
is reported beside the total in every table of this document and of the
release notes.

Measures, each with its expected saving
---------------------------------------

Each figure below was written from the breakdown before the measure was
tried. What each measure saved is in "What each measure saved" below.

1. **Gate each macro port's clock by its own enable** (RTL patch set
   ``eco/lp/rtl.patch`` on top of ECO 2's). The cause is the macros' clock
   pins, 110.5 mW, clocked in every cycle. Each register file's read clock
   is gated by its read enable and its write clock by its write enable, the
   group table's clock by its chip enable, with the kit's integrated clock
   gate (``ire_clock_gate``, an ICGx2 whose test enable is ``scan_en``, so
   that shift mode clocks every macro as before). The macro models hold
   their read data and their words between edges of their own port, so an
   edge without its enable changes nothing: the gate changes no function.
   Expected: the clock pins' power falls to the workload's share of enabled
   cycles, saving 70.1 mW in the accumulator banks, 16.7 mW in the slot
   table and 0.6 mW in the group table, less about 0.4 mW for 41 gates
   clocked every cycle: **about 87 mW**, to about 119 mW in all. The gates
   go beside each macro's clock pins, below the macro's own tuned clock
   buffer, so that the skew schedule is still met at the macro's pins: the
   clock-tree stage hangs each gate's clock pin on the macro's buffer and
   tunes the branch for the latency at the macro itself.

   As built: an ICGx2 placed by its enable's logic left the macros 80 ps
   late against the schedule, so the clock-tree stage puts each gate beside
   its pin as an ICGx8DC, and gives the register tree one more stage at its
   root (a BUFx16f), since the gate is a stage more on each macro's branch
   (run lp-layout-1). Each gate then costs more than an ICGx2: its clock pin
   loads 6.2 fF against 2.3 fF and takes about 2.5 times the energy at each
   edge. The gates' enables are timed by their clock-gating checks, which
   ask about 90 ps of setup at SS, against 50 ps at the macro's own enable
   pin, and the gate's clock runs 35 to 37 ps ahead of the macro's.

2. **Power recovery in the clock-tree stage, whatever its setup repair
   finds.** The stage's repair gives spare setup slack to power and area
   only where setup missed; release 1.2 happened to miss and got 5.35%
   SLVT, release 1.3 did not and kept 12.56%. The stage now runs the
   recovery after setup repair in every case, with the stage's 10 ps setup
   margin kept, and may choose RVT, which the layout now reads beside LVT
   and SLVT. Expected: SLVT share to near release 1.2's 5%; leakage of the
   standard cells down by 30 to 50% (about 0.03 to 0.05 mW at TT, 0.2 to
   0.35 mW at SS); a few tenths of a mW of dynamic power from smaller
   cells.

3. **Threshold voltage by slack on the routed layout** (the routed repair
   stage, as a scripted step). With the extraction, cells with setup slack
   to spare take a flavor of lower leakage in place, footprint and wires
   unchanged, keeping a 15 ps setup margin at SS. Hold only gains where a
   data path slows; the clock tree, the macros' branch and the spares are
   left as they are, and the stage's repair rounds that follow mend any
   miss. Expected: SLVT share well under 6%, and most of the logic RVT
   where slack allows; standard-cell leakage down by half or more from 1.4
   (to about 0.04 mW at TT, 0.3 mW at SS).

   As built: the router's own recovery on the extracted layout changes size
   as well as flavor, so the stage routes the changed cells again as a
   round's edits (3,199 cells took another flavor and 1,105 another size,
   10,326 nets routed again). It weighs dynamic power too, and left 9.55% of
   the cells SLVT. A scripted step then chooses each logic cell's flavor by
   its slack, SLVT to LVT and then LVT to RVT, wherever the 15 ps margin
   holds, in place, with registers, clock gates and the clock tree left as
   they are (2,227 cells SLVT to LVT, 2,753 LVT to RVT; runs lp-layout-2 and
   lp-layout-3).

4. **Clock gates on registers that load under an enable** (by synthesis).
   The registers' clock pins take 4.43 mW, 0.58 uW each, and most of the
   registers that load under an enable are behind the RTL's own gates
   already. 614 registers still load through a multiplexer (0.55 mW of
   clock pins), most of them configuration and counter registers of the
   engine registers, the timeout scanner and the bus slave. A synthesis of
   release 1.5's sources with clock gating on (run lp-cg-1, ICGx2 cells,
   four bits at least) put in 69 gates over 710 bits. Their bits' clock
   pins take about 0.41 mW; the 69 gates, clocked every cycle, take about
   0.2 mW of their own, and their enables would be timed by clock-gating
   checks at SS and FF and their leaves balanced against the schedule.
   Expected: **at most about 0.2 mW**. Not taken for this release, since it
   saves a tenth of a percent and adds 69 gated leaves to the tree; listed
   as open.
5. **The clock trees' own power** (levels, buffer sizes, leaf fanout) and
   **hold with fewer buffers** (hold buffers 0.85 mW): expected under
   1 mW together; not tried for this release, and listed.

Equivalence across the gates
----------------------------

The sign-off's ``equiv`` and ``rtl`` checks compare each macro's inputs,
its clock pins too. Gates added below the RTL, by synthesis or by the
layout, fail there: a trial that added the 41 gates to release 1.4's routed
netlist and left the RTL as it was failed ``equiv`` on exactly those 41 clock
pins (run lp-equiv-1). So the gates are in the RTL (release 1.5's RTL is
release 1.4's with ``eco/lp/rtl.patch``), and the sign-off proves the final
netlist equal to that RTL. That release 1.5's RTL has release 1.4's
function rests on three things. The macro models change nothing at an edge
of a port whose enable is low, so a gated edge is a lost edge of no effect.
The gate must sample the enable that the macro samples, which the gates'
clock-gating checks at SS and FF hold. A read and a write of one address at
one edge still return the old word, since both clocks of a register file
come from gates beside each other and the Liberty orders neither, as with
one buffer in release 1.4. ``make lp-gate-proof`` proves each gated wrapper
equal to the released one through the macro models by k-induction, with
the memory words and read data as the invariant, the test enable free and
the gate's latch in any start state, and refutes three broken copies.
``make lp-check-gates`` holds the routed netlist to the wrapper: each macro
clock pin behind a gate of its own, enabled by the macro's own enable,
opened by ``scan_en`` and clocked by ``clk_core``, which no simulation can
see, since an open gate changes no function. The bench runs unchanged on
both releases' RTL.

What each measure saved
-----------------------

Release 1.5 against release 1.4 on the same workload, from the sign-off's
power reports and the breakdowns of ``doc/power_1.4.rst`` and
``doc/power_1.5.rst``, in mW at TT. Release 1.4's figures are from run
signoff-12. Release 1.5 was built twice: first in run signoff-13, and again
with the full adder barred in synthesis, the input port buffers kept on
their pins, the unloaded root buffer removed and the spare clusters anchored
by their reach (run lp-layout-4), signed off in run signoff-lp-2 and built
again from a clean checkout in run signoff-14. Release 1.5 is a new layout,
so the measures that act on the logic (2 and 3) show only together, with
the new placement and trees.

==================================== ============ ============ ============ ============
Part                                 Release 1.4  First build  Release 1.5  Saved
                                                  (signoff-13) (rebuilt)
==================================== ============ ============ ============ ============
Power on the workload                205.91       117.08       117.08       88.83
Macros, clock pins and internal      110.46       23.14        23.14        87.32
Macro clock gates (41, new)          --           0.18         0.18         -0.18
Registers                            9.22         8.94         8.79         0.43
Logic                                6.71         6.24         6.30         0.41
Clock trees and the RTL's gates      4.52         3.95         3.85         0.67
Repair, port and hold buffers        4.16         3.79         3.96         0.20
Leakage, all, at TT                  2.802        2.743        2.737        0.065
Leakage, standard cells, at TT       0.095        0.035        0.030        0.065
Leakage, standard cells, at SS       0.74         0.29         0.26         0.48
==================================== ============ ============ ============ ============

Measure 1 saved 87.1 mW net, as expected: the register files' ports now
clock in 18 to 24% of cycles and the group table in 77%. Measures 2 and 3
with the rebuilt layout saved 1.7 mW of dynamic power and 68% of the
standard cells' leakage (65% at SS), and took the SLVT share from 12.56% to
3.58% (RVT 76.0%, run signoff-lp-2). The power bound of 195.6 mW is met
with 78.5 mW to spare, and the leakage bound of 2.764 mW with 0.027 mW:
release 1.5 leaks 2.737 mW in all, 2.707 mW of it in the macros. The first
build leaked 2.743 mW and missed the first bound of 1.681 mW (run
release-1.5).
