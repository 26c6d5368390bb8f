Lyndon-IRE integration
======================

Lyndon-IRE is placed as one hard block, ``ire``, in its quadrant of the
collective switch. It is a flat ASAP7 block with a die of 167.184 by
129.600 um, 41,716 placed standard cells and 21 SRAM macros. Reduction beats
enter on the north edge from the quadrant's packet pipeline, partial results
and releases leave on the south edge, and software reaches the engine through
an AHB-Lite slave on the east edge. The neighbouring quadrant's 272-bit
egress bus crosses the block from the west edge to the east edge. The block
has three asynchronous clocks (``clk_core``, ``clk_pkt``, ``hclk``) and the
modes ``func`` and ``shift``.

This guide gives what you need to place the block in its quadrant, connect
it and close timing around it. The ports and their protocols are described
in the Lyndon-IRE interface document. Every figure below was measured on the
signed-off layout of run signoff-8, either in that run's records or on its
build, unless the text names another source. Every timing,
power and drop figure rests on the macros' typical-only timing views and is
therefore an estimate.

Release 1.1
-----------

Release 1.1 adds the register ``DROP_IRQ_MASK`` (offset 0x13C, reset 0x7F),
which chooses the drop classes that raise the dropped-beat interrupt. The
interface document gives the register and its outcome where a mask write
meets a drop. With the reset value the block behaves exactly as release 1.0.

The change was made as an engineering change on the routed layout of release
1.0, so the outline, pins, pin order, power grid, macros, clock trees and
every cell outside the change are those of release 1.0, and every view of
this guide keeps the figures of run signoff-8 unless a figure of run
signoff-9 is given beside it. The layout gains 208 cells (the new logic
of the engine registers, its seven flip-flops and 11 buffers) and loses 76,
all inside the engine registers' logic, and 531 nets were routed again.

====================================== ================ ================
Figure                                 Release 1.0      Release 1.1
                                       (signoff-8)      (signoff-9)
====================================== ================ ================
Placed standard cells                  41,716           41,848
Standard-cell area (um2)               6,136.4          6,148.2
Setup slack, func SS (ps)              +66.0            +66.0
Hold slack, func and shift FF (ps)     +9.1             +9.1
Power on the workload (mW)             186.2            186.2
Static drop, worst rail                1.43%            1.43%
Wire length (um)                       346,055          347,683
====================================== ================ ================

Two changes reach integration besides the register. Scan chain 14 grows by
the seven new flip-flops to 391 and from release 1.1 on returns its input
inverted (see Scan). The router also moved the wires of some ``pt_out``
outputs beside the change. Timed with the model check of ``make handoff``
against release 1.0's models, the layout of signoff-9 for release 1.1
differs by more than 3 ps at eleven ports at SS (``pt_out[93]`` and
ten of ``pt_out[175]`` to ``pt_out[199]``) and three at FF, by at most
13.3 ps, in the output slew of ``pt_out[93]`` at SS. Use the models of release
1.1, which the hand-off checks hold to its own block within 3 ps. The
Liberty models, SDCs and abstract of release 1.1 are written and checked as
those of release 1.0, into ``build/handoff-1.1``. Its SDCs take the same
reference pins for ``clk_core`` and ``clk_pkt``, and
``u_ahb.hrdata[2]$_SDFFE_PP0P_/CLK`` for ``hclk``.

The 1 GHz grade (release 1.2)
-----------------------------

The 1 GHz speed grade of the block has release 1.1's function and
registers, and it is laid out anew for ``clk_core`` at 1000 ps, so that it
drops into the same place in the quadrant. The sign-off of the grade holds
its ports, pins, pin order, outline and the M8, V8 and M9 wires to release
1.1's final database. The outline, pins, pin order, port budgets in
absolute time, supply straps and keep-outs over the block stay as this
guide gives them.

To use the grade, change the following.

* Clocks. ``clk_core`` runs at 1000 ps with 30 ps of setup uncertainty.
  ``clk_pkt``, ``hclk`` and the scan clocks are as before. The grade's
  ``tick_us`` and ``clk_core`` scan budgets are half the period (500 ps),
  and the register crossing and ``rst_core_n`` are bounded to 1000 ps.
* Liberty, netlist, SPEF, GDS and LEF. Take every view from
  ``build/handoff-1.2``, since every cell of the grade is placed and routed
  anew. The models' port arcs differ from the block's own timing by up to
  3.84 ps (see below).
* SDC. Take the grade's hand-off SDCs, which carry the grade's clocks and
  reference pins.
* Insertion and schedule. ``clk_core`` reaches its registers in 200.7 to
  227.2 ps at SS (mean 210.2) and 120.2 to 143.3 ps at FF (mean 129.2), and
  ``clk_pkt`` in 133.5 to 141.3 ps and 78.8 to 87.4 ps. Balance the
  quadrant's trees to these means. The macros are clocked 52 ps early at SS
  and 33 ps at FF, inside the block (the clock skew schedule document).
* Power. The grade takes 205.7 mW on the workload at 1 GHz, against
  186.2 mW, and its static drop is 1.58% on the worst rail.
* Scan. The chains are stitched anew (see Scan).

========================================== ================ ================
Figure                                     Release 1.1      Release 1.2
                                           (signoff-9)      (signoff-10)
========================================== ================ ================
``clk_core`` period                        1111 ps          1000 ps
Placed standard cells                      41,848           41,253
Standard-cell area (um2)                   6,148.2          6,105.8
Setup slack, func SS (ps)                  +66.0            +23.5
Hold slack, func and shift FF (ps)         +9.1             +3.2
Worst port, hold at FF (ps)                +10.7            +3.2
Power on the workload (mW)                 186.2            205.7
Static drop, worst rail                    1.43%            1.58%
========================================== ================ ================

The grade's worst hold path at FF is the functional path from
``scan_in[6]``, with 3.2 ps. Keep the data at that pin stable for that long
after the clock edge reaches the block's registers at their mean arrival,
and allow for the chip level's flat timing, which can read it some
picoseconds worse.

The hand-off check of the grade's timing models finds their port arcs up
to 3.84 ps from the block's own timing at SS and 3.52 ps at FF, against a
tolerance of 3 ps, in both modes. The cause is not found. The grade's
``clk_core`` pin loads 13.7 fF, against 8.5 fF in release 1.1, because both
the register tree's root and the macro trunks' root hang on it. Time the
clock-to-output and setup arcs of release 1.2 with 4 ps of margin, or time
the block flat from its netlist and SPEF. Run g1-lib-1 later found the
cause, the check's driver on the long wire from the pin to the roots, which
release 1.3 removes.

