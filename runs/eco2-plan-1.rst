eco2-plan-1: timing of engineering change 2 before routing
==========================================================

``make eco2-plan-timing`` on commit 6569891, from release 1.3's final
database (run signoff-11's layout): the ECO stage's connect step joined the
110 pins of ``flow/eco2_connections.txt`` (54 touched nets), and the paths
step timed the joined netlist in each mode with release 1.3's SPEF on the
nets that the change leaves alone (``scripts/spef_without.py`` left out the
25 released and tie nets that it touches) and a placement estimate on the
54 touched nets. Slacks in ps, least over the ends of each kind:

========================== ========== ========== ========== ===========
End                        Setup SS   Setup FF   Hold SS    Hold FF
========================== ========== ========== ========== ===========
Cause flip-flops, D        525.3      752.8      92.6       37.7
Cause flip-flops, SI       851.4      907.3      39.0       13.5
``drop_count[44]``, SI     875.7      921.1      44.0       16.4
``xrdata[3:0]``, D         303.2      624.6      93.5       41.6
========================== ========== ========== ========== ===========

Setup is from the func mode (the shift mode has over 9 ns), and hold is the
same in both modes. Paths through the tapped nets keep 88.7 ps of setup at
SS (``_07263_`` to ``u_regs.drop_count[31]``) and 21.2 ps of hold at FF
(``_00346_``). No end lies under the internal hold margin of 10 ps, so the
plan has no hold buffer. The estimate does not hold the touched nets'
final wires: their routed figures are in run eco2-layout-1.
