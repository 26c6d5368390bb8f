Clock skew schedule
===================

The 21 macros of Lyndon-IRE are clocked ahead of the ``clk_core``
registers. Their 218 ps access then starts earlier in the cycle, which
eases the accumulate loop and the slot read-modify-write that both start at
a macro, and the data that registers launch into the macros arrives later
against the macro's own edge, which meets the 50 ps input hold of the
macros at the fast corner without a chain of buffers on every input.

Schedule
--------

A group's offset is the mean latency of the ``clk_core`` registers minus
the mean latency of the group's macro clock pins, at one corner. Both means
take each pin's rising-edge latency midway between its early and late
arrival, and the register mean leaves out the macros and the clock gates,
as the port budgets of the constraints do.

=========== ============================================ =========== ===========
Group       Macros                                       Early at SS Early at FF
=========== ============================================ =========== ===========
accumulator 16 fakeregfile_128x64 under ``u_accum``      60 ps       35 ps
slot        4 fakeregfile_128x64 under ``u_slot_table``  60 ps       35 ps
group       1 fakeram7_64x28 under ``u_group_table``     60 ps       35 ps
=========== ============================================ =========== ===========

The offset is built by tree depth, so it is mostly cell delay. Cell delay
falls by about 1.8 times from SS to FF while the wires stay as they are,
which is why the FF offset is 35 ps rather than 60 ps. The figures come
from placed timing and are kept in ``flow/skew_schedule.txt``, which the
clock-tree stage and the check both read.

Each group must land within 15 ps of its offset at both corners, and no
offset may exceed 100 ps. Outside the groups the ``clk_core`` registers must
stay within 80 ps of each other, insertion delay must stay at or under
350 ps on ``clk_core`` and ``clk_pkt``, and hold buffers must take less than
10% of the standard-cell area.

How the tree is built
---------------------

The clock-tree stage (``flow/cts.tcl``) works as follows.

1. The macros' clock pins are taken off ``clk_core``, so that the tree
   builder balances the registers alone. Each clock then gets its own tree
   of BUFx12 and BUFx12f cells, with clock wires priced on M5 and skew
   bounded to 40 ps.
2. From here on the estimates follow the kit's extraction rules, where the
   layout tool offers that (``tools/README.rst``). On M5 prices the register
   mean read 7.7 ps later at SS than the routed layout, and a trunk's long
   wire 5 ps faster at FF (run cts-schedule-1).
3. Each scheduled macro gets a BUFx12f beside its clock pins. The two pins
   of a two-port macro load 50 fF, which one such buffer drives within the
   clock slew limit.
4. The buffers of up to four neighbouring macros of one group, within
   45 um of each other, share a trunk buffer. On the floorplan of the
   specification this gives one trunk for each accumulator tile, two for the
   slot tile and one for the group macro.
5. Each group is tuned for its mean offset at SS and FF together. Each trunk
   in turn takes the tap net (the root buffer's net or one of the six nets
   whose latency suits it best) and the size from BUFx2 to BUFx24 that bring
   the group's mean nearest both targets, against the other members as they
   stand. This runs twice on the placement estimate, since each tap moves
   the register means a little.
6. A trial global route follows, whose wires come within about 2 ps of the
   routed layout. The trunks are tuned once more on it, and then each
   macro's own buffer is sized from BUFx6f to BUFx24 in the same way.
   Members that differ in their share of wire and cell delay can meet both
   corners together where one setting for all cannot, so the macros of one
   group may spread by some tens of picoseconds around the group's mean.
7. The macro buffers and trunks are marked dont-touch, so that timing
   repair after the tree and after routing keeps the schedule as built.

After the tree the stage orders each scan chain again by clock leaf, reads
the constraints again, so that the port budgets count from the tree's mean
arrival, and repairs setup and hold at SS and FF with 10 ps of hold margin.
Hold repair covers the shift paths of the scan chains too, because
``scan_en`` is left free in the layout stages.

Checking the schedule
---------------------