Release 1.3 (1 GHz grade with spare cells)
------------------------------------------

Release 1.3 is the 1 GHz grade laid out again with spare cells, so that a
later change of a few tens of gates and a few flip-flops can be made in
the metal and via layers alone. Its function, registers, constraints,
outline, pins and supply straps are those of release 1.2, and it replaces
release 1.2 wherever that was used. Take every view from
``build/handoff-1.3``.

What changes against release 1.2:

* Clock pins. Each clock pin now drives one BUFx12f beside it, which drives
  the tree's roots. The pin loads one cell over a short wire, and the
  timing models' port arcs now agree with the block's own timing within
  1.5 ps, so release 1.2's advice of 4 ps of margin no longer applies.
  ``clk_core`` reaches its registers in 210.4 to 229.1 ps at SS (mean
  219.1) and 129.0 to 145.5 ps at FF (mean 137.9), and ``clk_pkt`` in
  137.2 to 146.1 ps and 84.7 to 94.2 ps, on the layout's own extraction.
  Balance the quadrant's trees to these means.
* Port hold. The routed repair now gives every input port at least 12 ps
  of hold at FF by the sign-off's own timing (+12.5 ps at worst, on
  ``in_header[17]``), against +3.2 ps in release 1.2.
* Spare cells, below, and their table ``spare_cells.txt`` in the hand-off
  set.

========================================== ================ ================
Figure                                     Release 1.2      Release 1.3
                                           (signoff-10)     (signoff-11)
========================================== ================ ================
Placed standard cells                      41,253           41,851, of them
                                                            816 spares
Standard-cell area (um2)                   6,105.8          6,170.4
Setup slack, func SS (ps)                  +23.5            +61.1
Hold slack, func and shift FF (ps)         +3.2             +9.0
Worst port, hold at FF (ps)                +3.2             +12.5
Power on the workload (mW)                 205.7            205.9
Static drop, worst rail                    1.58%            1.59%
========================================== ================ ================

Spare cells
~~~~~~~~~~~

The block holds 34 spare groups of 24 cells, 816 cells in all. Each group
has four inverters (INVx1, INVx3), two BUFx2, two NAND2x1, two NOR2x1, one
AND2x2, two OR2x2, one AOI22x1, one OAI22x1, two AO22x1 for use as
multiplexers (the kit has no multiplexer cell), one AO32x1, one OA22x2, one
XOR2x1, two scan flip-flops (SDFHx1), a spare TIEHIx1 and the TIELOx1 that
ties the group. Every input is tied low by the group's own TIELOx1
(``spare_REGION_N_tie``), the flip-flops' D, SI and SE included, and every
output is open. The spare flip-flops are clocked by ``clk_core`` leaves and
sit on no scan chain. All spare cells are fixed in place.

================ ====== ============================================= =================
Region           Groups Where                                         Near
================ ====== ============================================= =================
``registers``    6      East, around (146, 101) um                    Engine registers
``crossing``     2      East, around (152, 86) um                     Register crossing
``merge``        4      South band, around (80, 5) um                 Egress registers,
                                                                      merge grant
``slot``         3      North band, around (89, 119) um               Slot control
``timeout``      3      North band, around (74, 122) um               Timeout scanner
``spread``       16     The free core, each as far from the others as Any logic near
                        it can be
================ ====== ============================================= =================

``spare_cells.txt`` gives each spare's instance, function, cell, place and
region. No spare stands in the accumulator's tile channels, the
pass-through strips or a macro's halo. A change in metal alone can use any
spare by cutting its inputs from the tie net and wiring its output to its
loads. A spare flip-flop that joins another clock has its clock pin moved
to a leaf of that clock, and one that must be tested is linked into a scan
chain by the same change. Near the register port, the eight groups of the
``registers`` and ``crossing`` regions hold 16 flip-flops and 24 gates that
serve as multiplexers. On the routed layout a spare gate beside its load
costs about 20 ps at SS, and about 1.5 ps more for each um of wire to it.
The specification's section on spare cells gives what such a change can
and can't cover.

Release 1.4 (drop cause, 1 GHz grade)
-------------------------------------

Release 1.4 is release 1.3 with engineering change 2, the read-only
register ``DROP_CAUSE`` (offset 0x154, reset 0), which tells software what
raised the dropped-beat interrupt without reading the seven ``DROP_*``
counters. The interface document gives the register. It exists in releases
1.4 to 1.6, 1.8 and 1.9; releases 1.0 to 1.3 and 1.7 read 0 at 0x154.
Software that uses it must know which block it runs on, for example from the
release of the chip.

The change was made in the metal and via layers of release 1.3's routed
layout, on 29 of its spare cells. Every cell, its place and the fill are
release 1.3's, and so are the ports, pins, pin order, outline, clock tree
and every layer from V4 up, M8 and M9 with the supply straps included. The
masks that differ are M1, V1, M2, V2, M3, V3 and M4 (``make eco2-masks``).
Take every view from ``build/handoff-1.4``. What changes for the chip:

* Nothing at the block's edge. Pins, abstract, supply straps and the
  quadrant's keep-outs are release 1.3's. Every port's slack moves by at
  most 0.9 ps at SS and 0.4 ps at FF against run signoff-11, by equal and
  opposite amounts at inputs and outputs, as when the port budgets'
  reference register changes. The worst port hold at FF is +12.1 ps
  (``in_header[17]``).
* Scan. Chain 16 grows from 385 to 389 flip-flops, which keeps it inverting
  (see Scan). Write the test patterns from release 1.4's netlist.
* Spares. 29 spares are used, all of them in the ``registers`` and
  ``crossing`` regions, and ``spare_cells.txt`` marks them.

========================================== ================ ================
Figure                                     Release 1.3      Release 1.4
                                           (signoff-11)     (signoff-12)
========================================== ================ ================
Placed standard cells                      41,851           41,851, 29 spares
                                                            used
Setup slack, func SS (ps)                  +61.1            +61.1
Hold slack, func and shift FF (ps)         +9.0             +9.0
Worst port, hold at FF (ps)                +12.5            +12.1
Power on the workload (mW)                 205.9            205.9
Static drop, worst rail                    1.59%            1.59%
========================================== ================ ================

The spares that remain, by region:

================ =========================== =============================
Region           Used                        Free
================ =========================== =============================
``registers``    25 in groups 1, 2, 4 and 5  119 (groups 0 and 3 whole)
``crossing``     4 in group 0                44
``merge``        none                        96
``slot``         none                        72
``timeout``      none                        72
``spread``       none                        384
================ =========================== =============================

