Lyndon-IRE specification
========================

Lyndon-IRE is the in-network reduction engine of one quadrant of the
collective switch. It takes reduction beats from the quadrant's packet
pipeline, adds each child's 32-byte segment into a slot, sends the partial
result to the parent port once every expected child has arrived, and sends
the parent's result back down to the children. It also carries the
neighbouring quadrant's 272-bit egress bus across the block on that
quadrant's clock.

The block is implemented flat as one level, ``ire``, in ASAP7. It holds about
50,000 placed cells and 21 SRAM macros. The ports, header layouts, register
map and reset rules are given in the Lyndon-IRE interface document, and this
document does not repeat them.

Clocks and modes
----------------

========= ========= ======= ===================================================
Clock     Period    Source  Contents
========= ========= ======= ===================================================
clk_core  1111 ps   core    The engine, the engine registers and the 21 macros
clk_pkt   952 ps    packet  The two pass-through stages
hclk      4000 ps   fabric  The AHB-Lite slave and its side of the crossing
========= ========= ======= ===================================================

The three clocks are asynchronous to each other. In functional mode
(``func``) they run at the periods above. In scan shift mode (``shift``)
each clock port carries a 100 MHz test clock, ``scan_en`` is 1, and the
block has no clock multiplexer of its own. Setup uncertainty is 3% of each
period (33.3, 28.6 and 120 ps, and 300 ps in shift) and hold uncertainty
is 8 ps.

Only two signals cross from the engine to ``hclk`` and one back, besides the
held request bundle and read data of the register crossing:

============ ========== ========== ===============================================
Signal       From       To         Scheme
============ ========== ========== ===============================================
xreq         hclk       clk_core   Two-stage synchronizer, four-phase request
xaddr etc.   hclk       clk_core   Held while xreq is high, qualified by xreq
xack         clk_core   hclk       Two-stage synchronizer, four-phase acknowledge
xrdata       clk_core   hclk       Held while xack is high, qualified by xack
core_busy    clk_core   hclk       Two-stage synchronizer, level
core_irq     clk_core   hclk       Two-stage synchronizer, level
============ ========== ========== ===============================================

The pass-through has no crossing, since it lives wholly in ``clk_pkt``.

Resets
~~~~~~

Each domain's reset pin drives a two-stage synchronizer that asserts
asynchronously and releases on the clock. Two plain registers follow it, so
that assertion is aligned to the clock too and every register of the domain
sees the reset change at the same edge. Every register except the two
synchronizer stages takes this as a synchronous reset, which keeps them all on
scan chains, since the kit's scan flip-flops have no asynchronous reset.

The minimum lengths of the interface document follow from what each reset
must clear.

* ``rst_core_n``, 80 ns. The engine must see the reset (three cycles) and
  empty its pipeline (eight cycles), 12 ns in all. The ``hclk`` side must
  see ``core_busy``, which takes at most three ``hclk`` edges (12 ns), but the
  sweep keeps ``core_busy`` high for a further 128 cycles (142 ns) after the
  reset ends, so the flag can't be missed. 80 ns leaves more than six times
  the engine's own need.
* ``hresetn``, 40 ns. The slave enters reset within three edges, and the
  engine must then see ``xreq`` fall (three ``clk_core`` cycles) and drop
  ``xack``, which the slave sees two edges later. That is six ``hclk``
  cycles, and 40 ns is ten.
* ``rst_pkt_n``, 10 ns. One low sample at the second synchronizer stage is
  enough to clear both pass-through stages, so the length need only exceed
  one period. 10 ns is ten periods.

A reset of one domain alone has the effects that the interface document
gives. The engine's sweep after its reset is described below.

Units
-----

================= ==========================================================
Module            Contents
================= ==========================================================
ire               Top, reset synchronizers, scan ports
ire_ingress       Skid buffer, decode, issue checks, hazard wait, egress
                  reservation, scanner and register-port cycles
ire_slot_table    Four slot banks, read-modify-write of slot state,
                  forwarding, completion and drop classes
ire_accum         Sixteen accumulator macros, bank multiplexers,
                  forwarding, lanes and write-back
ire_lane          One 32-bit lane in three stages
ire_group_table   The group macro and its sharing with the register port
ire_merge         Egress queue, credits, grant and egress registers
ire_timeout       Microsecond time, scan pointers and expire requests
ire_regs          Engine registers, counters and the engine side of the
                  register crossing
ire_ahb           AHB-Lite slave, ``hclk`` registers and the ``hclk`` side of
                  the crossing
ire_pass          The two pass-through stages
ire_sram_2p       Wrapper of fakeregfile_128x64
ire_sram_1p       Wrapper of fakeram7_64x28
ire_clock_gate    Wrapper of the kit's integrated clock gate
ire_sync          Two-stage synchronizer
ire_reset_sync    Reset synchronizer with its aligning registers
================= ==========================================================

Memories
--------

=========== ==================== ===== ===================================
Use         Macro                Count Arrangement
=========== ==================== ===== ===================================
Group table fakeram7_64x28       1     64 groups of 28 bits
Slot table  fakeregfile_128x64   4     512 slots of 64 bits, bank slot[1:0]
Accumulator fakeregfile_128x64   16    512 segments of 256 bits, 4 banks
                                       (slot[1:0]) by 4 columns of 64 bits