``make schedule`` runs ``flow/skew_schedule.tcl`` on the repaired routed
layout, once at SS and once at FF in separate sessions, and fails on any
rule of the schedule section. It then runs the same check on the placed
layout, which has no tree, and fails unless that check fails. You can check
any stage yourself, for example the clock-tree database at FF::

    PNR_SETTINGS=flow/settings.tcl SCHEDULE_DB=build/pnr/4_cts.odb SCHEDULE_CORNER=ff \
        $PNR -threads 4 -no_splash -exit flow/skew_schedule.tcl

where ``$PNR`` is the place-and-route command that ``tools/tools.mk``
names. A routed layout is extracted, and a placed one is estimated with
the clock wires on M5.

The check judges each group's mean only. To see every macro, run
``scripts/skew_members.tcl`` in the same way. It runs the check first, with
the same verdicts and figures, and then lists each macro's offset, its
distance from the plan and each group's worst member::

    PNR_SETTINGS=flow/settings.tcl SCHEDULE_DB=build/pnr/6_eco.odb SCHEDULE_CORNER=ss \
        $PNR -threads 4 -no_splash -exit scripts/skew_members.tcl

A macro's offset is the register mean less the mean of its own clock pins
(two on a two-port macro, one on the group macro). The script marks every
macro more than 15 ps from its plan, but fails only where the check fails.

Achieved figures
----------------

The figures below were measured by ``make schedule`` on the repaired routed
layout of run signoff-8, extracted, at SS and FF in separate sessions. They
rest on the macros' typical-only timing views and are therefore estimates.

=========== ======= ========= ======= =========
Group       SS plan SS routed FF plan FF routed
=========== ======= ========= ======= =========
accumulator 60.0    58.9      35.0    33.6
slot        60.0    52.6      35.0    35.2
group       60.0    66.4      35.0    36.2
=========== ======= ========= ======= =========

Offsets are in ps early against the ``clk_core`` register mean.

================================ ============== ==============
Register trees                   SS routed      FF routed
================================ ============== ==============
clk_core latency (ps)            207.9 to 234.6 118.9 to 148.9
clk_core skew (ps)               26.8           30.0
clk_pkt latency (ps)             150.1 to 155.1 86.0 to 92.7
hclk latency (ps)                82.4 to 84.5   47.9 to 51.0
Hold buffers, share of cell area 6.54%          6.54%
================================ ============== ==============

Every group is within 7.4 ps of its plan at both corners, against the limit
of 15 ps. The slot group is the farthest, 7.4 ps late at SS. Its four macros
spread from 143.0 to 173.3 ps at SS, because the tuning mixes tap nets and
sizes to meet the group's mean at both corners. The sign-off command read
30.7 ps of clock skew and 218.0 ps of mean latency on the same layout. In
run signoff-7, before the tuning at both corners, the worst error was
14.6 ps (group macro at SS).

Achieved figures by macro
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below was measured by ``scripts/skew_members.tcl`` on the same
layout of run signoff-8 (``6_eco.odb``), at SS and FF in separate sessions.
Offsets are in ps early against the ``clk_core`` register mean of that
corner (217.8 ps at SS, 131.5 ps at FF), and the error is the offset less
the plan (60 ps at SS, 35 ps at FF), negative where a macro is later than
planned.