The ``registers`` region keeps 8 free flip-flops (groups 0, 3, 4 and 5) and
the ``crossing`` region 4. Beside the engine registers' interrupt logic,
group 2 has no free flip-flop, AO22 or NAND2 left, and group 1 no free
flip-flop.

Release 1.5 (low power, 1 GHz grade)
------------------------------------

Release 1.5 has release 1.4's function, ``DROP_CAUSE`` included, laid out
anew at 1 GHz for lower power. Each macro port's clock is gated by the
port's own enable, so a register file clocks its read port only in the
cycles that it reads and its write port only in those that it writes, and
the group table only in the cycles that it is used. The logic cells take
the threshold voltage that their slack allows, most of them RVT. Software
sees no difference. Take every view from ``build/handoff-1.5``.

What changes for the chip:

* Power and drop. The block takes 117.1 mW on the workload against 205.9
  mW, 67.9 mW of it the macros' fixed figure of the limits, and the worst
  static drop is 1.26% against 1.59%, on release 1.4's straps. It leaks
  2.737 mW at TT, 2.707 mW of it in the macros.
* Timing models. New Liberty models, SPEF and SDCs, written from release
  1.5's layout. The register tree's insertion at SS is 244.7 ps on
  ``clk_core`` against 229.1 ps, since the tree has one more stage at its
  root, so rebalance the chip's ``clk_core`` tree against the new models.
  The worst port hold at FF is +10.9 ps (``in_payload[183]``), against
  +12.1 ps. Every port's arcs agree with the block's own timing within
  1.10 ps at SS and 0.99 ps at FF in both modes, so no port needs a margin
  of its own.
* Pins, pin order, outline and the supply straps on M8 and M9 are release
  1.4's, which the sign-off's frozen check compares.
* Scan. The chains are stitched anew (see Scan). Write the test patterns
  from release 1.5's netlist. In shift mode ``scan_en`` opens every macro
  clock gate, as every register's.
* Spares. All 816 spare cells are free, in release 1.3's groups and cluster
  regions, and ``spare_cells.txt`` lists where they stand. Each cluster
  stands where its farthest group is nearest to a register of its region,
  so the merge's cluster is beside the credit registers. The setup slack
  that a metal change can spend is smaller than in release 1.4, since the
  power recovery keeps only a 15 ps margin at SS, so time a spare-cell
  change on the release's own extraction before you plan it.

========================================== ================ ================ ================
Figure                                     Release 1.4      First build of   Release 1.5
                                           (signoff-12)     1.5 (signoff-13) (signoff-lp-2)
========================================== ================ ================ ================
Placed standard cells                      41,851           42,073           42,484
Standard-cell area (um2)                   6,170.4          6,154.3          6,192.6
Setup slack, func SS (ps)                  +61.1            +18.0            +19.4
Hold slack, func and shift FF (ps)         +9.0             +9.5             +9.4
Worst port, hold at FF (ps)                +12.1            +10.6            +10.9
Power on the workload (mW)                 205.9            117.1            117.1
Leakage at TT, all (mW)                    2.80             2.74             2.74
Leakage of standard cells, TT and SS (mW)  0.095, 0.74      0.035, 0.29      0.030, 0.26
Static drop, worst rail                    1.59%            1.26%            1.26%
Timing models, worst port against block    under 3 ps       29.1 ps          1.10 ps
========================================== ================ ================ ================

The first build of release 1.5 (run signoff-13) was not handed off. Its
models put ``in_valid``'s setup 29.1 ps (SS) and 12.7 ps (FF) later than the
block, and the notes of that build asked for 30 ps of margin on
``in_valid``. That no longer applies.

Release 1.6 (4-lane derivative, 900 MHz)
----------------------------------------

Release 1.6 is a lower-cost part for quadrants that need half the ingress
rate. It has release 1.5's function, ``DROP_CAUSE`` and the gated macro
clocks included, with ``LANES`` set to 4 and ``clk_core`` at 900 MHz, laid
out anew in an outline of its own. Take every view from
``build/handoff-1.6``.

What changes for the chip against release 1.1:

* Outline. The die is 158.976 by 123.120 um (19,573.1 um2) against 167.184
  by 129.600 um, with the core 154.656 by 118.800 um, 2.16 um inside the die
  on every side. Give the block a place of its own in the quadrant.
* Pins. The pins move with the outline (table below), on the same edge and
  layers as before, 1,323 signal pins in all. On the north and south edges
  the payload's four 64-bit groups stand over their columns in the order
  bits 0 to 63, 128 to 191, 64 to 127 and 192 to 255 from west to east, so
  the quadrant's buses cross once above the block.
* Supply straps. The block has 15 ``VSS`` and 14 ``VDD`` straps on M9,
  29 against 30, at the same width and pitch. ``VSS`` strap k (k = 0 to 14)
  is centred at x = 4.16 + 10.8 k um and ``VDD`` strap k (k = 0 to 13) at
  x = 6.76 + 10.8 k um, from y = 2.151 to 120.969 um. Placed mirrored
  about its vertical axis, the block needs ``VSS`` at X + 3.616 um and
  ``VDD`` at X + 1.016 um, modulo 10.8 um.
* Rate. The block takes one beat every second cycle on average, 115.2
  Gb/s. ``in_ready`` stays high while the ingress buffer has room, so a
  stream at the full rate meets back-pressure, and the packet pipeline
  must hold its beats while ``in_ready`` is low, as it must for release
  1.1. A beat that issues at once leaves 9 cycles after it is taken, the
  second of two beats taken back to back 10 cycles after it, and the
  latency run's worst is 11.
* Registers. The register map is release 1.5's, so ``DROP_CAUSE`` at
  0x154 holds the first drop's class, where release 1.1 reads 0.
* Timing. The port budgets are release 1.1's, from the same constraints.
  The new Liberty models agree with the block within 0.77 ps at SS and
  0.39 ps at FF on every port arc in both modes. The ``clk_core``
  registers are reached 225.3 to 248.2 ps after the pin at SS, against
  207.9 to 234.6 ps, so rebalance the chip's ``clk_core`` tree against the
  new models. The worst port hold at FF is +12.8 ps (``hwdata[19]``).
* Scan. The chains hold 344 or 345 ``clk_core`` flops each (see Scan).
  Write the test patterns from release 1.6's netlist.
* No spare cells. A later change of the derivative is laid out anew.

========================================== ================ ================ ================
Figure                                     Release 1.1      Release 1.5      Release 1.6
                                           (signoff-9)      (signoff-lp-2)   (lanes4-layout-1)
