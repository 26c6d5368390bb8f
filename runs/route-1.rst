route-1: first clock trees, routing and hand-off views
======================================================

The placement of place-1 was taken through the clock trees, routing, the
routed repair stage and the hand-off views in 6 min 50 s at four threads.

================================= ========= ===== ========= ======== =====
Stage                             WNS (ps)  TNS   Hold (ps) Overflow DRC
================================= ========= ===== ========= ======== =====
Clock trees, placement estimates  +83.6     0     +5.0      --       --
Global route, estimates           +79.0     0     +5.1      0        --
Detailed route                    --        --    --        --       0
Routed repair, extracted          +88.0     0     +0.3      --       0
================================= ========= ===== ========= ======== =====

Setup is at SS and hold at FF. The routed repair found nothing to mend. The
sign-off command's slack check, run alone on this layout, read +100.5 ps of
setup (func, SS) and +0.58 ps of hold (func, FF).

Clock trees, routed and extracted:

========= =============== =============== ============
Clock     Latency SS (ps) Latency FF (ps) Skew SS / FF
========= =============== =============== ============
clk_core  212 to 228      123 to 135      15.3 / 12.2
clk_pkt   147 to 157      90 to 98        10.0 / 7.5
hclk      79 to 82        46 to 49        2.4 / 3.0
========= =============== =============== ============

The scheduled macro groups came out 55.8, 57.5 and 54.5 ps early at SS and
35.8, 34.6 and 33.5 ps at FF, against plans of 60 and 35 ps. Hold buffers
took 8.56% of the standard-cell area.

Two faults were found and mended before this run. Tapping each macro on
upper nets of the register tree loaded those nets and moved the register
mean by 14 to 39 ps, and a three-stage macro branch came out late. Shared
trunk buffers for neighbouring macros, sized against the measured SS
latency, fixed both. The first detailed route left about 3,300 markers, all
at the macros' M4 pin columns, where vias landing on the pins broke spacing
to the macros' own supply rails. Barring vias over the pin columns during
routing gave 0 markers.

Sign-off checks run alone on this layout passed for slack, clocks,
placement, grid, routing, macros, LVS and DRC. The electrical check failed
on one item: 463 input ports drove logic with no port buffer. The next run
adds ``buffer_ports -inputs`` at placement.
