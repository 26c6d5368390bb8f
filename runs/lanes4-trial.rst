lanes4-trial: first layouts of the 4-lane derivative
====================================================

The derivative's first placement and two trial layouts, made before its
layout of record. Each ran ``make lanes4-place`` or ``make lanes4-final``
with the settings of the commit named, eight threads for placement and
four after it, and the trials in build folders of their own.

lanes4-place-1
--------------

The first placement of the plan (commit 44e372e). The floorplan stage
derived the outline from the first synthesis of the 4-lane netlist:

::

   floorplan: standard cells       24539 cells      3792.9 um2
   floorplan: core snapped      154.656 x 118.800 um, aspect 1.302, utilization 51.7%
   floorplan: die               158.976 x 123.120 um
   floorplan: 5 tiles 28.080 um wide, field from y 19.440 to 88.560
   scan: chain 18 holds 546 flops of clk_pkt
   scan: chain 19 holds 113 flops of hclk

Chains 0 to 17 hold 344 or 345 ``clk_core`` flops each. Setup at SS on the
placement estimate was +17.7 ps, on a lane adder path from the phase
select ``u_accum.stage_valid[2]``. The trial global route ended without
overflow, with 4.3% of the die above 100% of what detailed routing fills
(tightest at x 43 to 46 um, the east pin edge of column 1's left stack).

lanes4-trial-1
--------------

The whole flow on the plan as reviewed (columns in their natural order,
the stages where placement put them). The clock-tree stage met the
schedule at 61.4, 55.1 and 57.2 ps early at SS and 38.6, 39.6 and 37.2 ps
at FF, with hold buffers at 1.62% of cell area. Routing left no antenna
violation, and the routed repair ended at setup +12.5 ps and hold
+9.3 ps, with 317,544 um of wire. The sign-off of this layout passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the derivative yet:

::

   figures: bench_ingress_gbps=115.24 bench_partial_latency_cycles=11 synth_cells=24539 die_area_um2=19573
   core_area_um2=18373 cell_area_um2=4916.9 wire_length_um=3.1746e+05 power_mw=91.137 period_ns=1.111
   setup_slack_ns=0.020382 hold_slack_ns=0.008561

Only 32 of the 272 first-stage and 35 of the 272 second-stage
pass-through flops stood in their strips (finding L3).

lanes4-trial-2
--------------

The same flow with the field ordered by lane pairs and the stage registers
beside their ports (commit f4434bc's settings, schedule 60 ps at SS and
35 ps at FF). Setup on the placement estimate fell to +3.2 ps, on the same
phase-select path, and 2.8% of the die stood above 100%. After the tree
and routing:

============================ ============== ==============
Figure                       lanes4-trial-1 lanes4-trial-2
============================ ============== ==============
Wire length (um)             317,544        291,785
Setup after repair, SS (ps)  +12.5          +14.5
Hold after repair, FF (ps)   +9.3           +10.6
Hold buffers after the tree  1.62%          2.14%
============================ ============== ==============

The schedule check on its routed repair database read the groups 59.9,
57.8 and 63.3 ps early at SS (farthest macro 7.8 ps from 60) and 36.1, 33.9
and 36.3 ps at FF (farthest macro 8.9 ps from 35, and with 40 another
10.2 ps from it), with
``clk_core`` at 225.3 to 248.2 ps at SS (skew 23.0 ps). The order by lane
pairs and the stages beside their ports were kept, and the FF offset stays
35 ps. The sign-off was not run on this trial.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 115.23 Gb/s on release 1.6's sources (run ci-checks).