================================================= =========== ======== ======== ======== ========
Macro                                             Group       SS early SS error FF early FF error
================================================= =========== ======== ======== ======== ========
``u_accum.g_column[0].g_bank[0].u_macro.u_macro`` accumulator 60.9     +0.9     35.2     +0.2
``u_accum.g_column[0].g_bank[1].u_macro.u_macro`` accumulator 61.2     +1.2     35.5     +0.5
``u_accum.g_column[0].g_bank[2].u_macro.u_macro`` accumulator 62.7     +2.7     36.9     +1.9
``u_accum.g_column[0].g_bank[3].u_macro.u_macro`` accumulator 62.8     +2.8     37.0     +2.0
``u_accum.g_column[1].g_bank[0].u_macro.u_macro`` accumulator 64.0     +4.0     37.9     +2.9
``u_accum.g_column[1].g_bank[1].u_macro.u_macro`` accumulator 64.2     +4.2     38.1     +3.1
``u_accum.g_column[1].g_bank[2].u_macro.u_macro`` accumulator 65.5     +5.5     39.3     +4.3
``u_accum.g_column[1].g_bank[3].u_macro.u_macro`` accumulator 65.9     +5.9     39.7     +4.7
``u_accum.g_column[2].g_bank[0].u_macro.u_macro`` accumulator 56.6     -3.4     30.8     -4.2
``u_accum.g_column[2].g_bank[1].u_macro.u_macro`` accumulator 56.5     -3.5     30.7     -4.3
``u_accum.g_column[2].g_bank[2].u_macro.u_macro`` accumulator 58.3     -1.7     32.4     -2.6
``u_accum.g_column[2].g_bank[3].u_macro.u_macro`` accumulator 57.0     -3.0     32.7     -2.3
``u_accum.g_column[3].g_bank[0].u_macro.u_macro`` accumulator 50.9     -9.1     27.0     -8.0
``u_accum.g_column[3].g_bank[1].u_macro.u_macro`` accumulator 51.0     -9.0     27.1     -7.9
``u_accum.g_column[3].g_bank[2].u_macro.u_macro`` accumulator 52.6     -7.4     28.6     -6.4
``u_accum.g_column[3].g_bank[3].u_macro.u_macro`` accumulator 52.5     -7.5     28.5     -6.5
``u_slot_table.g_bank[0].u_bank.u_macro``         slot        44.8     -15.2    32.4     -2.6
``u_slot_table.g_bank[1].u_bank.u_macro``         slot        46.0     -14.0    32.6     -2.4
``u_slot_table.g_bank[2].u_bank.u_macro``         slot        44.8     -15.2    32.3     -2.7
``u_slot_table.g_bank[3].u_bank.u_macro``         slot        74.7     +14.7    43.7     +8.7
``u_group_table.u_macro.u_macro``                 group       66.4     +6.4     36.2     +1.2
================================================= =========== ======== ======== ======== ========

Each group's worst member, the one farthest from the plan, is as follows.

=========== ================================= ======== ================================= ========
Group       Worst at SS                       Error    Worst at FF                       Error
=========== ================================= ======== ================================= ========
accumulator ``u_accum.g_column[3].g_bank[0]`` -9.1     ``u_accum.g_column[3].g_bank[0]`` -8.0
slot        ``u_slot_table.g_bank[0]``,       -15.2    ``u_slot_table.g_bank[3]``        +8.7
            ``u_slot_table.g_bank[2]``
group       ``u_group_table``                 +6.4     ``u_group_table``                 +1.2
=========== ================================= ======== ================================= ========

Two macros lie more than 15 ps from their plan, both in the slot group at
SS: banks 0 and 2 of ``u_slot_table``, each 15.2 ps late. Bank 1 is 14.0 ps
late and bank 3 is 14.7 ps early, so the group's mean lands 7.4 ps late
while its members straddle the plan. The 15 ps rule applies to the group's
mean, so the schedule still passes. Bank 3 hangs on its own trunk
(``macro_trunk_5``, a BUFx6f on the root net) and banks 0 to 2 share
``macro_trunk_4`` on a branch net.

Release 1.1
~~~~~~~~~~~

ECO 1 adds seven flip-flops on the ``clk_core`` leaf
``clknet_leaf_62_clk_core`` and no clock-tree cell, so the schedule of
release 1.0 stands unchanged. ``make eco1-schedule`` measured the routed
layout of ECO 1 (run eco1-layout-1) at SS and FF in separate sessions:

=========== ========= =========
Group       SS routed FF routed
=========== ========= =========
accumulator 58.9      33.6
slot        52.6      35.3
group       66.4      36.2
=========== ========= =========

The ``clk_core`` registers (6,928 with the new flops) keep their latency of
207.9 to 234.6 ps at SS and 118.9 to 148.9 ps at FF, with skew of 26.8 and
30.0 ps, and hold buffers take 6.53% of the standard-cell area. Every group
is again within 7.4 ps of its plan. ``scripts/skew_members.tcl`` on the
same layout gave every macro's offset within 0.1 ps of the table above, so
slot banks 0 and 2 stay 15.1 and 15.2 ps late at SS.

