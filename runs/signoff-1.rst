signoff-1: first whole sign-off run
===================================

The layout of route-2 (route-1's flow with the input ports buffered at
placement) was judged by one whole run of the sign-off command, which took
17 min 16 s. The flow's own timer read +47.1 ps of setup at SS and +3.4 ps
of hold at FF after the routed repair, with 0 router markers and 0 antenna
faults.

=========== ======= ================================================
Check       Verdict Lines of the report
=========== ======= ================================================
slack       PASS    42 of 42; setup_slack_ns=0.055615, hold_slack_ns=0.003002
clocks      PASS    22 of 22
drc, lvs    PASS    3 of 3 and 7 of 7
routing     PASS    6 of 6
equiv       PASS    6 of 6, compared with scan_en = 0
coverage    PASS    3 of 3
mutants     PASS    2 of 2, three survivors
power       PASS    power_mw=185.6
ir          FAIL    drop/VDD: 3.8404 % (at most 3), 26.9 mV at
                    u_accum.g_column[0].g_bank[2].u_macro.u_macro;
                    drop/VSS: 3.3119 %
electrical  FAIL    port_buffers: 17 ports meet logic with no buffer or
                    pad between: scan_out[0], scan_out[10] ...
structure   FAIL    23 constant outputs (eg_header), 46 unread inputs
                    (in_header[63:23], htrans[0], hwdata[31:28])
crossings   FAIL    1105 crossings with no [[crossing]] entry
rtl         FAIL    256 of 7597 registers' next states differ:
                    u_accum.g_column[0].held_word[0] ...; 1 register of
                    the final netlist has no partner: u_accum.stage_write[4]
gatesim     FAIL    [0.127 ns] ERROR pass-through: pt_out 55f1...,
                    expected 0000...
record      ERROR   runs/signoff.csv has no row for ire
=========== ======= ================================================

Diagnosis and fixes, all in the next run:

* ir. The worst points are the lower macros of each accumulator stack, at
  26.9 mV, against 7 to 15 mV for the cells around them. Each two-port
  macro draws 3 mW through its M4 pins, the M5 straps over it and M6 straps
  only every 10.8 um, and each rail had eight M9 straps to feed it. The M6
  pitch was halved to 5.4 um, which leaves about 88% of M6 to signals
  against 24.7% used by them at placement, and the M8 and M9 pitches were
  halved to 10.8 um.
* electrical. The scan outputs, stitched after the port buffers were put
  in, met their last flops directly. Placement now buffers outputs too.
* structure. Every listed bit is zero or ignored by the header layouts of
  the interface specification, and no register holds write data bits 31:28.
  They are listed under ``[[allow]]`` with that reason.
* crossings. The crossings of the plan (request, acknowledge, busy and
  interrupt through synchronizers, the held request bundle and read data
  qualified by them, and the three reset pins) are listed under
  ``[[crossing]]``.
* rtl. Synthesis merged ``stage_write[4]`` with an equal register, and the
  held words load through it. The equivalence check proves the netlist, so
  these registers are listed under ``[[retimed]]``.
* gatesim. The testbench's pass-through checker compared ``pt_out`` with zero
  at the first edge of a random start, before the reset had acted. It now
  judges from the fourth edge after the pin falls.