=========== ==================== ===== ===================================

A bank holds slots whose index modulo 4 is the bank number, at address
``slot[8:2]``. Both macro types have a clock-to-output of 218 ps and a
typical-only timing view, so every figure that rests on them is an estimate.
Their pins are on the left edge in M4, and they obstruct M1 to M4. The
wrappers' behavioural models return the old word for a read of an address
written at the same edge, and the pipeline never relies on it.

The group and slot entry layouts are in the interface document. A slot copies
its group's fields when its first beat arrives, so that rewriting a group
affects only slots that open later.

Macro clocks
~~~~~~~~~~~~

In release 1.5 each macro port has a clock gate of its own, 41 in all: the
group table's ``clk`` and the ``rclk`` and ``wclk`` of every slot-table and
accumulator macro. A gated port is clocked only in a cycle that reads or
writes it, and in every cycle of shift mode. A port that is used without a
clock edge, or clocked in a functional cycle that does not use it, breaks
the rule.

A port is used only for the work that the pipeline and the sweep give it.
The group table's port in particular is used by the sweep, by one access for
each ``GROUP_CMD`` write that the engine serves and by one read for each up
beat that A issues, and in no other cycle. From release 1.8 on, a write
command also reads the old entry before its write, so it uses the port twice.
The testbench of release 1.5 checks both rules in every run and stops at the
first cycle that breaks one, naming the macro's pin.

Core pipeline
-------------

========= ===== ===============================================================
Stage     Cycle Work
========= ===== ===============================================================
(port)    0     The beat is taken into the skid buffer with the current
                ``DROP_IRQ_MASK``.
A         1     Header decode, issue checks and hazard compare. Slot and group
                read addresses go to the macros.
R         2     Slot and group read data (218 ps) through the forwarding
                multiplexers into registers. The accumulator read address goes
                to its macros.
U         3     Slot update: arrival bit, checks, accept or drop, completion
                and the new slot entry, written to the macro one cycle later.
                Lane stage 1 unpacks and flushes the incoming segment. The
                accumulator word is registered through its forwarding
                multiplexer.
L2        4     The accumulator value joins, from R or forwarded. Alignment and
                add.
L3        5     Normalization and rounding into the result register.
W         6     Accumulator write. A beat that sends anything enters the egress
                queue.
E         7     Merge grant with credit check and queue-head update, egress
                register.
(port)    8     ``eg_valid`` is high.
========= ===== ===============================================================

A beat never stalls after it leaves A. The egress queue has eight entries and
is reserved at issue: a counter rises when A issues a beat and falls in the
cycle after U finds that the beat sends nothing, or when E grants one, and A
issues only while the counter is below 8. At full rate, with credits
available, a beat is granted about six cycles after its issue, so the counter
stays below 8 and the reservation costs no throughput (bench run
``workload``).

Forwarding
~~~~~~~~~~

Slot state is forwarded into U from every slot write that the macro would not
yet return on a read. These are the write of the beat two ahead, still
pending, and the write of the beat three ahead, which the macro takes at the
read's own edge. The accumulator is read one stage later than the slot table,
in R, which saves a 256-bit register stage. Its word is forwarded into U from
the result register (the beat three ahead) and from the write that the macro
takes at the read's edge (the beat four ahead), and into L2 from the result
register (the beat two ahead). Each beat carries U's accept bit to W, and a
dropped beat is never a forwarding source. The add, normalize and round loop closes in two
cycles (L2 and L3), so a beat whose slot matches the beat in R waits one
cycle in A, and a beat two or more behind takes the forwarded sum without
waiting. Beats to different slots issue one per cycle in any order (the slot
order S0, S1, S0, S1 runs at full rate).

Shared resources
~~~~~~~~~~~~~~~~

A group-table read command from the register port takes the single-port
macro for one cycle, and a write command for two, and A issues nothing in
them. A write command reads the old entry in its first cycle, and each
contribution to that group still held in the skid buffer keeps a copy, which
R takes in place of the macro's data when the beat issues.

A beat can wait in the skid buffer for as long as the egress partner holds
its credits, so it carries what the register rules give it at acceptance:
its ``DROP_IRQ_MASK`` value, a mark that a later ``INT_STATUS`` clear of bit
1 sets on every beat not yet recorded, and the copy of its group's old entry.
These travel with the beat to the drop record after U. From releases 1.7,
1.8 and 1.9 on, the ordering rules of the interface therefore hold for every
beat, however long it waits. The timeout scanner keeps one pointer
for each bank and reads the slot table through the read ports of the banks
that A is not using. A bank that has been refused to the scanner for 1024
cycles in a row takes the next cycle, and A issues nothing in it. When the
scanner finds an expired stamp it asks A to issue an expire operation, which
goes through U like a beat and so sees every forwarded update.

After the engine's reset ends, a sweep writes zero to all 64 group entries
and all 512 slot entries, the four banks in parallel, in 128 cycles. The sweep
owns the group and slot macros until it is done. Until then ``in_ready`` is
low, the scanner is idle and A issues nothing, neither beats nor expire
operations nor register-port table accesses.