1 GHz grade
-----------

The 1 GHz grade (release 1.2) builds its own tree for release 1.1's RTL
with the grade's settings, which the specification's section on speed
grades describes. Its schedule stands in ``flow/skew_schedule_1g.txt`` and
gives every group the same offset:

=========== ======================================= =========== ===========
Group       Macros                                  Early at SS Early at FF
=========== ======================================= =========== ===========
accumulator 16 fakeregfile_128x64 under ``u_accum`` 52 ps       33 ps
slot        4 fakeregfile_128x64 under              52 ps       33 ps
            ``u_slot_table``
group       1 fakeram7_64x28 under                  52 ps       33 ps
            ``u_group_table``
=========== ======================================= =========== ===========

The tree differs from the 900 MHz tree in three ways. The root nets are
driven by a BUFx24. The macros' trunks tap a BUFx24 root buffer of their own
(``macro_root``) or the tree's root net, whichever suits. Both roots hang
on the ``clk_core`` pin. The stage tunes
every macro, not only the group's mean, so that each lands within 15 ps of
the plan at SS and FF, and ``make g1-schedule`` fails where a single macro
does not. The check otherwise runs as ``make schedule`` does, with the
grade's settings::

    PNR_SETTINGS=flow/settings_1g.tcl SCHEDULE_DB=build/g1/pnr/6_eco.odb SCHEDULE_CORNER=ss \
        $PNR -threads 4 -no_splash -exit flow/skew_schedule.tcl

Achieved figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were measured by ``scripts/skew_members.tcl`` and
``make g1-schedule`` on the repaired routed layout of the grade at commit
536a39d (run signoff-10 rebuilt it from the same sources), extracted, at SS
and FF in separate sessions. The ``clk_core`` register mean was 210.2 ps at
SS and 129.2 ps at FF.

=========== ======= ========= ======= =========
Group       SS plan SS routed FF plan FF routed
=========== ======= ========= ======= =========
accumulator 52.0    51.6      33.0    33.2
slot        52.0    51.9      33.0    31.3
group       52.0    56.4      33.0    31.2
=========== ======= ========= ======= =========

================================================= =========== ======== ======== ======== ========
Macro                                             Group       SS early SS error FF early FF error
================================================= =========== ======== ======== ======== ========
``u_accum.g_column[0].g_bank[0].u_macro.u_macro`` accumulator 55.7     +3.7     37.6     +4.6
``u_accum.g_column[0].g_bank[1].u_macro.u_macro`` accumulator 46.7     -5.3     33.1     +0.1
``u_accum.g_column[0].g_bank[2].u_macro.u_macro`` accumulator 47.4     -4.6     33.8     +0.8
``u_accum.g_column[0].g_bank[3].u_macro.u_macro`` accumulator 47.3     -4.7     33.8     +0.8
``u_accum.g_column[1].g_bank[0].u_macro.u_macro`` accumulator 50.4     -1.6     33.5     +0.5
``u_accum.g_column[1].g_bank[1].u_macro.u_macro`` accumulator 51.2     -0.8     34.1     +1.1
``u_accum.g_column[1].g_bank[2].u_macro.u_macro`` accumulator 51.5     -0.5     34.5     +1.5
``u_accum.g_column[1].g_bank[3].u_macro.u_macro`` accumulator 51.6     -0.4     34.5     +1.5
``u_accum.g_column[2].g_bank[0].u_macro.u_macro`` accumulator 49.5     -2.5     30.8     -2.2
``u_accum.g_column[2].g_bank[1].u_macro.u_macro`` accumulator 49.6     -2.4     30.8     -2.2
``u_accum.g_column[2].g_bank[2].u_macro.u_macro`` accumulator 51.3     -0.7     32.5     -0.5
``u_accum.g_column[2].g_bank[3].u_macro.u_macro`` accumulator 51.4     -0.6     32.6     -0.4
``u_accum.g_column[3].g_bank[0].u_macro.u_macro`` accumulator 55.1     +3.1     32.0     -1.0
``u_accum.g_column[3].g_bank[1].u_macro.u_macro`` accumulator 55.1     +3.1     32.1     -0.9
``u_accum.g_column[3].g_bank[2].u_macro.u_macro`` accumulator 56.3     +4.3     33.2     +0.2
``u_accum.g_column[3].g_bank[3].u_macro.u_macro`` accumulator 55.9     +3.9     32.8     -0.2
``u_slot_table.g_bank[0].u_bank.u_macro``         slot        51.6     -0.4     30.8     -2.2
``u_slot_table.g_bank[1].u_bank.u_macro``         slot        51.7     -0.3     32.7     -0.3
``u_slot_table.g_bank[2].u_bank.u_macro``         slot        51.7     -0.3     30.9     -2.1
``u_slot_table.g_bank[3].u_bank.u_macro``         slot        52.6     +0.6     30.7     -2.3
``u_group_table.u_macro.u_macro``                 group       56.4     +4.4     31.2     -1.8
================================================= =========== ======== ======== ======== ========