========================================== ================ ================ ================
Die area (um2)                             21,667           21,667           19,573
Placed standard cells                      41,848           42,484           30,926
Standard-cell area (um2)                   6,148.2          6,192.6          4,869.4
Setup slack, func SS (ps)                  +66.0            +19.4            +23.0
Hold slack, func and shift FF (ps)         +9.1             +9.4             +9.5
Worst port, hold at FF (ps)                +10.7            +10.9            +12.8
Power on the workload (mW)                 186.2            117.1            90.8
Leakage of standard cells, TT and SS (mW)  0.066, not        0.030, 0.26      0.018, 0.16
                                           measured
Static drop, worst rail                    1.43%            1.26%            1.06%
Timing models, worst port against block    under 3 ps       1.10 ps          0.77 ps
========================================== ================ ================ ================

Release 1.5 runs ``clk_core`` at 1 GHz, so its power is not that of the
same clock. Release 1.1's standard-cell leakage at TT comes from run
signoff-13.

========================================== ===== ======== ==============================
Ports of release 1.6                       Edge  Clock    Place (um)
========================================== ===== ======== ==============================
``in_payload``                             north clk_core 17.964 to 141.200, four groups
                                                          of 64 bits above the channels
``in_valid``, ``in_ready``, ``in_header``  north clk_core 57.372 to 99.792
``tick_us``, ``clk_core``, ``rst_core_n``  north clk_core 100.476 to 101.772
``eg_payload``                             south clk_core 17.964 to 141.200, four groups
                                                          of 64 bits below the channels
``eg_valid``, ``eg_header``, ``eg_credit`` south clk_core 57.372 to 101.776
``scan_en``, ``scan_in``, ``scan_out``     south by chain 2.940 to 156.108
``pt_in``                                  west  clk_pkt  2.364 to 120.720
``clk_pkt``, ``rst_pkt_n``                 west  clk_pkt  61.356 and 61.776
``pt_out``                                 east  clk_pkt  37.932 to 120.784
``hclk``, ``hresetn``, AHB-Lite, ``irq``   east  hclk     2.364 to 37.596
========================================== ===== ======== ==============================

The pins were read from the routed DEF of run lanes4-layout-1. Neighbouring
payload pins stand 0.173 um apart, the header pins 0.65 um.

Releases 1.7, 1.8 and 1.9 (write order)
---------------------------------------

Releases 1.7, 1.8 and 1.9 replace releases 1.1, 1.5 and 1.6 with the same
function, register map, outline, pins, pin order and supply straps on M8
and M9, which each sign-off's frozen check compares with the release that
it replaces. Place each in its predecessor's place and take every view
from ``build/handoff-1.7``, ``build/handoff-1.8`` or ``build/handoff-1.9``.

What changes for the chip:

* Register writes and held beats. A ``GROUP_CMD`` write, a
  ``DROP_IRQ_MASK`` write or a clear of ``INT_STATUS`` bit 1 now meets
  every beat by the cycle in which the ingress accepted it, however long
  the beat waits behind withheld egress credits (interface document, Where
  requests meet). No register response waits for the ingress or the
  egress, so a stalled egress partner never stalls the register bus.
  Software that relied on the old outcome for a held beat sees the
  interface's.
* Timing models, SPEF and SDCs are new, written from each release's own
  layout. Release 1.8's ``clk_core`` registers are reached at 268.9 to
  292.0 ps at SS, against 237.0 to 251.7 ps in release 1.5, so rebalance the
  chip's ``clk_core`` tree against its models. Releases 1.7 and 1.9 stay
  within 12 ps of their predecessors (218.1 to 246.0 ps and 224.3 to
  245.4 ps at SS).
* Scan. The chains are stitched anew and hold about 120 flops more (see
  Scan). Write the test patterns from each release's own netlist.
* Spares. Release 1.8 keeps release 1.5's 816 spare cells, all free, in
  their groups and cluster regions, and ``spare_cells.txt`` in its set lists
  where they stand.

========================================== ================ ================ ================
Figure                                     Release 1.7      Release 1.8      Release 1.9
                                           (order-layout-1) (order-layout-1) (order-layout-1)
========================================== ================ ================ ================
Die area (um2)                             21,667           21,667           19,573
Placed standard cells                      41,801           42,947           32,553
Standard-cell area (um2)                   6,172.4          6,315.9          5,012.1
Setup slack, func SS (ps)                  +45.1            +18.8            +23.6
Hold slack, func and shift FF (ps)         +8.7             +9.4             +9.2
Power on the workload (mW)                 186.0            117.7            91.1
Leakage at TT, all (mW)                    2.767            2.743            2.725
Static drop, worst rail                    1.43%            1.26%            1.07%
Timing models, worst port against block    2.36 ps          1.55 ps          0.74 ps
========================================== ================ ================ ================

Release 1.8 runs ``clk_core`` at 1 GHz, so its power is not that of the same
clock as the others.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - How it is made
   * - GDS
     - The routed DEF is streamed by KLayout with the kit's layer map, and the
       kit's standard-cell layouts are merged in by cell name. The kit has no
       layout for the two macro types (``fakeregfile_128x64``,
       ``fakeram7_64x28``), so their cells are empty in the GDS.
   * - LEF abstract
     - Written by the place-and-route tool from the final database. Its pins
       are those of the routed DEF. Obstructions cover the whole outline on
       M1 to M8, and M9 apart from a channel along each supply strap.
   * - Liberty
     - One timing model of the extracted block for each mode (``func``,
       ``shift``) and corner (SS, FF). Each is written in a session of its
       own, with only that corner's libraries loaded, because a session with
       both corners loaded gives the fast model the slow clock-to-output.
       The models are written from the mode's constraints without
       ``set_driving_cell``, which would otherwise be counted into every arc.
   * - Netlist
     - The routed Verilog netlist, with the scan chains, clock trees and
       repair buffers, written without fill and tap cells.
   * - SPEF
     - The routed layout extracted for SS and for FF with the kit's
       extraction rules, one file a corner.
   * - SDC
     - One stand-alone file for each mode, with the clocks, uncertainties,
       derates, port budgets and exceptions of the block's own constraints.
   * - Skew schedule
     - The planned macro offsets at SS and FF that the clock-tree stage
       builds and ``make schedule`` checks, with the achieved figures in
       doc/skew_schedule.rst.

