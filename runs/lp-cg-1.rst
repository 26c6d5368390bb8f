lp-cg-1: clock gating of registers by synthesis
===============================================

A trial synthesis of release 1.5's sources (``build/lp/src``) with the
release's synthesis script and the grade's constraints, with the
synthesis's own clock gating turned on (ICGx2_ASAP7_75t_L, four bits at
least), in a scratch folder. The netlist was not laid out.

::

    [SEQ-011] module ire: 69 clock gates for 710 bits, of which 90 keep a multiplexer;
              no gate for 76 bits in small sets and 0 with a late or untimed enable
    [FLOW-040] 32682 cells, 7595 of them registers, area 10335.5; the clock of 952 ps
               is met with 0 ps to spare

Against the release's synthesis (33,590 cells, 21 ps to spare), the gates
save 908 cells of multiplexers and cost the estimate's 21 ps. Release
1.4's breakdown gives a register's clock pin 0.58 uW on average, so the 710
bits' clock pins take about 0.41 mW, and each of release 1.4's 45 clock
gates takes about 3.5 uW of internal power, about 0.24 mW for 69 more.
The trial's net saving would be about 0.2 mW, a tenth of a percent of the block's power, so release 1.5 keeps its registers as the
RTL gates them (power document, measure 4).
