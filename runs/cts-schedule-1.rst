cts-schedule-1: macro offsets tuned on better estimates, scan chains ordered by clock leaf
========================================================================================

Trial runs of the layout stages from the placement of commit 3ac116d (the
layout of signoff-7), in a build folder of their own, with ``make eco
schedule``. The first kept the old trunk tuning with the new estimates and
chain order, and the last is the flow of commit f072694.

Skew schedule
-------------

In signoff-7 the group macro landed 14.6 ps late against its SS plan and
the slot group 6.6 ps early against its FF plan, although the clock-tree
stage had tuned both to within 6 ps. The tree of signoff-7 was read three
ways at SS and FF, each time with the same script, and compared with the
extraction of the routed layout:

============================== ============ ========== ========== ==========
Estimate of the clock wires    Register     Accumu-    Slot       Group
                               mean, SS/FF  lator      early      early
============================== ============ ========== ========== ==========
M5 wires (the stage's own)     224.8/133.6  60.4/34.7  56.3/41.9  53.2/32.5
Extraction rules, placement    216.8/129.0  57.0/32.8  54.5/40.2  50.2/30.8
Extraction rules, trial route  215.5/129.6  56.0/31.9  54.9/41.1  47.3/27.3
Routed and extracted           217.1/131.4  56.1/31.9  55.1/41.6  45.4/25.2
============================== ============ ========== ========== ==========

Two things move between the stage's estimate and the routed layout. The
register mean falls by 7.7 ps at SS and 2.2 ps at FF, because the M5 price
overstates the load of the leaf nets and so the cell delays, which count
more at SS. The group macro's trunk hangs on a branch net far from the
macro, and its routed wire is 5 ps slower at FF than the estimate. The
stage also tuned at SS alone, one buffer size at a time, so the slot group
could not meet its FF plan.

Fix, in ``flow/cts.tcl``:

* After the trees are built, the estimates follow the kit's extraction
  rules, through a hook of the layout tool (``tools/``).
* Each group is tuned for its mean at SS and FF together. Its trunks take a
  tap net (the root buffer's net and the six nearest candidates) and a size
  in turn, and then its macro buffers a size, each against the others'
  latencies as they stand. Members that differ in their share of wire and
  cell delay can then meet both corners where one setting cannot.
* The tuning runs first on the placement estimate and then again on a
  trial global route, which came within about 2 ps of the routed layout.

Hold at FF
----------

The worst hold path of signoff-7 at FF, +4.8 ps, is a shift link between two
entries of the merge buffer, each behind its own clock gate::

    u_merge.g_entry[0].stored_header[4]/CLK  0.1162  (gate of entry 0)
    u_merge.g_entry[1].stored_header[4]/CLK  0.1414  (gate of entry 1)

The chains were ordered by place alone, before the tree existed, so
neighbouring flops of different entries alternate, and 3,990 of the 7,558
links joined two clock leaves. Of the 6,324 hold cells of signoff-7, 3,401
(268 um2, 4.3% of cell area) served scan inputs. The clock-tree stage now
orders each half of every chain again (``flow/scan_order.tcl``), so that the
flops of one leaf net follow each other and the leaf groups run along the
half as before. Each chain keeps its flops and its last flop, so no chain
ends on a synchronizer's first stage. The links between leaves fell to
1,454.

With the hold buffers that this saved, the repair after the tree and at
global route keeps 10 ps of hold margin instead of 5, and the input ports
12 ps instead of 8.

Results
-------

============================== ============== ============== ==============
Figure                         signoff-7      first trial    f072694
============================== ============== ============== ==============
Links between clock leaves     3,990          1,454          1,454
Hold cells (on scan inputs)    6,324 (3,401)  n/a            4,753 (1,324)
Hold buffers, share of area    8.34%          5.99%          6.54%
Hold margin inside, at ports   5, 8 ps        5, 8 ps        10, 12 ps
Repair's worst hold at FF      +5.1 ps        +5.2 ps        +8.7 ps
Repair's worst setup at SS     +61.5 ps       +54.7 ps       +50.7 ps
Accumulator SS, FF (plan 60,   56.1, 31.9     58.5, 32.6     58.9, 33.6
35)
Slot SS, FF                    55.1, 41.6     51.0, 41.5     52.6, 35.2
Group SS, FF                   45.4, 25.2     48.5, 26.9     66.4, 36.2
Worst schedule error           14.6 ps        11.5 ps        7.4 ps
clk_core skew SS, FF           33.1, 31.7     31.9, 32.2     26.8, 30.0
============================== ============== ============== ==============

Offsets are in ps early against the ``clk_core`` register mean, measured by
``make schedule`` on the routed and extracted layout. The hold and setup
figures are the routed repair stage's own, not sign-off's. The slot group
remains the farthest from its plan, 7.4 ps late at SS, with its four macros
spread over 30 ps, since the search judges only the group's mean. The
clock-tree stage now takes about 5.5 minutes instead of 2.5.