Lanes
~~~~~

The block has ``LANES`` lanes, 8 planned. ``LANES`` is the only sizing
parameter and takes 8 or 4, checked at elaboration. Each accumulator tile
holds two lanes or one, and 5 to 7 lanes give no issue interval shorter than
that of 4. With 4 lanes a beat takes two cycles in the lanes, A issues at most
every second cycle counted from its last issue, and the latency is 9 cycles
for a beat that issues at once. The port still takes a beat in every cycle
while the ingress buffer has room, so a beat taken right behind another waits
for the issue interval as well (up to 11 cycles in the ``latency`` run at 4
lanes). The rate is then 115.2 Gb/s, half the 8-lane figure.

Each lane handles one 32-bit word in every format. Stage 1 (U) unpacks the
word, flushes subnormal inputs and marks NaNs and infinities. Stage 2 (L2)
compares exponents, aligns with guard, round and sticky bits, and adds, or
compares for minimum and maximum. Stage 3 (L3) normalizes, rounds to nearest
even, and applies overflow, the flush of tiny results and the canonical NaN.
The BF16 format uses two half-width paths in the same stages.

Sizes and margins
-----------------

Throughput
  One beat of 256 bits a cycle at 900 MHz is 230.4 Gb/s, against the 230.0
  that the block must carry. The margin is one lost cycle in 576. A stream
  that keeps one bank's read port busy loses one cycle in 1025 to the
  scanner, and runs at 230.18 Gb/s. A refusal limit of 256 would give 229.5
  Gb/s, below the requirement.

Latency
  From the last child's acceptance at the port to ``eg_valid`` is 8 cycles
  (the stage table above), one inside the limit of 9. The second of two
  beats to one slot back to back waits one cycle in A, so its latency is
  9 cycles, at the limit. A beat two or more behind takes the forwarded sum
  and leaves in 8.

Expiry bound
  A slot is visited at least once in 128 x 1025 cycles, 145.8 us at 900 MHz,
  so it expires at most about 146 us after its age reaches ``TIMEOUT``. The
  14-bit time limits ``TIMEOUT`` to 8191 us, so that ages compare correctly
  modulo 2^14 while a full scan takes less than 16,384 - 8,191 us.

Critical loops
  Two loops start at a 218 ps macro access and return to the same banks: the
  accumulator read, add and write-back with its slot-address compare, and the
  slot table's bitmap read-modify-write. With the 33 ps uncertainty and 5%
  derate, a cycle leaves about 1020 ps of path, of which the macro's access
  takes about a fifth. At placement the slot read into U had +129 ps and the
  accumulate loop +89 ps (run place-1).

Floorplan
---------

The core is sized for 52% utilization of standard cells and macros, at an
aspect ratio of 1.3 (width over height), and is fixed at RTL freeze. The
first plan took 50,000 cells of 0.13 um2 on average and came to about 175 by
135 um. The planned size is corrected to the measured netlist as follows.

* Synthesis at ``LANES`` = 8 gives 32,579 cells of 4,728.4 um2. With the
  macros' 5,705.7 um2 the core needs 20,065.6 um2 at 52%.
* At an aspect ratio of 1.3 that is 124.238 um high and 161.509 um wide.
* Rounded up to the row and track grid, the core is 162.864 by 125.280 um
  (20,404 um2, aspect 1.300), which is 51.1% of synthesized area.
* A margin of 2.16 um on each side gives the die, 167.184 by 129.600 um
  (21,667 um2).

Scan flip-flops, clock trees, tap cells and repair buffers then bring the
block to 43,357 placed cells and 58.6% utilization (run signoff-7).

Data flows north to south through four bit-sliced tiles, and the pass-through
crosses west to east over them.

* The accumulator field fills the middle of the core. Each tile serves one
  64-bit column, that is two lanes. It has two stacks of two macros that face
  a vertical channel, the left stack mirrored (MY) with its pins to the east
  and the right one unmirrored (R0) with its pins to the west. The channel
  holds that column's bank multiplexer, forwarding, lanes and write data.
  Neighbouring tiles stand back to back.
* The ingress buffer, issue logic, timeout scanner, the slot tile (four slot
  macros in two facing pairs) and the group macro lie in the north band. Each
  tile's 64 payload bits enter the north edge above its channel.
* The egress queue, merge and egress registers lie in the south band, with
  each tile's payload pins below its channel.
* The pass-through's first stage lies along the west edge and its second
  along the east edge. Its 272 wires cross the macro field on M5 to M7, with
  repeaters in the tile channels. They share M6 over the macros with the
  lanes' buses, so the grid leaves M6 tracks for them.
* The AHB slave, register crossing and ``irq`` lie at the east edge, south of
  the pass-through's east stage.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid straps
M5 over every macro to its M4 supply pins and rises through M6 and M7 to M8
and M9. The block's supply pins are the M9 straps. Static drop must stay under
3% with each two-port macro at 3 mW and the group macro at 1 mW.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of the run that first passed the whole sign-off on the
layout apart from the testbench's start-up checks, with the outline above.
Later RTL changes need a reason from a report, a review or a failing test.

