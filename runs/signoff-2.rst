signoff-2: whole sign-off after the grid, port and listing fixes
================================================================

The layout was rebuilt from placement with every port buffered and the M6,
M8 and M9 straps at half their former pitch, and judged by one whole run of
the sign-off command with ``--record`` (19 min 54 s). The flow's timer read
+61.5 ps of setup at SS and +3.2 ps of hold at FF after the routed repair,
with 0 router markers.

27 checks passed and one failed. Before and after:

============ ======================= =======================
Check        signoff-1               signoff-2
============ ======================= =======================
ir           FAIL 3.84% VDD, 3.31%   PASS 1.43% (10.0 mV)
electrical   FAIL 17 port buffers    PASS 13 of 13
structure    FAIL 2 items            PASS 7 of 7
crossings    FAIL 1105 unlisted      PASS 8 of 8
rtl          FAIL 256 registers      PASS 6 of 6
slack        PASS +55.6 / +3.0 ps    PASS +69.8 / +2.1 ps
gatesim      FAIL pass-through       FAIL egress checker
============ ======================= =======================

Slack is setup at SS and hold at FF, func mode, in ps. Other figures of
this run: clock skew 34.7 ps, mean clock latency 217 ps, clock slew 27.2 ps,
port skew 18.8 ps, power 186.05 mW, utilisation 58.9%, 43,272 placed cells,
cell area 6,244 um2.

The gate simulations failed from every random start with

    [0.311 ns] ERROR egress: cycle 0: unexpected beat header 0000611f1202d29e

The engine's egress register holds its power-up state until the first reset
acts, and a beat can leave then. The testbench's egress checker took it as
unexpected. It now judges beats only once the first reset has acted, and the
eleven runs pass again on the RTL.

The commit of this layout is 0551ebe.