Every macro lies within 5.3 ps of its plan at SS (accumulator tile 0,
bank 1) and 4.6 ps at FF (tile 0, bank 0), against the limit of 15 ps. The
largest offset is 56.4 ps. The ``clk_core`` registers spread from 200.7 to
227.2 ps at SS (skew 26.5 ps) and from 120.2 to 143.3 ps at FF (23.2 ps),
and hold buffers take 5.63% of the standard-cell area.

Release 1.5
~~~~~~~~~~~

In release 1.5 each macro clock pin sits behind a clock gate of its own,
which the clock-tree stage puts beside the pin and hangs on the macro's
buffer. The latency is still taken at the macro's own pins, behind the
gates, and the register tree has one more stage at its root to keep the
plan within the trunks' reach (the power document). Release 1.5 has no
``macro_root``: the stage removes that buffer where no trunk taps it, and
the floorplan check fails on a clock cell that reaches no pin. ``make
lp-schedule`` on release 1.5's routed layout (run signoff-lp-2's layout)
measured:

=========== ======= ========= ======= =========
Group       SS plan SS routed FF plan FF routed
=========== ======= ========= ======= =========
accumulator 52.0    50.8      33.0    36.3
slot        52.0    51.2      33.0    35.5
group       52.0    51.6      33.0    35.7
=========== ======= ========= ======= =========

Every macro lies within 6.4 ps of its plan at SS (accumulator tile 2, bank
1) and 5.7 ps at FF (accumulator tile 1, bank 3). The ``clk_core``
registers spread from 237.0 to 251.7 ps at SS (skew 14.7 ps) and from 142.7
to 154.0 ps at FF (11.2 ps), and hold buffers take 3.63% of the
standard-cell area. The first build of release 1.5 (run signoff-lp-1's
layout) measured 49.5, 50.9 and 47.9 ps at SS and 36.7, 35.9 and 30.8 ps at
FF, every macro within 4.1 ps of its plan at SS (the group table) and 5.0 ps
at FF (tile 2, bank 3), with registers from 236.6 to 255.4 ps at SS (skew
18.7 ps) and 141.0 to 157.6 ps at FF (16.6 ps), and hold buffers at 3.75%.

The 4-lane derivative
---------------------

Release 1.6, the 4-lane derivative at 900 MHz, builds its tree for release
1.5's RTL in its own floorplan (specification, The 4-lane derivative). Its
schedule is kept in ``flow/skew_schedule_lanes4.txt``.

=========== ============================================ =========== ===========
Group       Macros                                       Early at SS Early at FF
=========== ============================================ =========== ===========
accumulator 16 fakeregfile_128x64 under ``u_accum``      60 ps       35 ps
slot        4 fakeregfile_128x64 under ``u_slot_table``  60 ps       35 ps
group       1 fakeram7_64x28 under ``u_group_table``     60 ps       35 ps
=========== ============================================ =========== ===========