Clock trees and skew schedule
-----------------------------

Each clock has its own tree. Insertion delay is at most 350 ps on
``clk_core`` and ``clk_pkt``, and skew is within 80 ps on ``clk_core``
outside the scheduled groups.

The scheduled groups are the accumulator macros, the slot macros and the group
macro. They are clocked early, so that the 218 ps access has more of the
cycle and the macros' 50 ps input hold at the fast corner is met without a
chain of buffers on every input. Cell delay falls by about 1.8 times from SS to
FF while wire delay stays, so one offset cannot hold within 15 ps at both
corners once it passes about 60 ps. The schedule therefore gives each group's
offset at SS and at FF, each from that corner's ``clk_core`` mean, built by
tree depth and sized from placed timing. It aims at about 60 ps at SS and
never exceeds 100 ps. Each group's latency is measured at SS and FF against
the schedule within 15 ps.

Hold into and out of the scheduled groups, scan paths included, is repaired at
the fast corner. Hold buffers must stay under 10% of the standard-cell area.

Scan
----

Every register but the two synchronizer stages of each reset synchronizer is a
scan flip-flop. Each chain holds registers of one clock domain, about 600 at
most, and is stitched by placement after the first global placement. The block
has 20 chains. Once the clock trees are built, each half of a chain is
ordered again so that the flops of one clock leaf follow each other. A shift
link between two leaves sees their skew, which at the fast corner can exceed
the flop's clock-to-output, so fewer such links need fewer hold buffers. ASAP7's scan
flip-flops have only an inverting output, so chains invert, and the shift
simulation expects that.

Targets measured by the project
-------------------------------

The sign-off command does not measure the following, and the project's own
scripts do: the SLVT share (at most 32% of cells), insertion delay,
``clk_core`` skew outside the groups, each group's latency against the
schedule, hold-buffer area, utilization and aspect ratio, and scan-chain
continuity by a shift simulation.

Speed grades
------------

The block is built in two speed grades from one RTL. They differ only in the
``clk_core`` period and in what the layout does to meet it, so that either
grade drops into the same place in the quadrant.

========== ============= ============ ========================== ===========================
Grade      ``clk_core``  Setup        Constraints and settings   Releases
                         uncertainty
========== ============= ============ ========================== ===========================
900 MHz    1111 ps       33.3 ps      ``ire_func.sdc``,          1.0, and 1.1 (ECO 1)
                                      ``settings.tcl``
1 GHz      1000 ps       30 ps        ``ire_1g_func.sdc``,       1.2, and 1.3 with spare
                                      ``settings_1g.tcl``        cells
========== ============= ============ ========================== ===========================

What stays
~~~~~~~~~~

* The RTL is release 1.1's, that is the released RTL with ECO 1's patch, and
  the 1 GHz grade changes none of it.
* The outline, the ports, their pins and pin order, the macro places and
  orientations, and the power grid with its M8 and M9 straps, where the
  quadrant's grid lands.
* ``clk_pkt``, ``hclk`` and scan shift keep their periods and budgets, and
  so do the register crossing and the pass-through.
* The port budgets of ``clk_core`` stay as absolute times, 450 ps at the
  ingress and 500 ps at the egress, since the packet pipeline keeps its
  share of the cycle and the block takes the whole cut. After the 30 ps of
  uncertainty, the block's own part of an ingress path falls from 628 to
  520 ps, and of an egress path from 578 to 470 ps, before setup and the
  spread of the clock tree.
* Every target of this specification stands at 1 GHz as it does at 900 MHz.
  One beat a cycle is 256 Gb/s at 1 GHz. The macros' power for the static
  drop scales with the clock, to 3.34 mW for each two-port macro and
  1.12 mW for the group macro.

What changes
~~~~~~~~~~~~

* The constraints. ``clk_core`` runs at 1000 ps with 30 ps of setup
  uncertainty. The half-period budgets of ``tick_us`` and the ``clk_core``
  scan ports become 500 ps, and the bound on each direction of the register
  crossing and on ``rst_core_n`` becomes one ``clk_core`` period, 1000 ps.
  Every clock pin is held to a slew of 100 ps at SS and FF, a tenth of the
  period. The constraints don't carry this limit, since neither the timing
  models' writer nor the sign-off command's slew check applies a clock-path
  limit. The project's own check measures it on the sign-off's extraction
  of the routed layout, which reads clock slews about 1.5% above the
  layout's own.
* Synthesis runs against the 1000 ps clock, so it keeps the faster
  structure of the lanes' adders and the engine counters that it traded for
  area at 900 MHz. Placement, the clock trees and repair run the same stages
  with the grade's settings.
* Cell thresholds and sizes. Synthesis and repair may use SLVT wherever a
  path needs it, within the 32% share. The 900 MHz grade used 4.2%.