``make handoff`` builds ``build/handoff/`` (release 1.0),
``build/handoff-1.1/`` (release 1.1), ``build/handoff-1.3/`` (release
1.3, the 1 GHz grade with spare cells, from its own constraints and
settings), ``build/handoff-1.4/`` (release 1.4) and ``build/handoff-1.5/``
(release 1.5) from committed files. Release 1.2's set is built from its own
commit, as the README says. Each holds
``ire.gds``, ``ire.lef``, ``ire.v``, ``ire_ss.spef``, ``ire_ff.spef``,
``ire_func_ss.lib``, ``ire_func_ff.lib``, ``ire_shift_ss.lib``,
``ire_shift_ff.lib``, ``ire_func.sdc``, ``ire_shift.sdc`` and
``skew_schedule.rst`` (releases 1.3 and 1.4 also ``spare_cells.txt``), and
``manifest.txt`` lists each file with the target
that made it and its SHA-256 checksum. For each release the target also runs
four checks, and writes the manifest only once all of them pass.

* Each hand-off SDC is timed against the project's constraints in a fresh
  session with the netlist and SPEF, at SS and FF. Worst setup, worst hold
  and every port's slack must agree within 3 ps without the removal of clock
  reconvergence pessimism, and no endpoint may be unconstrained. With that
  removal a port path gains the clock path that it shares with its
  reference pin, so those figures are printed and not judged. In release
  1.2 the worst setup at FF is such a port path, 3.2 ps better with the
  hand-off constraints than with the project's.
* Each Liberty model's port arcs (input setup and hold, clock to output) and
  pin limits are compared with the flat routed block at the same mode and
  corner, within 3 ps and 0.5 fF.
* The LEF abstract's pins must match the routed DEF in name, side, layer and
  place, it must obstruct M1 to M8 over the outline, its supply pins must be
  the M9 straps, and no obstruction may cover a supply pin.
* The scan table below must give each chain's domain, length and parity as
  the layout's chain list has them.

Each check is also run on a deliberately edited copy (an SDC without the
``clk_core`` reference pin, a model with one setup arc moved by 10 ps, a LEF
with one pin on another layer, the layout's own abstract that covers the
supply pins, a chain list with one flop fewer), which must fail.

The hand-off SDCs state every port delay against a named register clock pin
(``-reference_pin``), the one whose latency lies nearest the register mean at
SS and FF together. In run signoff-8 these are
``u_ingress.r_payload[165]$_DFF_P_/CLK`` for ``clk_core``,
``u_pass.west_stage[36]$_SDFF_PP0_/CLK`` for ``clk_pkt`` and
``u_ahb.hrdata[0]$_SDFFE_PP0P_/CLK`` for ``hclk``, each within 0.3 ps of its
mean at both corners. The header of each file lists them with their
latencies.

Outline and pins
----------------

The die spans (0, 0) to (167.184, 129.600) um with north at the top. The core
is 162.864 by 125.280 um, set 2.16 um inside the die on every side. All 1,323
signal pins lie on the die edge and reach 0.3 um into the block. Each is as
wide as its layer's minimum wire (0.024 um on M4 and M5, 0.032 um on M6 and
M7), and the pins of an edge alternate between its two layers.

The pins below were counted in the routed DEF and the LEF abstract of run
signoff-8, which agree pin for pin. A place along the edge is the x
coordinate on the north and south edges and the y coordinate on the west and
east edges.

======== ====== ====== ====== ====== ===== ===================================
Edge     M4     M5     M6     M7     Total Ports
======== ====== ====== ====== ====== ===== ===================================
North    --     163    --     162    325   Ingress, ``tick_us``, ``clk_core``,
                                           ``rst_core_n``
South    --     182    --     181    363   Egress, scan
West     137    --     137    --     274   ``pt_in``, ``clk_pkt``,
                                           ``rst_pkt_n``
East     181    --     180    --     361   ``pt_out``, register port, ``irq``
All      318    345    317    343    1,323
======== ====== ====== ====== ====== ===== ===================================

========================================== ===== ======== ==============================
Ports                                      Edge  Clock    Place (um)
========================================== ===== ======== ==============================
``in_payload``                             north clk_core 19.740 to 147.600, four groups
                                                          of 64 bits above the channels
``in_valid``, ``in_ready``, ``in_header``  north clk_core 75.276 to 91.280
``tick_us``, ``clk_core``, ``rst_core_n``  north clk_core 91.548 to 92.028
``eg_payload``                             south clk_core 19.740 to 147.600, four groups
                                                          of 64 bits below the channels
``eg_valid``, ``eg_header``, ``eg_credit`` south clk_core 75.276 to 92.048
``scan_en``, ``scan_in``, ``scan_out``     south by chain 3.036 to 164.220, four groups
                                                          between and beside the payload
``pt_in``                                  west  clk_pkt  2.412 to 127.184
``clk_pkt``, ``rst_pkt_n``                 west  clk_pkt  64.572 and 65.040
``pt_out``                                 east  clk_pkt  39.900 to 127.248
``hclk``, ``hresetn``, AHB-Lite, ``irq``   east  hclk     2.364 to 39.516
========================================== ===== ======== ==============================

Each chain's ``scan_in`` and ``scan_out`` stand side by side, and
``clk_pkt`` and ``rst_pkt_n`` lie between ``pt_in[135]`` and ``pt_in[136]``.
Neighbouring pins are about 0.3 um apart on the north and south edges,
0.46 um on the west edge and 0.33 um on the east edge.

Port budgets
------------

The budgets are those of the functional constraints (constraints/ire_func.sdc),
which keep to the specification's limits in signoff/ire.limits.toml. An input
budget is the delay from the clock edge to the pin that your logic may use,
and an output budget is the delay after the pin that your logic needs up to
its own register. Both count from the mean clock arrival at the block's
registers, not from the clock pin. Every minimum delay is 0. The constraints
drive every input with a ``BUFx4_ASAP7_75t_L`` and load every output with
5 fF.

============================================ ======== ========== ===========
Ports                                        Clock    Input (ps) Output (ps)
============================================ ======== ========== ===========
``in_valid``, ``in_header``, ``in_payload``  clk_core 450        --
``in_ready``                                 clk_core --         450
``eg_valid``, ``eg_header``, ``eg_payload``  clk_core --         500
``eg_credit``                                clk_core 500        --
``tick_us``                                  clk_core 555.5      --
``pt_in``                                    clk_pkt  475        --
``pt_out``                                   clk_pkt  --         475
AHB-Lite inputs                              hclk     2000       --
AHB-Lite outputs, ``irq``                    hclk     --         2000
``scan_in``, ``scan_out``, chains 0 to 17    clk_core 555.5      555.5
``scan_in[18]``, ``scan_out[18]``            clk_pkt  476        476
``scan_in[19]``, ``scan_out[19]``            hclk     2000       2000
============================================ ======== ========== ===========

