synth-1: first full synthesis
=============================

The whole RTL with 8 lanes was synthesized at the slow corner, LVT first with
SLVT allowed, registers kept by name and polarity, and the 45 clock gates
kept.

======================== ===============
Figure                   Value
======================== ===============
Cells                    32,628 (21 macros)
Registers                7,592
Area                     10,318.5 um2
SLVT share               12.3% of cells
Worst clk_core slack     +1.5 ps (late derate 10%)
======================== ===============

The plan counted about 50,000 placed cells. This netlist has 35% fewer, and
placement, scan and the clock trees add about 15%, so the placed block will
come to about 38,000 cells. The lanes are the largest part (about 2,700
cells each, 21,700 for eight), and ``LANES`` moves only between 8 and 4, so
the count stays as it is. The core is sized from this netlist's area.

The worst paths were in lane normalization (``l3_total`` to ``result``) and
the result-register forwarding select into the L2 add, which met by +1.5 and
+3.2 ps with the late derate raised to 10% for synthesis, leaving the
layout's 5% for wires. An earlier netlist had missed by 307 ps between the
ingress slot register and the scanner pointers, through an unbuffered net of
20 loads and the issue decision. Taking the scanner and the slot read ports
off the issue decision, and registering the forwarding selects one stage
early, brought that path to -19 ps before repair and removed it from the
worst list after repair.

The equivalence proof of this netlist against the RTL passed.