* The clock tree. Each clock's root net is driven by a BUFx24 instead of a
  BUFx12f, and the macros' trunks get a BUFx24 root buffer of their own
  beside it, so that their long wires load neither the register tree's
  root net nor its slew. Each scheduled macro, not only
  each group's mean, is tuned to its offset, and a change of a buffer's size
  is put on the trial route at once, so that the tuning never reads a route
  that the change left out of date (run cts-grt-1). The tuning charges
  1000 ps of error to any trunk or macro buffer setting whose slew passes
  90 ps, so that it takes one only where every setting does, and sizes the
  macro buffers a last time on a new global route. From release 1.3 the
  tuning also charges every macro's distance from its plan, beside the
  worst macro's, so that a trunk whose macros are not the worst still
  serves its own (run g1-spares-2), and once the trunks are tuned each
  clock pin gets a BUFx12f beside it, which drives the roots. A timing
  model can give the wire from the pin to roots in the middle of the block
  only as a lumped pin load, on which a driver outside times later than on
  the wire itself (run g1-lib-1). The 900 MHz trees are built as before.
* The skew schedule, below.

Slack to find
~~~~~~~~~~~~~

Run signoff-9 gives the 900 MHz layout's worst ``func`` path at SS as
+66.0 ps. At 1000 ps with 30 ps of uncertainty a path has 107.7 ps less,
so that path lacks about 42 ps, and every end within 108 ps of failing at
900 MHz fails at 1 GHz unless it changes. Of the ends of signoff-9, 233 do:

========================================== ===== ==================
Ends                                       Count Worst at 900 MHz
========================================== ===== ==================
Lane adders, results and words (8 lanes)   223   +66.0 ps
Timeout scan pointer, from a slot read     4     +90.4 ps
Engine event counters                      6     +72.2 ps
========================================== ===== ==================

A macro loop at 1 GHz leaves about 924 ps of path at SS after the
uncertainty and the 5% derate, of which the macro's access, 240 ps with its
10% derate, takes about a quarter.

The lanes and counters start at registers, so synthesis against the shorter
clock is their fix. The slot read starts at a 218 ps macro access and ends
in the timeout scanner, so synthesis can only shorten the logic after the
access, and the schedule is the other means.

Skew schedule at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~

A trial layout of the grade with the 900 MHz schedule (run g1-layout-1) met
setup at SS by 53.2 ps. Its worst path was the slot read into the scan
pointer, while the slot macros' inputs had 270 ps of setup to spare at SS
and no end that a slot read reaches came near a hold miss at FF. Clocking
the slot group earlier would have served that path, but the tree cannot
reach it. A macro whose trunk and own buffer both hang on the root level,
the earliest place there is, lands 52 to 59 ps ahead of the register mean
at SS on the layouts built so far (runs g1-layout-3 and g1-layout-4), and
the next level of the tree's nets lies 47 to 51 ps later (runs g1-layout-2
and g1-layout-4). A plan of 75 ps for
the slot group missed by 16 ps.

The schedule therefore keeps one offset for every group, as at 900 MHz, at
the root level's reach with room on both sides. At 1 GHz the macros' branch
holds a larger share of wire delay, so its offset falls by about 1.6 times
from SS to FF rather than 1.8, and each group is planned at 52 ps at SS and
33 ps at FF. The slot read then has less than in the first trial layout, and
the accumulator's read data is registered before the lanes add.

=========== =========== ===========
Group       Early at SS Early at FF
=========== =========== ===========
accumulator 52 ps       33 ps
slot        52 ps       33 ps
group       52 ps       33 ps
=========== =========== ===========

Each macro of a group, and not only the group's mean, must stay within
15 ps of its offset at SS and FF in this grade, and no offset may pass
100 ps.

Spare cells
-----------

From release 1.3 the 1 GHz grade holds spare cells, so that a later change
of a few tens of gates and a few flip-flops can be made in the metal and via
layers alone, with the base layers of the release kept. The 900 MHz grade
holds none.

Mix
~~~

The mix follows the cells of ECO 1's netlist difference (Engineering change
1, As built): 197 cells, of which 64 inverters, 66 AND-OR and OR-AND gates
(36 OA332, 11 AO32, 5 AO332 and smaller), 38 OR and 17 AND gates, 5 NAND and
NOR gates and 7 scan flip-flops. Synthesis mapped those cones to large
complex gates. A change in metal is mapped by hand onto fewer and simpler
functions, so a spare group holds small gates of each kind, with two-input
AND-OR gates as multiplexers, since the kit has no multiplexer cell.

=================== =========== ============================================
Function            Per group   Cell
=================== =========== ============================================
Inverter            4           INVx1 (3), INVx3 (1)
Buffer              2           BUFx2
NAND, NOR           2, 2        NAND2x1, NOR2x1
AND, OR             1, 2        AND2x2, OR2x2
AND-OR-invert       1           AOI22x1
OR-AND-invert       1           OAI22x1
Multiplexer         2           AO22x1, with an inverter for the select
AND-OR, OR-AND      1, 1        AO32x1, OA22x2
XOR                 1           XOR2x1
Scan flip-flop      2           SDFHx1, the scan multiplexer built in
Tie cells           1 + 1       TIEHIx1 spare, TIELOx1 that ties the group
=================== =========== ============================================