In ``shift`` every port has 4000 ps in and out against the 10,000 ps test
period. The reset pins are timed to no clock. Each is bounded to one period of
its own domain (1111, 952 and 4000 ps) without clock latency, and has no hold
check.

Every port except ``hreadyout`` is registered inside the block. Because the
minimum budgets are 0, data at an input must not change before the clock
edge reaches the block's registers at their mean arrival. The routed repair
gives every path from an input port 12 ps of hold slack at FF in its own
extraction, and sign-off read +10.7 ps at the worst port (``pt_in[202]``,
``func`` at FF) in run signoff-8.

Clocks
------

======== ========= ========= =========== ============ =========
Clock    Pin edge  Period    Setup unc.  Registers    Shift
======== ========= ========= =========== ============ =========
clk_core north     1111 ps   33.3 ps     6,921        10,000 ps
clk_pkt  west      952 ps    28.6 ps     548          10,000 ps
hclk     east      4000 ps   120 ps      115          10,000 ps
======== ========= ========= =========== ============ =========

The clocks are asynchronous to each other. Hold uncertainty is 8 ps on every
clock, and setup uncertainty is 300 ps in ``shift``. Each clock has its own
tree inside the block. The figures below were measured by ``make schedule``
on the routed and extracted layout of run signoff-8, from the clock pin to
the register clock pins, each pin midway between its early and late arrival.

======== =========================== =========================== ===========
Clock    Insertion at SS (ps)        Insertion at FF (ps)        Skew SS/FF
======== =========================== =========================== ===========
clk_core 207.9 to 234.6, mean 217.8  118.9 to 148.9, mean 131.5  26.8 / 30.0
clk_pkt  150.1 to 155.1, mean 152.3  86.0 to 92.7, mean 89.1     5.0 / 6.7
hclk     82.4 to 84.5, mean 83.2     47.9 to 51.0, mean 49.0     2.2 / 3.1
======== =========================== =========================== ===========

The specification allows at most 350 ps of insertion on ``clk_core`` and
``clk_pkt``. Balance the quadrant's trees so that the register mean arrival
inside the block lines up with that of the logic it talks to, since the port
budgets count from that mean, and check the balance at both corners. The
Liberty models carry the block's insertion as minimum and maximum clock-tree
paths on each clock pin.

Macro schedule
~~~~~~~~~~~~~~

Inside the block the 21 macros are clocked ahead of the ``clk_core``
registers, so that their 218 ps access starts earlier in the cycle and their
50 ps input hold at FF is met without buffer chains. An offset is the register
mean less the mean of the group's macro clock pins. The schedule is internal
and asks nothing of you. The figures below were measured by
``make schedule`` in run signoff-8, as the Achieved figures section of the
clock skew schedule document gives them.

=========== ========================== ======= ========= ======= =========
Group       Macros                     SS plan SS routed FF plan FF routed
=========== ========================== ======= ========= ======= =========
accumulator 16 ``fakeregfile_128x64``  60.0    58.9      35.0    33.6
slot        4 ``fakeregfile_128x64``   60.0    52.6      35.0    35.2
group       1 ``fakeram7_64x28``       60.0    66.4      35.0    36.2
=========== ========================== ======= ========= ======= =========

Offsets are in ps early. Each group must land within 15 ps of its plan at both
corners. The slot group is the farthest from its plan, 7.4 ps late at SS.
Single macros spread around their group's mean. In run signoff-8 banks 0
and 2 of the slot table lay 15.2 ps late against the SS plan, the farthest
of all 21. The Achieved figures by macro section of the clock skew schedule
document lists every macro at both corners.

Resets
------

Each domain has its own active-low reset pin. The pin is asserted
asynchronously into a two-stage synchronizer, and two further registers align
both edges to the clock. A domain therefore enters reset two or three cycles
after its pin falls and leaves it four or five cycles after the pin rises.
Hold each reset low for at least its minimum length with every clock running.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 67

   * - Reset
     - Edge
     - Minimum
     - Effect of this reset alone
   * - ``rst_core_n``
     - north
     - 80 ns
     - Clears the engine, drops every slot, empties the egress queue,
       restores the 16 egress credits and clears the engine registers and
       counters. The engine then sweeps the group and slot tables to zero in
       128 cycles, with ``in_ready`` low. ``STATUS.core_busy`` reads 1 until
       the sweep ends, and every engine register access ends with ERROR.
       Reset the egress partner with the same pin.
   * - ``hresetn``
     - east
     - 40 ns
     - Clears the ``hclk`` registers. An engine access already in the
       register crossing takes effect at most once and its response is lost.
       The engine is not otherwise affected. Drive ``htrans`` IDLE with
       ``hready`` high while the pin is low.
   * - ``rst_pkt_n``
     - west
     - 10 ns
     - Forces both pass-through stages to zero. ``pt_out`` is all zero from
       the third ``clk_pkt`` edge after the pin falls until two cycles after
       the stages leave reset.

The reasons for the minimum lengths are given in the Resets section of the
specification.

Scan
----

Every register is on a scan chain except the first two stages of the three
reset synchronizers, which have an asynchronous reset and no scan twin. Each
chain holds registers of one clock domain. The chains are stitched by place
after the first global placement and ordered again by clock leaf once the
trees are built, so the order of the flops in a chain follows the layout and
not the RTL.

Release 1.0, counted in the routed layout of run signoff-8, whose scan shift
simulation passed on all 20 chains:

==================================== ======== ========== ======================
Chains                               Domain   Flip-flops ``scan_out`` against
                                                         ``scan_in``
==================================== ======== ========== ======================
0, 1, 3, 4, 6, 8, 9, 11, 13, 14, 16  clk_core 384        true
2, 5, 7, 10, 12, 15, 17              clk_core 385        inverted
18                                   clk_pkt  546        true
19                                   hclk     113        inverted
==================================== ======== ========== ======================

Release 1.1, counted in the routed layout of ECO 1, whose scan shift
simulation passed on all 20 chains:

==================================== ======== ========== ======================
Chains                               Domain   Flip-flops ``scan_out`` against
                                                         ``scan_in``
==================================== ======== ========== ======================
0, 1, 3, 4, 6, 8, 9, 11, 13, 16      clk_core 384        true
2, 5, 7, 10, 12, 15, 17              clk_core 385        inverted
14                                   clk_core 391        inverted
18                                   clk_pkt  546        true
19                                   hclk     113        inverted
==================================== ======== ========== ======================

