place-1: first placement on the designed floorplan
==================================================

The netlist of synth-1 was placed on the floorplan of the specification: a
core of 162.864 by 125.280 um (aspect 1.300) sized for 52% utilization, four
accumulator tiles with 19.29 um channels, the slot tile and group macro in
the north band, pins by interface on their edges, and the grid from M1 to
M9. Scan flops were swapped in after the floorplan and stitched by location
after the first global placement into 20 chains.

Slack at the slow corner with ideal clocks:

======== ========== ======== =======
Clock    WNS (ps)   TNS (ps) Failing
======== ========== ======== =======
clk_core +89.2      0        0
clk_pkt  +199.5     0        0
hclk     +1431.0    0        0
======== ========== ======== =======

The two critical loops were timed leg by leg (``make report-loops``):

==================================== ==========
Leg                                  Slack (ps)
==================================== ==========
Accumulator read into U              +645.9
Result register into the L2 add      +89.2
Lane L3 into the result register     +102.5
Accumulator write-back               +569.3
Slot read into U                     +129.1
Slot update into the write port      +403.0
==================================== ==========

The accumulate loop closes in L2 and L3 with 89 ps to spare, and its worst
leg is the forwarding select from the result register into the L2 add. The
accumulator read has most of a cycle, since its word is read in R and only
registered through the forwarding multiplexer in U. The slot read into U is
the tighter half of the read-modify-write, at +129 ps, behind the 218 ps
access.

A trial global route had no overflow. Track use was 15.8% over M2 to M7,
with M6 the fullest at 24.7%, and 1.1% of the die above what detailed
routing can fill, over slot bank 2. The placed design holds 55.0% of the core
(5,519 um2 of cells and 5,706 um2 of macros). The floorplan check passed on
it and failed, as it must, on a copy with one accumulator macro flipped.

The placement gate failed on the first run of this database: 406 supply pins
of the scan-enable buffer tree were on no net, since the stitching added the
buffers after the grid had connected the supplies. A ``global_connect`` after
stitching, and again before the database is written, mended them, and the
gate then passed on 75,254 supply pins, 21 macros and the functional
constraints. The placed netlist, with its chains, was then proved equal to
the RTL with ``scan_en`` held at 0.

The placement slack is well within 5% of the period on both fast clocks, so
no RTL change was made for it. The clock trees will take some of it, and
the macros' early clock will give some back.