A group is 24 cells of 2.77 um2, all LVT. Every input of the group, the
flip-flops' D, SI and SE included, is tied low by the group's own TIELOx1.
The outputs are left open, so a change connects a spare by cutting its
input from the tie net and wiring its output to its loads. The spare
TIEHIx1 gives a change a constant one where it needs one, for example to
use an AO32x1 as a second multiplexer.

Where they stand
~~~~~~~~~~~~~~~~

Groups stand in clusters beside the logic that changes most, and the rest
are spread over the core. The placement step finds each cluster's region by
its registers in the first global placement and puts the cluster at the
free point nearest to them on average. A region's registers are its
flip-flops and clock gates. The groups of a cluster stand on a ring of 5 um
radius around that point, and clusters stay 12.5 um apart. Release 1.5
finds the regions on a trial timing-driven placement instead, where the
registers stand nearer to where they end, and puts each cluster where its
farthest group lies nearest to a register of its region, since a spare is
held to its nearest register. A region whose registers stand in groups far
apart then gets its cluster beside one group.

============= ===================================================== ======
Cluster       Registers of the region                               Groups
============= ===================================================== ======
registers     Engine registers and counters (``u_regs``)            6
crossing      Both sides of the register crossing (``u_ahb.x*``,    2
              ``u_regs.x*`` and their synchronizers)
merge         Grant, queue pointers, credits and egress registers   4
              of the merge
slot          Slot control: events, sweep, store and read-modify-   3
              write registers
timeout       Timeout scanner                                       3
spread        None: each group as far from the others as the free   16
              area allows
============= ===================================================== ======

No spare stands in the accumulator's tile channels, from the south mouth to
the north mouth above the slot tile, where the accumulator buses, the lanes
and the payload bits run, nor in the pass-through strips, nor within a
macro's halo. The merge's grant and queue pointers sit in the tile channels,
so its cluster stands in the south band below them, beside the egress
registers, and 17 to 25 um from the grant's own pointer, valid and credit
registers (trial layout g1-spares-1). A change of the grant therefore pays
for that wire out of the grant's slack, which was about 290 ps after one
spare gate on that layout. Each spare of a cluster must lie within 15 um of
a register of its region.

The 34 groups hold 816 cells of 94.2 um2, 68 of them flip-flops. A change
near the register port can use the eight groups of the registers and
crossing clusters: 16 flip-flops, 16 AO22 and 8 AO32 gates as multiplexers,
8 AOI22 and 8 OAI22 gates, 32 inverters and about 90 other gates. Each other
cluster gives a change of up to 6 or 8 flip-flops and 40 to 60 gates, and
each spread group 2 flip-flops and 20 gates within its reach.

Clock, scan and the flow
~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops hang on ``clk_core``. A flip-flop whose clock pin is
tied is an unclocked register to the timing's setup check, which the
sign-off requires clean, and its clock would then have to be wired to a
leaf by the change anyway. On the trial layout g1-spares-1 the spares'
clock latency lies inside the registers' spread at SS and FF. The tree builder takes them as sinks of the
register tree. Their 64 clock pins add about 31 fF to the tree (0.49 fF
each in the kit's Liberty), against about 1,300 sinks, so skew and
insertion should move within the tree's own spread. The scheduled groups
are the macros, which the spares do not join. The spares do change the
placement, though, and with it the tree that the macros' trunks are tuned
on, so the schedule is judged again on every layout and the clock-tree
stage stops when a macro ends over 15 ps from its plan on the trial route.
The clock power of the spares is measured with the rest on the workload. A change
that needs a flip-flop on another clock moves its clock pin to a leaf of
that clock, in metal.

The spares are placed after scan stitching, so they are on no chain, and
their D, SI and SE are tied low. A change that uses a spare flip-flop either
leaves it off the chains, which the change's record must state, or links it
into a chain in metal. The spare gates and the tie nets are marked don't
touch, so repair neither sizes, buffers nor removes them. The flip-flops are
left free, since the tree builder stops on a flip-flop that is marked don't
touch, and repair has no path through them to work on, since their D is
constant. Hold repair sees no path either. The spares are placed with fixed
status before the timing-driven placement, so placement, the tree, repair
and routing work around them, and fill goes into the gaps around them. The
flow places no decap cells.

At release 1.2 the placed utilization is 58.2% (run signoff-10). The spares
add 94.2 um2, 0.46% of the core, in the same outline, so the standard cells
of the function keep the density that they had, and the cell count and
utilization are given with and without spares.

ECO 1 in spare cells
~~~~~~~~~~~~~~~~~~~~

ECO 1 added a seven-bit mask register that resets to ``7'h7F``, its
read-back and a changed status condition, which takes the mask bit of the
dropped beat's class. Mapped by hand onto spare functions it takes:

================================================ ===================================
Part                                             Spare cells
================================================ ===================================
Seven mask bits with write enable and set        7 flip-flops, 7 multiplexers,
                                                 7 inverters (the flops have only
                                                 QN), 7 set gates
Read-back of the mask onto ``xrdata[6:0]``       7 multiplexers or AO32
Address decode of the new register               about 3 NAND and NOR gates
Selection of the class's mask bit (three bits)   7 multiplexers, 3 inverters
Masked drop condition of ``int_status[1]``       about 4 gates
================================================ ===================================

That is 7 flip-flops and about 45 gates, 21 of them multiplexers, within the
16 flip-flops and 24 multiplexers of the registers and crossing clusters.
Their groups stand 8 to 24 um from the read data and interrupt registers
that such a change touches (trial layout g1-spares-1, with four register
groups), which a new register bit's paths meet with hundreds of picoseconds
of setup to spare. A change of this kind is covered. Not covered are a
change of more than about 16 flip-flops or 24 multiplexers at the register
port, any change to the accumulator's lanes or buses (64 bits a tile, and
no spares in their channels), to a macro, a port or the clock trees'
structure, and a change whose new stage lands on a path with less slack
than a spare gate and its wire cost. On the trial layout that cost was
about 20 ps for the gate beside its load and about 1.5 ps more for each um
of wire, 45 ps at the reach of 15 um. Every ``clk_core`` path of release 1.2
with less than 30 ps at SS ends in the accumulator's lanes, and outside the
accumulator the trial layout has no ``clk_core`` path under 74.8 ps.