ECO 1 adds the seven flip-flops of ``DROP_IRQ_MASK`` to chain 14, between
``u_regs.sent_down_count[9]`` and ``u_regs.accepted_count[10]``. The chain
grows from 384 to 391 flops and so returns its input inverted from release
1.1 on. Test patterns written for release 1.0 must change on that chain.

Release 1.2, counted in the routed layout of the 1 GHz grade, whose scan
shift simulation passed on all 20 chains:

=============================================== ======== ========== ======================
Chains                                          Domain   Flip-flops ``scan_out`` against
                                                                    ``scan_in``
=============================================== ======== ========== ======================
0, 4, 9, 13                                     clk_core 384        true
1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 14, 15, 16, 17 clk_core 385        inverted
18                                              clk_pkt  546        true
19                                              hclk     113        inverted
=============================================== ======== ========== ======================

Release 1.3, counted in the routed layout of the 1 GHz grade with spare
cells, whose scan shift simulation passed on all 20 chains, with the spare
flip-flops on no chain:

=============================================== ======== ========== ======================
Chains                                          Domain   Flip-flops ``scan_out`` against
                                                                    ``scan_in``
=============================================== ======== ========== ======================
0, 4, 9, 13                                     clk_core 384        true
1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 14, 15, 16, 17 clk_core 385        inverted
18                                              clk_pkt  546        true
19                                              hclk     113        inverted
=============================================== ======== ========== ======================

Release 1.4, counted in the routed layout of engineering change 2, whose
scan shift simulation passed on all 20 chains, with the four new
flip-flops linked into chain 16:

=========================================== ======== ========== ======================
Chains                                      Domain   Flip-flops ``scan_out`` against
                                                                ``scan_in``
=========================================== ======== ========== ======================
0, 4, 9, 13                                 clk_core 384        true
1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 14, 15, 17 clk_core 385        inverted
16                                          clk_core 389        inverted
18                                          clk_pkt  546        true
19                                          hclk     113        inverted
=========================================== ======== ========== ======================

Release 1.5, counted in the routed layout of the low-power layout, whose
scan shift simulation passed on all 20 chains, with the spare flip-flops on
no chain:

============================================================ ======== ========== ======================
Chains                                                       Domain   Flip-flops ``scan_out`` against
                                                                                 ``scan_in``
============================================================ ======== ========== ======================
0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17 clk_core 385        inverted
18                                                           clk_pkt  546        true
19                                                           hclk     113        inverted
============================================================ ======== ========== ======================

Release 1.6, counted in the routed layout of the 4-lane derivative, whose
scan shift simulation passed on all 20 chains:

==================================== ======== ========== ======================
Chains                               Domain   Flip-flops ``scan_out`` against
                                                         ``scan_in``
==================================== ======== ========== ======================
0, 2, 4, 6, 9, 11, 13, 15            clk_core 344        true
1, 3, 5, 7, 8, 10, 12, 14, 16, 17    clk_core 345        inverted
18                                   clk_pkt  546        true
19                                   hclk     113        inverted
==================================== ======== ========== ======================

Release 1.7, counted in the routed layout of release 1.7, whose scan shift
simulation passed on all 20 chains:

=========================================== ======== ========== ======================
Chains                                      Domain   Flip-flops ``scan_out`` against
                                                                ``scan_in``
=========================================== ======== ========== ======================
0, 3, 7, 10, 14                             clk_core 391        inverted
1, 2, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16, 17 clk_core 392        true
18                                          clk_pkt  546        true
19                                          hclk     113        inverted
=========================================== ======== ========== ======================

Release 1.8, counted in the routed layout of release 1.8, whose scan shift
simulation passed on all 20 chains, with the spare flip-flops on no chain:

========================================================= ======== ========== ======================
Chains                                                    Domain   Flip-flops ``scan_out`` against
                                                                              ``scan_in``
========================================================= ======== ========== ======================
0                                                         clk_core 391        inverted
1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17 clk_core 392        true
18                                                        clk_pkt  546        true
19                                                        hclk     113        inverted
========================================================= ======== ========== ======================

Release 1.9, counted in the routed layout of release 1.9, whose scan shift
simulation passed on all 20 chains:

==================================== ======== ========== ======================
Chains                               Domain   Flip-flops ``scan_out`` against
                                                         ``scan_in``
==================================== ======== ========== ======================
0, 2, 4, 6, 8, 10, 12, 14, 16        clk_core 351        inverted
1, 3, 5, 7, 9, 11, 13, 15, 17        clk_core 352        true
18                                   clk_pkt  546        true
19                                   hclk     113        inverted
==================================== ======== ========== ======================

The grade is stitched anew by its own placement, so its chains hold other
flops in another order than those of release 1.1, and the seven flops of
``DROP_IRQ_MASK`` sit wherever their place puts them. Write the grade's
test patterns from its own netlist.

The kit's scan flip-flops have only an inverting output, and the chains hold
no other inverter. A chain of odd length therefore returns its input
inverted, and one of even length returns it unchanged. Write the test
patterns with this parity.

In ``shift`` each clock pin carries a 100 MHz test clock and ``scan_en`` is 1.
The block has no clock multiplexer of its own, so the quadrant must select the
test clock ahead of the clock pins. ``scan_en`` drives every scan flip-flop
and the test enable of every clock gate through its own buffer tree. Hold
``scan_en`` low in functional mode. The ``func`` constraints, the ``func``
timing models and the equivalence proof of the netlist all assume it at 0.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Its supply pins
are the M9 straps of its grid, 15 for each net. The figures below were read
from the routed DEF and the LEF abstract of run signoff-8. Places are
measured from the block's origin, the lower left corner of its outline.

===== ===== ========= ========== ========== ============== ====== =================
Net   Layer Direction Width (um) Pitch (um) First strap,   Straps Length, y (um)
                                            x (um)
===== ===== ========= ========== ========== ============== ====== =================
VSS   M9    upright   1.6        10.8       3.36 to 4.96   15     2.151 to 127.449
VDD   M9    upright   1.6        10.8       5.96 to 7.56   15     2.151 to 127.449
===== ===== ========= ========== ========== ============== ====== =================

The centre of ``VSS`` strap k (k = 0 to 14) is therefore at
x = 4.16 + 10.8 k um and that of ``VDD`` strap k at x = 6.76 + 10.8 k um.
Each ``VDD`` strap lies 2.6 um to the right of a ``VSS`` strap, with
1.0 um of space between them.

