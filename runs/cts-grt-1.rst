cts-grt-1: out-of-date trial routes in the trunk tuning
=======================================================

The clock-tree stage of run signoff-8 logged 429 warnings from the global
router that the pins of a net had left its global route, so that the route
was out of date. Of these, 417 name a trunk net (``macro_trunk_0_net`` to
``macro_trunk_6_net``, 111 of them ``macro_trunk_5_net`` of the slot group)
and 12 the net of a macro's own buffer. They all fall in the tuning on the
trial global route:

=============================== ========
Pass on the trial route         Warnings
=============================== ========
Accumulator trunks              244
Accumulator macro buffers       8
Slot trunks                     83
Slot macro buffers              57
Group trunks                    37
Group macro buffers             0
=============================== ========

Cause
-----

``apply_setting`` in ``flow/cts.tcl`` opens an incremental session of the
global router only when a buffer moves to another tap net. A change of size
(``swapMaster``) moves the buffer's pins, since the sizes differ in width,
but it happens outside any session. The routes of the buffer's nets then
stay as they were, and ``estimate_parasitics -global_routing`` reads them
as they stand. Every trial of a size does this, and so does the return to
the present setting after the trials.

Trial runs
----------

Two runs started from the placed database of signoff-8 (``3_place.odb``)
in a build folder of their own. Each ran a copy of the clock-tree script,
then the routing and routed repair stages of the flow, and then
``scripts/skew_members.tcl`` at SS and FF. Both copies report the group
offsets three times after the tuning: as the stage believes them, again
after an empty incremental session, which reroutes every out-of-date net,
and again on a full new global route. The run "as built" changes nothing
else and repeated signoff-8 exactly, with the same settings, stage lines
and routed offsets. The run "fixed" also puts every change of a setting on
the trial route, sizes included, in an incremental session.

In the run as built, the stage believed the following offsets (ps early
at SS/FF):

=========== ============= ============= ============= ==============
Group       Believed      Out-of-date   Full new      Routed and
                          nets rerouted global route  extracted
=========== ============= ============= ============= ==============
accumulator 57.5/32.7     57.5/32.7     58.3/33.3     58.9/33.6
slot        54.0/36.7     54.0/36.7     53.4/35.9     52.6/35.2
group       62.5/33.2     62.6/33.2     65.0/35.2     66.4/36.2
=========== ============= ============= ============= ==============

The out-of-date routes move the believed offsets by 0.1 ps at most, so the
slot group's error of 7.4 ps at SS does not come from them. The stage
already believed that group 6.0 ps late at SS, the best balance that its
search found against FF, as its own lines show::

    cts: slot macro buffers on the trial route, 6.1 ps off at worst
    cts: slot on the trial route, 54.0 ps early at ss and 36.7 at ff

The remaining 1.4 ps comes after the tuning. A full new global route reads
the group 0.6 ps later than the trial route, which was built up by
incremental sessions, and routing and repair add 0.8 ps. The group macro
moves most between belief and layout (3.9 ps at SS), and 2.5 ps of that is
already seen on a full new global route.

The fixed run against the run as built:

=================================== ================== ==================
Figure                              As built           Fixed
                                    (signoff-8)
=================================== ================== ==================
Out-of-date route warnings          429                0
Settings that differ                --                 group macro buffer
                                                       BUFx16f, not
                                                       BUFx12f
Accumulator SS/FF (plan 60/35)      58.9/33.6          58.4/33.2
Slot SS/FF                          52.6/35.2          52.9/35.5
Group SS/FF                         66.4/36.2          65.6/35.3
Worst schedule error                7.4 (slot, SS)     7.1 (slot, SS)
Worst macro against its plan        -15.2 (slot banks  -14.7 (slot banks
                                    0 and 2, SS)       0 and 2, SS)
clk_core skew SS/FF                 26.8/30.0          27.3/30.7
Hold buffers, share of cell area    6.54%              6.50%
Routed repair's setup/hold          +50.7/+8.7         +60.5/+9.0
Clock-tree stage                    466 s              665 s
=================================== ================== ==================

Offsets are in ps early against the ``clk_core`` register mean, measured
on the routed and extracted layout. The setup and hold figures are the
routed repair stage's own. The stage times were taken with other runs on
the machine and only compare with each other.

Proposed fix
------------

A fix changes the layout, so it waits for a release after 1.1. Open the
incremental session in ``apply_setting`` around every change on the trial
route, sizes included, as the fixed run did. It removes the warnings and
one wrong choice, gains 0.3 ps on the worst group and 0.5 ps on the worst
macro, and costs about 3 minutes of stage time. To bring the slot group
nearer its plan, tune the last pass on a full new global route instead of
the incrementally built one, and let the search weigh each macro's own
distance from the plan beside the group's mean. Neither was tried.

Not checked
-----------

The fixed layout was not signed off and gave no views. Its routing showed
no violations, and only the schedule check and the routed repair's own
timing were read. Both runs used the placement of signoff-8 alone, so the
gain was not seen on another placement.