The 4-lane derivative
---------------------

Release 1.6 is a lower-cost part for quadrants that need half the ingress
rate. It is release 1.5's function with ``LANES`` set to 4 and ``clk_core``
at 900 MHz, laid out anew in an outline of its own. A beat takes two
cycles in the lanes, so the block carries 115.2 Gb/s (Lanes, above).

A beat that issues at once leaves 9 cycles after it was taken at the port,
and every beat leaves 8 cycles after it issues. A beat taken right behind
another waits for the issue interval, so the second of two children taken
back to back to one slot leaves after 10 cycles, and the ``latency`` run
reaches 11. The derivative's limits carry no latency goal, since the worst
case counts the beats queued behind the issue interval. The testbench
checks at 4 lanes that every beat leaves exactly 8 cycles after its issue
and that each beat that issues at once leaves after exactly 9.

What stays
~~~~~~~~~~

* Release 1.5's RTL, that is the released RTL with ECO 1, ECO 2 and the
  gated macro clocks. Only the top's default ``LANES`` changes, in a patch
  set of its own, and the testbench builds that default with no parameter
  on its instance.
* Every unit and all 21 macros keep their size: 512 slots, sixteen 128x64
  accumulator banks, four slot banks and the 64x28 group table.
* The 900 MHz constraints of release 1.0, the clock and port names, the
  pin sides and the scan ports.
* The clock-tree and power settings of release 1.5: a gate beside each
  macro clock pin, one more root stage on the register tree, a buffer beside
  each clock pin, recovery of power in the clock-tree stage and on the
  routed layout, and each logic cell's flavor chosen by its slack.

Outline
~~~~~~~

The core is sized as for release 1.0, from the first synthesis of the
4-lane netlist, and is fixed as a goal of the derivative's sign-off
configuration within 1 um2.

* Synthesis at ``LANES`` = 4 gives 24,539 cells of 3,792.9 um2. With the
  macros' 5,705.7 um2 the core needs 18,266.6 um2 at 52%.
* At an aspect ratio of 1.3 that is 118.538 um high and 154.099 um wide.
* Rounded up to the row and track grid, the core is 154.656 by 118.800 um
  (18,373.1 um2, aspect 1.302), which is 51.7% of synthesized area.
* A margin of 2.16 um on each side gives the die, 158.976 by 123.120 um
  (19,573.1 um2).

The die is 9.7% smaller than release 1.0's 21,667 um2. Four lanes are
9,249 cells and 1,077.6 um2 of release 1.5's 8-lane netlist, the
difference between the two netlists (33,788 cells
of 4,870.5 um2), 22% of its standard-cell area, while the macros, the
ingress and egress buffers, the egress queue and the pass-through keep
their size.

Floorplan
~~~~~~~~~

Release 1.0 stacks two accumulator macros (67.2 um) under the slot tile
(33.6 um). In a core 118.8 um high, three macro rows on a 34.56 um pitch
would leave 15.1 um for the north and south bands together, too little for
the ingress buffers, issue logic and egress queue. The derivative's field
is therefore two macro rows high and five tiles wide.

* Four accumulator tiles and the slot tile, each two stacks of two macros
  facing a vertical channel, the left stack mirrored (MY) with its pins to
  the east and the right one unmirrored (R0) with its pins to the west.
  The slot tile stands in the middle, under the issue logic and the
  header pins.
* At 4 lanes lane l adds word l in the first phase and word l + 4 in the
  second, so lanes 0 and 1 serve columns 0 and 2, and lanes 2 and 3
  columns 1 and 3. The columns therefore stand in the order 0, 2, slot
  tile, 1, 3 from west to east, so that each lane pair sits between its
  two columns. Each column's payload pins stay over its own channel.
* The tiles are 28.080 um wide and their channels 11.080 um. A 64-bit
  column has the same macro pins as at 8 lanes, so its channel carries as
  many bank wires, and the channels must be read in the congestion map of
  every trial.
