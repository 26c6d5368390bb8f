eco2-layout-1: engineering change 2 on release 1.3's layout
===========================================================

``make eco2`` and the change's sign-off in the main build, on the tree of
commit 43560dc, from release 1.3's final database (run signoff-11's build,
copied byte for byte). The stage joined the 110 pins of the connections,
routed the 54 touched nets on M2 to M4 with every other net held, and the
release's finishing step wrote the views. The routed DEF differs from
release 1.3's in the 54 touched nets alone (components, special nets, pins,
blockages and vias are equal, compared section by section).

``signoff run signoff/ire_1g_eco2.toml`` on that build passed 30 checks and
failed only record, since ``runs/signoff.csv`` had no row for the new
configuration. The run with ``--record`` that followed wrote those rows.
Figures of the change's sign-off against release 1.3's (run signoff-11),
slacks in ps:

=============================================== ========================= =========================
Figure                                          Release 1.3               Change
=============================================== ========================= =========================
Setup, func at SS and FF                        +61.1, +338.7             +61.1, +338.3
Setup, shift at SS and FF                       +5265.3, +5467.0          +5265.3, +5467.0
Hold, func and shift at SS and FF               +24.3, +9.0               +24.3, +9.0
Worst port, setup at SS                         +193.5 (``in_valid``)     +194.3 (``in_valid``)
Worst port, hold at FF                          +12.5 (``in_header[17]``) +12.1 (``in_header[17]``)
Cells added, removed, moved, resized            --                        0, 0, 0, 0
Nets rerouted                                   --                        54
Power on the workload                           205.9 mW                  205.9 mW
Static drop, worst rail                         1.59%                     1.59%
=============================================== ========================= =========================

The project's own checks on the same build: the schedule (clk_core skew
18.7 ps at SS and 16.5 at FF, insertion 229.1 ps at SS, worst macro 5.4 ps
from its plan at SS and 6.1 at FF, hold buffers 4.83% of the cell area),
the clock slew (78.3 ps at worst, at SS), the SLVT share (12.56%), the scan
shift of all 20 chains, the X check, the floorplan check, the spare check
with the connections, the layer comparison (M1, V1, M2, V2, M3, V3 and M4
differ) and the patched bench at 1 ns (12 of 12 runs) passed. The
equivalence proof of the routed netlist against the patched RTL
(``make eco2-equiv``) ended with no answer (exit 2): the spare flip-flops
keep their names, which pair with no register of the reference. With the
registers that they hold named in a copy of the netlist
(``flow/eco2_registers.txt``, commit e30fc2b) it proved equality in 8 s,
and failed against release 1.3's RTL, as it must. The stage's
paths step gives each new path's slack on the routed layout's own
extraction, one mode a session (``build/eco2/pnr/paths_func.txt`` and
``paths_shift.txt``), in ps:

================================== ========= ========= ========= ========= =========
End                                Setup SS  Setup FF  Hold SS   Hold FF   Hold FF
                                   (func)    (func)              (func)    (shift)
================================== ========= ========= ========= ========= =========
``spare_registers_1_21`` D (bit 0) 523.8     751.5     111.2     51.7      51.7
``spare_registers_2_21`` D (bit 1) 528.7     753.5     111.7     51.1      51.1
``spare_registers_1_20`` D (bit 2) 531.6     754.7     93.9      38.2      38.2
``spare_registers_2_20`` D (bit 3) 546.8     763.0     107.4     49.5      49.5
``spare_registers_2_20`` SI        851.0     907.0     49.7      21.4      21.4
``spare_registers_2_21`` SI        876.5     921.1     43.7      16.4      16.4
``spare_registers_1_21`` SI        867.7     917.2     39.5      13.8      13.8
``spare_registers_1_20`` SI        876.8     920.4     43.9      17.2      17.2
``drop_count[44]`` SI              876.0     921.2     43.9      16.3      16.3
``xrdata[0]`` D                    356.4     648.3     98.4      45.2      45.2
``xrdata[1]`` D                    316.6     635.1     109.6     50.0      50.0
``xrdata[2]`` D                    304.1     625.0     93.4      41.6      41.6
``xrdata[3]`` D                    339.5     648.8     97.2      43.1      43.1
================================== ========= ========= ========= ========= =========

Setup in shift mode has over 9 ns on every end. The least hold is the chain
link into ``spare_registers_1_21``, 13.8 ps at FF, so no hold buffer was
needed. Paths through the tapped nets keep at least 87.8 ps of setup at SS
(through ``_07263_``) and 21.4 ps of hold at FF.
