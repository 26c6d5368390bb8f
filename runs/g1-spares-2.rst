g1-spares-2: the trunk tuning judged by every macro
====================================================

Run g1-spares-1 missed the skew schedule by 22.1 ps at SS, because the
tuning judged each trunk's setting by the group's worst macro and a tenth
of the group mean's error, so a trunk whose macros were not the worst chose
by the mean alone. This run adds half the root mean square of every macro's
error at SS and FF to the tuning's measure (``cts_member_spread`` in the
grade's settings) and stops the clock-tree stage when a macro ends over
15 ps from its plan on the trial route. The placement and the 32 spare
groups are those of g1-spares-1. Build folder ``/var/cache/ire/t2build``,
commit acde8e8 with the tuning change of 19bc1d8 in the working tree,
before the pin buffers and the six register groups of that commit.

The clock-tree stage printed::

    cts: accumulator worst macro 4.2 ps from its plan on the trial route
    cts: slot worst macro 3.2 ps from its plan on the trial route
    cts: group worst macro 2.3 ps from its plan on the trial route

and every trunk of the accumulator took a size of BUFx8 or more. The
routed layout's schedule check passed:

====================== ============ ============
Worst macro            SS           FF
====================== ============ ============
g1-spares-1            +22.1 FAIL   +13.1
g1-spares-2            -3.4         +4.0
====================== ============ ============

A sign-off of this layout under a copy of the grade's configuration passed
every check but ``record`` (30 passed), with setup +37.2 ps at func SS, hold
+7.3 ps at FF, the worst port hold at FF +11.4 ps (``in_payload[92]``),
skew 16.4 ps and 205.85 mW on the workload. The layout was not used further,
since the pin buffers of run g1-lib-1 came next.