* The pass-through strips are 6.48 um wide. Placement puts each stage
  register beside its port, with the input buffer and reset gate between
  them: the 272 first-stage flops at the west edge and the 272
  second-stage flops at the east edge, 99.1 um2 of flops a side. The
  floorplan check fails if any of them stands between the strips.
* The field runs from y 19.44 to 88.56 um. The south band (17.28 um) holds
  the egress queue, merge and egress registers, and the north band
  (32.40 um) the ingress buffers, issue logic, timeout scanner and engine
  registers.
* The group macro lies in the north band, north of the slot tile's left
  stack, with its pins (east, MY) at the slot channel's north mouth. It
  reaches west over the back-to-back stacks of the slot tile and the tile
  west of it, so that it covers no channel.

Pins stay on their sides. Each accumulator column's 64 payload bits enter
the north edge and leave the south edge over its channel, 64 pins in
11.08 um on M5 and M7 in turn, so that along the edges the payload runs
in the columns' order (bits 0 to 63, 128 to 191, 64 to 127, 192 to 255
from west to east). The headers and controls lie over the
middle, from the east edge of the channel west of the slot tile to the
west edge of the one east of it (45.1 um).
``pt_in``, ``clk_pkt`` and ``rst_pkt_n`` spread over the whole west edge,
``pt_out`` over the east edge above the register port, which takes the
southern 30% of the east edge.

Pass-through tracks
~~~~~~~~~~~~~~~~~~~

The 272 pass-through wires run west to east from one strip to the other,
about 150 um. The macros block M1 to M4, so over the field only M6 carries
horizontal wires: 1,080 tracks in the field's 69.12 um, about 940 after
the M6 straps of the grid. The pins lie over the whole edge, so about 58%
of ``pt_in`` and 62% of ``pt_out`` enter at the field's height, and the
rest can cross in the bands on M2, M4 and M6. Even with all 272 wires over
the field, they take 29% of its M6 tracks. The lanes' and banks' buses
across the tiles share the rest. With the columns in their natural order
the trial placement crossed up to 502 nets over the field at one cut,
222 of them the accumulator's (run l4-review-3), which the order by lane
pairs shortens. Repeaters, where repair needs them,
go in the tile channels. The flop-to-flop path has one ``clk_pkt`` cycle
(952 ps), and the latency from ``pt_in`` to ``pt_out`` is exactly two
``clk_pkt`` cycles, which the bench's ``passthrough`` run checks.

Clock trees and skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock keeps its own tree, with insertion at most 350 ps on
``clk_core`` and ``clk_pkt`` and skew within 80 ps on ``clk_core`` outside
the scheduled groups. The three groups are clocked early by 60 ps at SS
and 35 ps at FF, as in release 1.0, since the period, the macros' 218 ps
access and their 50 ps input hold at FF are the same (Clock skew schedule,
The 4-lane derivative). Each macro, and not only each group's mean, must
stay within 15 ps of its offset at SS and FF, and no offset may pass
100 ps.

The ``clk_core`` pin is the 68th of the 69 header pins, at x 101.1 um over
the east end of the headers, so the outer channels lie about 78 um west
and 35 um east of it.

Hold at the macro pins
~~~~~~~~~~~~~~~~~~~~~~

At FF a macro needs its inputs stable 50 ps after its clock edge. A
register clocked 35 ps after the macro launches after its own
clock-to-output and the wire, so each input path starts with 35 ps plus
the flop's delay of that 50 ps already spent, and repair at FF adds the
rest where a path is short. Out of the macros, the read data leaves after
the access time, which is far above any register's hold. Hold is repaired
at FF in both modes, and hold buffers must stay under 10% of the
standard-cell area.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's, at the same pitches: rails on M1 and M2, M5
over every macro to its M4 supply pins, M6 and M7, and M8 and M9 for power
alone, whose straps are the block's supply pins. Signals route on M2 to
M7. The same 61 mW of macro power (each two-port macro at 3 mW, the group
macro at 1 mW) stands in a core 10% smaller, and static drop must stay
under 3% on each rail.

Scan
~~~~

The 20 chains keep their ports and one clock domain each: 18 chains of
344 or 345 ``clk_core`` flops, one of 546 ``clk_pkt`` flops and one of 113
``hclk`` flops (run lanes4-place-1). They are stitched by placement after
the first global placement and ordered again by clock leaf once the trees
are built, as in release 1.0.

Spare cells
~~~~~~~~~~~

The derivative has no spare cells, as the 900 MHz releases 1.0 and 1.1
have none. A later change of its function is laid out anew.

Targets
~~~~~~~

Every target of this specification stands for the derivative, measured on
its routed layout at 900 MHz: setup at SS, and hold at SS and FF, in
``func`` and ``shift`` with 5% on-chip variation; SLVT at most 32% of
cells; the skew schedule, skew, insertion and hold-buffer share above;
static drop under 3% per rail; clock slew at every clock pin within
100 ps at SS and FF, as in the 1 GHz grade, since the trees are built to
the same 90 ps bound; the pass-through's latency of two ``clk_pkt``
cycles; the scan shift simulation through every chain and the four-state
check. The bench must carry at least 115.0 Gb/s. Power on the workload
and leakage are measured and given beside releases 1.1 and 1.5, and carry
no goal.