Land the quadrant's grid on the straps in one of two ways. Run its own M9
straps, 1.6 um wide at the same places, across the block so that they
overlap the pins, or drop onto the pins from the layer above through vias.
With the block placed unmirrored at (X, Y), the quadrant's ``VSS`` lines
must lie at X + 4.16 um and its ``VDD`` lines at X + 6.76 um, modulo
10.8 um. The outline's width of 167.184 um is not a multiple of the pitch,
so a block mirrored about its vertical axis needs ``VSS`` at X + 1.024 um
and ``VDD`` at X + 9.224 um instead, modulo 10.8 um, with each ``VDD``
strap 2.6 um to the left of a ``VSS`` strap.

The grid below the pins is as follows. The M8 straps run across under the
pins, ``VSS`` centred at y = 4.16 + 10.8 k um and ``VDD`` at
y = 6.76 + 10.8 k um (k = 0 to 11).

===== ========== ========== ========== =====================================
Layer Direction  Width (um) Pitch (um) Use
===== ========== ========== ========== =====================================
M1/M2 along rows 0.018      0.54       Cell rails
M5    upright    0.12       5.4        Straps, at 2.7 over the macros, onto
                                       their M4 supply pins
M6    across     0.288      5.4        Straps
M7    upright    0.544      10.8       Straps
M8    across     1.6        10.8       Straps
M9    upright    1.6        10.8       Straps, the block's supply pins
===== ========== ========== ========== =====================================

The block drew 186.16 mW at TT on the sign-off workload in run signoff-8. The
static drop at that power was 1.43% of the 0.7 V supply (10.0 mV) on the
worse rail, against the block's limit of 3%, with each two-port macro at 3 mW
and the group macro at 1 mW. The sign-off command takes each net's M9
straps as ideal sources, so this figure is the drop inside the block alone.

In the chip the drops of the two levels add. If the 3% limit is to hold from
the quadrant's supply to every cell, the quadrant's grid may drop at most the
remaining 1.57% (11.0 mV) up to the block's straps. Connect the quadrant's
grid to every one of the 30 straps, and count the drop along the straps to
your feed points in the quadrant's share.

Routing over the block and keep-outs
------------------------------------

Inside the block, signals use M2 to M7 and clock nets M4 to M7. M8 and M9
carry only the power grid. The hand-off LEF abstract obstructs M1 to M8 over
the whole outline. On M9 it leaves a channel open along every supply strap,
from the bottom edge of the outline to the top edge, reaching 1.0 um beyond
the strap on each side, which is the layer's spacing beside a wide strap.
The rest of M9 is obstructed. A channel has no room for another wire beside
its strap, and the quadrant's router must not cross the block on any layer.
Reach the signal pins at the edges and the supply only at the M9 straps. The
neighbouring quadrant's bus crosses the block only through the pass-through.

The abstract that the layout stage writes obstructs M9 over the straps as
well, and ``make handoff`` opens the channels in the copy that it hands
off. Use the abstract of the hand-off set.

The block's own keep-outs are listed below (flow/floorplan.tcl and
flow/settings.tcl). They are inside the outline and need nothing from you,
but they explain where the block has no cells.

================================= ========= =================================
Keep-out                          Size      Where
================================= ========= =================================
Core margin                       2.16 um   Between the die edge and the
                                            rows, on every side
Macro halo                        1.08 um   Around each macro, rows cut
Grid halo                         0.54 um   Around each macro, for the core
                                            straps
Channel mouths (soft)             3.24 um   At the ends of the four tile
                                            channels, for the first global
                                            placement only
================================= ========= =================================

The block's views set no halo around it at the chip level.

Pass-through
------------

The 272-bit bus enters at ``pt_in`` on the west edge and leaves at ``pt_out``
on the east edge, in the neighbouring quadrant's ``clk_pkt`` domain. It passes
exactly two ``clk_pkt`` register stages, the first along the west edge and the
second along the east edge, so ``pt_out`` carries ``pt_in`` two cycles later.
The bus has no logic but the reset gate in front of each register and the
buffers along its wires, and nothing else in the block reads or drives it.
Between the stages the wires cross the macro field on M5 to M7, with
repeaters in the tile channels.

The input budget at the west edge and the output budget at the east edge
are both 475 ps of the 952 ps period, counted from the block's ``clk_pkt``
register mean as given under Clocks. The two stages add two cycles (1904 ps)
to the bus's latency across the quadrant. The block's worst input hold,
given under Port budgets, is on this bus.

The register that launches into ``pt_in`` and the one that captures from
``pt_out`` both sit outside the block on ``clk_pkt``. Balance the
neighbouring quadrant's tree at both ends against the block's ``clk_pkt``
register mean.

What was not analysed
---------------------

The following were not analysed for the block. Cover them at the chip level
or accept them as open.

* Crosstalk. No analysis of coupled delay or noise was made, and no timing
  margin is set aside for it.
* RC variation. The kit has one set of extraction rules, so the SS and FF
  parasitics, and the sign-off timing at both corners, carry the same
  resistances and capacitances.
* Electromigration. The sign-off drop check writes each supply segment's
  current but judges no current density, on signal or supply wires.
* The macros. They are black boxes with typical-only timing views, which take
  a derate of 0.90 early and 1.10 late, twice that of the standard cells. Every
  path through a macro is therefore an estimate. Their cells are empty in the
  GDS, so the design-rule check saw nothing inside them, and the layout
  comparison took them as their LEF pins.
* Antennas. The kit has no antenna rules, so the sign-off antenna check had
  nothing to judge and no diodes were inserted. The LEF abstract carries no
  antenna figures for the pins, so a chip-level antenna check cannot see the
  gates inside the block that the quadrant's wires reach.
* Transistor-level layout comparison. The kit has no LVS deck, so sign-off
  traced the GDS's metal and vias to the cells' pins and extracted no device.
* Design rules over the whole die. The sign-off check runs the kit's deck on
  a sample of the die's windows, and does not judge the markers of rules that
  the kit's own stock blocks break too.
* The reset pins in the Liberty models. The constraints bound
  ``rst_core_n``, ``rst_pkt_n`` and ``hresetn`` by ``set_max_delay
  -ignore_clock_latency``, but the models store those bounds as setup arcs
  against the clock with its latency, which reads them 64 to 196 ps more
  optimistic than the flat block. The model check lists these three pins
  and does not compare them. Time the resets flat, with the netlist and
  SPEF, or against the clock at the chip level.
* The switching of ``scan_en``. Both modes hold it constant, so its change
  between shift and capture is not timed inside the block.
