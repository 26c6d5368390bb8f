g1-hold-1: the grade's port hold margin
========================================

Release 1.2 (run signoff-10) met hold at FF by only +3.2 ps on
``scan_in[6]`` in functional mode, while the routed repair asks every path
from an input port for 12 ps. The repair saw that path at +12.85 ps, both
before and after its rounds, so it never buffered it.

The difference lies in the register that the port budgets count from. The
constraints time each ``clk_core`` input from the register nearest the mean
clock arrival. The repair read the constraints before it extracted the
layout, so it chose ``u_accum.stage_slot[1][5]/CLK``, which sat on the mean
without wires and arrived 8.25 ps after it once extracted. The sign-off,
on its own extraction at FF, chose
``u_merge.g_entry[0].stored_header[26]/CLK``. Taking one term at a time on
release 1.2's repaired database, at FF:

=========================== =================== ==================== ========
Reference register          Parasitics          Timer                Slack
=========================== =================== ==================== ========
repair's                    repair's extraction repair's session     +12.85
sign-off's                  repair's extraction repair's session     +5.01
repair's                    sign-off's SPEF     repair's session     +11.47
sign-off's                  sign-off's SPEF     repair's session     +3.30
sign-off's                  sign-off's SPEF     sign-off             +3.19
=========================== =================== ==================== ========

The reference register makes 7.8 to 8.2 ps of the difference and the
extraction, which has no coupling in the repair, 1.4 to 1.7 ps. Freeing
``scan_en``, the shift constraints, the derates and a later repair round
each made none. At 900 MHz the repair's choice happened to lie 4.4 ps
early, on the safe side, which is why release 1.1 kept +10.7 ps.

Fix
---

The grade's settings now set ``eco_extract_first``, so that the repair
extracts before it reads the constraints, and ask the ports for 13 ps.
The 900 MHz flow leaves both unset, and its repair wrote the same DEF and
netlist as before on release 1.0's routed database. Trials of the repair on
release 1.2's routed database, each finished and timed by the sign-off's
slack check:

======================================= ============ =============== ===============
Figure                                  Release 1.2  Extract first,  Extract first,
                                                     12 ps           14 ps
======================================= ============ =============== ===============
Port buffers added                      122          465             669
Worst port hold at FF                   +3.19        +10.99          +13.21
``scan_in[6]`` hold at FF               +3.19        +13.46          +13.46
Port ends under 10 ps and 12 ps         217, 403     0, 60           0, 0
Setup, func at SS                       +23.5        +23.5           +23.5
Worst hold at FF                        +3.19        +6.29           +6.29
Hold buffers, share of cell area        5.58%        5.96%           6.19%
======================================= ============ =============== ===============

The worst hold after the fix is an internal path into a macro's write data
pin, ``u_accum.g_lane[7].u_lane.result[9]`` to ``wdata_in[41]``, which was
there before behind the port paths. The setting of 13 ps lies between the
two trials, since the sign-off read about 1 ps under the repair's target.
The trials were not run through the whole sign-off, the record check or
the hand-off models. Release 1.3 is the first layout built with the fix.