The offsets are release 1.0's. The period, the macros' access and their
50 ps input hold at FF are the same, and so are the two loops that start at
a macro, so the same share of the cycle moves to the macros. On the clock-tree
stage of the first trial placement, with the columns in their natural
order, every macro landed 2.5 to 7.7 ps earlier than 35 ps at FF (run
l4-review-2), which suggested 40 ps. On the routed trial of the field
ordered by lane pairs the groups lie 33.9 to 36.3 ps early at FF and the
farthest macro 8.9 ps from 35 ps, where 40 ps would put another 10.2 ps off
(run lanes4-trial-2), so the FF offset stays 35 ps. One offset serves all
three groups, as in every release before. The tree is built as in release 1.5: each macro clock pin behind a
gate of its own beside the pin, one more stage at the root of the register
tree for the gate's delay, each macro tuned to its offset at SS and FF, and
a buffer beside each clock pin. Each macro must stay within 15 ps of its
offset at both corners, and no offset may pass 100 ps.

``make lanes4-schedule`` on release 1.6's routed layout (run
lanes4-layout-1) measured:

=========== ======= ========= ======= =========
Group       SS plan SS routed FF plan FF routed
=========== ======= ========= ======= =========
accumulator 60.0    59.9      35.0    36.1
slot        60.0    57.8      35.0    33.9
group       60.0    63.3      35.0    36.3
=========== ======= ========= ======= =========

Every macro lies within 7.8 ps of its plan at SS and 8.9 ps at FF, both
at bank 2 of accumulator column 3. The ``clk_core`` registers spread from 225.3 to 248.2 ps at SS (skew
23.0 ps) and from 137.3 to 152.6 ps at FF (15.3 ps), ``clk_pkt`` reaches
its 548 registers at 152.2 to 156.2 ps at SS, and hold buffers take 2.83%
of the standard-cell area.

Releases 1.7, 1.8 and 1.9
-------------------------

Releases 1.7, 1.8 and 1.9 keep the schedules of the releases that they
replace: release 1.0's for release 1.7 (``flow/skew_schedule.txt``), the
grade's for release 1.8 (``flow/skew_schedule_1g.txt``) and the
derivative's for release 1.9. Release 1.8's clock-tree stage tunes the
macro trunks a second time on a new trial route, since the first tuning
left the westmost accumulator column 16.3 ps from its plan there (run
order-layout-1). ``make order-schedule``, ``order-1g-schedule`` and
``order-l4-schedule`` on the routed layouts of run order-layout-1
measured, in ps early:

=========== ======= ======= ======= ======= ======= =======
Group       1.7 SS  1.7 FF  1.8 SS  1.8 FF  1.9 SS  1.9 FF
=========== ======= ======= ======= ======= ======= =======
accumulator 60.5    35.7    56.1    38.2    58.4    36.4
slot        53.6    35.3    50.0    30.4    51.7    38.4
group       57.2    38.1    50.8    32.4    55.3    35.3
=========== ======= ======= ======= ======= ======= =======

The plans are 60 ps early at SS and 35 ps at FF for releases 1.7 and 1.9,
and 52 ps and 33 ps for release 1.8. In release 1.8 every macro lies within
12.8 ps of its plan at SS and 12.1 ps at FF, both at bank 2 of accumulator
column 3, and in release 1.9 within 9.6 ps at SS (slot bank 3) and 4.0 ps
at FF. Release 1.7's check, as release 1.0's, judges the groups' means,
the slot group's 6.4 ps at SS the farthest.

======= ================================== ================================== =============
Release ``clk_core`` at SS, skew           ``clk_core`` at FF, skew           Hold buffers
======= ================================== ================================== =============
1.7     218.1 to 246.0 ps, 27.9 ps         125.3 to 152.4 ps, 27.2 ps         5.84%
1.8     268.9 to 292.0 ps, 23.1 ps         163.9 to 180.3 ps, 16.5 ps         3.64%
1.9     224.3 to 245.4 ps, 21.1 ps         137.0 to 152.4 ps, 15.4 ps         4.05%
======= ================================== ================================== =============
