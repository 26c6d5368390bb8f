Lyndon-IRE design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan added cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-beat messages give the slot order S0, S1, S0, S1. With the
       accumulator value joining at lane stage 1, the second S0 waits until
       the first S0's sum is in the result register, so two beats issue in
       three cycles (154 Gb/s), and the last child of a back-to-back pair
       leaves after 10 cycles.
     - serious
     - The accumulator value joins at L2, so the add, normalize and round loop
       closes in two cycles. Only a beat whose slot matches the beat in R
       waits, for one cycle.
     - ``workload`` (interleaved two-beat messages at one beat a cycle,
       against the model), ``latency`` (back-to-back pair at most 9 cycles),
       placed timing of the two-cycle loop at SS.
   * - R2
     - With credits spent and releases arriving one a cycle, a free-entry rule
       counted over R to W admits a ninth beat into eight entries, and it is
       lost at W.
     - serious
     - A reservation counter rises at issue and falls in the cycle after U
       finds the beat sends nothing, or when E grants one. A issues only
       below 8.
     - ``credits`` (credits held at zero under back-to-back releases), the
       queue-depth assertion in the RTL, every beat in order once credits
       return.
   * - R3
     - After a core reset a waiting group write reaches the macro and is then
       cleared by the sweep, although it returned OKAY. The scanner reads
       stale slots ahead of the sweep, and its expire write meets the sweep's
       write on one port.
     - serious
     - The sweep owns both tables until done. The scanner is idle and A
       issues nothing, register table accesses included. STATUS gives
       ``core_busy`` and a sticky ``core_reset`` flag.
     - ``core_reset`` (random tables, minimum-length reset, group writes
       during it and in each of the first 70 cycles after it, every group
       read back, every slot free), the one-writer assertion on every macro.
   * - R4
     - A core reset during a register access is caught by the ``hclk`` side
       only some of the time, which then returns cleared data with OKAY, or
       stalls ``hreadyout`` for the whole reset.
     - serious
     - ``core_busy`` reaches ``hclk`` through a synchronizer. Every engine
       access, a waiting one included, ends in ERROR while it shows busy,
       ``xreq`` drops only once ``xack`` is seen low, the bundle and read data
       are not reset, and the reset's minimum length covers the round trip.
     - ``core_reset`` (a reset at each cycle of a read and a write: OKAY with
       correct data or ERROR, a write at most once, ``hreadyout`` low no
       longer than the crossing latency), ``resets``.
   * - R5
     - A repeated child's beat is dropped in U, but its lane result still
       reaches the result register, and the next accepted beat to the slot
       takes it by forwarding. The parent receives a0 + 2a1 + y. Every drop
       class has the same fault.
     - serious
     - Each beat carries U's accept bit to W, and only accepted accumulator
       writes are forwarding sources.
     - ``drops`` (each class, then an accepted beat to the same slot 1, 2, 3
       and 4 cycles later, bit for bit against the model), the pipeline model.
   * - R6
     - An IDLE with ``hsel`` high needs a zero-wait OKAY, while engine reads
       need wait states. A registered ``hreadyout`` loads from state older
       than either address phase, and one decoded from the pins misses the
       budget by 120 ps.
     - serious
     - The inputs are registered and ``hreadyout`` is a small decode of the
       registered address phase and the crossing state.
     - ``regs`` (IDLE, read and write back to back under the protocol
       checker), the output budget of ``hreadyout`` in sign-off timing.
   * - R7
     - A buffer stage takes 40.0 ps at SS and 22.6 ps at FF with one wire RC
       for every corner, so a group built to -100 ps at SS reads about -56 ps
       at FF, 44 ps off a single written offset.
     - serious
     - The schedule gives each group's offset at SS and at FF from that
       corner's mean, built by tree depth, about 60 ps at SS.
     - The schedule script after clock tree synthesis and on the routed
       database, at SS and FF separately.
   * - R8
     - Each tile holds two lanes or one, so 6 lanes run at the rate of 4 with
       more area, and a free-running issue phase with 4 lanes can give a
       latency of 10.
     - minor
     - ``LANES`` is 8 or 4, checked at elaboration, and with 4 lanes the issue
       interval counts from the last issue.
     - Elaboration at 6 that fails; throughput and latency at 8 (1 cycle a
       beat, 8 cycles) in the bench, and all twelve bench runs at 4
       (``make bench-lanes4``: 115.23 Gb/s, 9 cycles for a beat that issues
       at once, each egress beat at the cycle its issue order gives).
   * - R9
     - Single-beat messages to slots 0, 4, 8 and on keep bank 0's read port
       busy, so a missing child of slot 0 never expires during that traffic.
     - minor
     - A pointer for each bank, and a bank refused for 1024 cycles in a row
       takes one cycle in which A issues nothing.
     - ``bank0`` (that stream with a short timeout, expiry within the bound).
   * - R10
     - The group macro has no write mask, so a byte write would fill the
       other bits from undefined byte lanes.
     - minor
     - The table is reached through a staging data register and a command
       register, so every macro write is a whole entry.
     - ``regs`` (a full write, a byte write to the staging register, a
       command and a read-back of the merged entry).
   * - S1
     - Groups 1 and 2 have the same mask and operation. Child 1 of group 2
       sends to a slot that child 0 of group 1 has opened. No rule compares
       the group, so the beat is added and group 1's own child 1 is later
       dropped as a repeat. A release of group 2 also frees group 1's waiting
       slot.
     - serious
     - A contribution to an open slot and a release to a waiting slot are
       accepted only if the header's group equals the slot's. Any other is
       dropped in the new class MISMATCH.
     - ``drops`` (MISMATCH for a contribution and a release, followed by the
       right group's beats), the message model.
   * - S2
     - A synchronizer's output falls as soon as its reset pin falls, at any
       point in the cycle, and the domain's registers sample it as data. At
       one edge some of them can see the reset and others not, so the
       crossing's request can load while its address and data clear.
     - serious
     - Two plain registers follow each synchronizer, so that assertion is
       aligned to the clock as well. The minimum reset lengths include them.
     - ``resets`` (each reset asserted at random phases in mid-traffic), the
       crossings check of sign-off.
   * - S3
     - ``hresetn`` rises and the master starts a write in the first cycle,
       while the internal reset still holds the address-phase registers at
       IDLE. The data phase then returns OKAY and the write is lost.
     - serious
     - The address-phase registers are not reset and sample the bus
       throughout. A transfer taken during the internal reset is held with
       ``hreadyout`` low and served when the reset ends.
     - ``resets`` (an access in the first cycle after ``hresetn`` rises, with
       ``hready`` from the bus).
   * - S4
     - A continuous stream to slots 0, 4, 8 and on keeps bank 0 refused to
       the scanner. With a limit of 256 refusals the forced cycle brings the
       rate to 229.5 Gb/s, below the 230.0 required, and a test with
       rotating banks never shows it.
     - serious
     - The limit is 1024 refusals, which gives 230.18 Gb/s and a full scan of
       a bank within about 146 us.
     - ``bank0`` (throughput of that stream at 230.0 Gb/s or more).

ECO 1: drop-interrupt mask
--------------------------

The drop-interrupt mask of release 1.1 was reviewed before its layout stage
was scripted, against the interface document, the RTL patch, the ECO plan in
the engineering changes document and the sign-off configuration of ECO 1, at
commit 7f48026. Bench runs were made on the copy of the sources that
``make eco-sources`` builds from that commit, and layout figures come from the
routed layout and chain list of run signoff-8. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
should cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released ``regs`` run treats 0x13C as unmapped. It expects 0 after
       reset and after a write of 0xFFFFFFFF, and its random back-to-back
       sequences write 0x13C with random data, which leaves the mask at a
       random value ahead of the dropped-beat interrupt checks of the same
       run. On the patched copy ``regs`` fails 11 checks, the first being
       "register 13c is 0000007f, expected 00000000", while ``drops``,
       ``random``, ``misuse``, ``core_reset`` and ``resets`` pass. The
       sign-off configuration of ECO 1 runs the released bench on that copy,
       so its bench, gate simulation and mutant checks cannot pass.
     - serious
     - A testbench patch beside the RTL patch moves 0x13C from the unmapped
       addresses to the RW registers of the bench's register model, with
       reset 0x7F and bits 6:0, and writes 0x7F back after the random
       sequences.
     - ``regs`` on the patched copy, and the bench check of the ECO 1
       sign-off.
   * - E2
     - No run clears a mask bit. Every drop in the released runs meets the
       reset value, or in ``regs`` a random mask that in this draw enables
       the classes of its drops. The patched RTL with the mask ignored,
       which is the next state of release 1.0, therefore passes every run,
       and so does any mutant of the new select. With E1 fixed, reads of
       0x13C catch mutants of the register itself but still none of the
       select.
     - serious
     - Add a run for the mask to the patched bench and to the copy's design
       description. It drops a beat of each class with its bit clear and
       with it set, and checks the counter, ``INT_STATUS`` bit 1 and ``irq``
       against the reference model, which already holds the mask. It also
       writes each byte lane and the halfword at 0x13E, writes 0xFFFFFFFF
       and reads 0x7F, and checks that a write during the sweep ends with
       ERROR and leaves 0x7F, that ``hresetn`` alone keeps the mask, and that
       ``rst_core_n`` restores it.
     - The new run, and the mutant check of the ECO 1 sign-off.
   * - E3
     - The row on a ``DROP_IRQ_MASK`` write and a drop, under Where requests
       meet, places the boundary at a ``clk_core`` edge. The RTL does exactly
       that, because ``int_status`` takes the mask as it stood before the
       edge at which the write loads it. From the ports, though, neither the
       edge at which the write lands nor the edge at which a drop is counted
       can be seen. A test that offers a beat of a masked class a few cycles
       before the write's address phase therefore has no expected value.
     - minor
     - Give the old-mask side in port terms as well. A beat accepted at the
       ingress at least the ingress-to-counter latency before the write's
       address phase meets the old mask, and one accepted after the OKAY
       meets the new one. Check the exact edge with a probe of ``u_regs``,
       as the crossing checks of the bench already reach inside.
     - The mask run (both bounds from the ports, the exact edge by probe).
   * - E4
     - Under Resets, ``rst_core_n`` "clears the engine registers and
       counters", but it sets ``DROP_IRQ_MASK`` to 0x7F. The register map
       text says "Like every engine register, DROP_IRQ_MASK is set to 0x7F",
       which reads as if every engine register were set to 0x7F. Neither
       says that clearing a mask bit leaves an ``INT_STATUS`` bit 1 that is
       already set, so software must clear ``INT_STATUS`` after the write's
       OKAY.
     - minor
     - The reset table names the mask as set to 0x7F, and the register map
       text states the pending-bit case in one sentence.
     - The mask run (reset value after ``rst_core_n``, a bit set before a
       mask write stays set).
   * - E5
     - The flops of ``int_status`` and ``int_enable`` share clock leaf
       ``clknet_leaf_60_clk_core``, whose flops lie 23 in chain 13 and 4 in
       chain 12. The Scan section of the integration document gives chain
       13 as 384 flops that return ``scan_in`` unchanged and chain 12 as 385
       that invert it. Seven
       new links make chain 13 odd or chain 12 even, and any split of an odd
       number of flops flips at least one chain. The block's shift
       simulation takes the parity from the netlist it traces, so it passes,
       and a chip test pattern written from that section fails on the
       chain.
     - serious
     - The ECO stage writes its own chain list. The Scan table of the
       integration document for release 1.1 is taken from that list, and a
       check compares the two for length and parity, seen to fail on the
       release 1.0 table.
     - The shift simulation of the ECO netlist on the new chain list, and
       that comparison.
   * - E6
     - The sign-off's frozen check counts a clock tree's sinks, so seven new
       sinks on a leaf fail a kept clock tree. A kept placement forbids the
       removal of any start cell, and the plan removes the released cells
       that only fed the replaced logic. A kept logic allows sizes, buffers
       and like changes only, never new gates or registers. The plan's
       freeze therefore cannot pass as written. The committed
       configuration of ECO 1 has no frozen section and no goals at all, so
       a layout rebuilt from scratch passes the frozen check with nothing to
       judge. "The routed database of release 1.0" can also be read as the
       route stage's database, which lacks the released port hold buffers.
     - serious
     - Freeze against the final database of release 1.0, from which its DEF
       and GDS were written. Keep ports, pins, pin order, outline, placement
       and the clock tree, and list as exceptions each removed cell and each
       leaf net that gains sinks, with a reason. Keep the wires on M8 and
       M9, which carry only power. Bound the added, removed and moved cells
       and the rerouted nets by the netlist difference of plan step 3.
     - The frozen and goals checks of the ECO 1 sign-off, once on the ECO
       layout and once on a copy with one more released cell moved, which
       must fail.
   * - E7
     - Plan step 6 runs the released routed repair again. That repair
       touches hold only when the worst slack is negative and then repairs
       to 2 ps. Release 1.0 repaired every path inside the block to 10 ps
       at the clock-tree stage, to leave room for the chip's flat timing,
       and every input path to 12 ps. A new shift link or a reset path into
       ``drop_mask`` that lands at +3 ps at FF is left as it is and can fail
       at chip level.
     - minor
     - Repair hold on every new and reconnected endpoint with 10 ps of
       margin, 12 ps on any path from an input port, and report each such
       endpoint's hold slack at FF.
     - The ECO stage's endpoint report at FF, and the slack check of the
       ECO 1 sign-off at FF.
   * - E8
     - The leaf of ``int_status`` and ``int_enable`` drives 27 flops, and
       the largest register leaf of ``clk_core`` drives 30. All seven new
       flops on that leaf raise its load by a quarter and move the clock of
       27 released flops, whose paths the plan does not count as reached by
       the change. A flop placed on one leaf but linked between flops of
       another adds two links across leaves, which need hold buffers in
       shift.
     - minor
     - Spread the new flops over the two nearest register leaves of
       ``u_regs`` and link each inside a run of its own leaf. Count every
       path through a leaf that gains sinks as reached by the change, for
       the repair and its report.
     - The clock skew report and the schedule check on the ECO layout, and
       setup and hold of that leaf's flops at SS and FF.

The review found no fault in the following. A write that the sweep meets ends
with ERROR and leaves the reset value, because ``core_busy`` stays high from
the reset to the end of the sweep. ``hresetn`` alone leaves the mask as it is.
Byte lanes, bits 31:7 and the write enable follow ``INT_ENABLE``, so the new
flops load only once the synchronized request is seen, as the qualified
scheme of the request bundle requires, and the reference model merges the
lanes in the same way. Chain 13 or 12 grows to 391 or 392 flops, well under
600, and a flop inserted between two links never ends a chain. The
``event_class`` and ``event_drop`` registers lie within 15 um of
``int_status[1]`` in run signoff-8, so the added select is short next to the
released paths at SS. Bit 7 of ``drop_select`` is constant, but the slot table
never records class 7, so a mutant of it changes no output and the mutant
check replaces it by proof. A Verilator lint with every warning on gives the
same result on the released and the patched RTL.

Each finding was then dealt with as follows before release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - ID
     - Outcome
     - Covered by
   * - E1
     - The testbench patch moves 0x13C to the read-write registers of the
       register run, with reset 0x7F, and restores it after the random
       sequences.
     - The bench check of ECO 1 (run signoff-eco1-1).
   * - E2
     - The ``drop_mask`` run, chained after ``drops``, drops each class with
       its bit set and clear and checks the counter, ``INT_STATUS`` and
       ``irq``. It also writes byte lanes, writes during the sweep and across
       the engine reset, and accesses the register in the first cycle after
       each reset.
     - ``drop_mask``. Mutants 30 of 30 and 20 of 20, and seven mutants of the
       new logic made by hand, all caught.
   * - E3
     - The interface document gives both bounds in port terms, and the sweep
       checks them. The exact engine edge stays unseen at the ports and is
       listed among the open items.
     - ``drop_mask``, which fails on a drop judged 8 cycles late.
   * - E4
     - The reset table and the register text are reworded.
     - --
   * - E5
     - The integration notes give the chains of release 1.1, and ``make
       handoff`` holds each release's table to its layout's chain list.
     - ``check-scan-table`` in ``make handoff``.
   * - E6
     - The configuration of ECO 1 freezes ports, pins, pin order, outline,
       placement, clock tree and the M8 and M9 wires against the final
       database of release 1.0, lists the 7 new sinks and the 76 removed
       cells, and bounds the difference by goals.
     - The frozen and goals checks (run signoff-eco1-1).
   * - E7
     - The change's repair gives every end that it reaches 10 ps of hold
       margin at FF and reports the least of them (12.8 ps, so no buffer was
       needed).
     - The repair step's report (run signoff-9).
   * - E8
     - Not done. All seven flip-flops stand on one leaf, which grows from 29
       to 36 sinks. Listed among the open items.
     - The sign-off clocks and slack checks, and ``make eco1-schedule``.

1 GHz speed grade
-----------------

The plan of the 1 GHz grade (the specification's section on speed grades)
was reviewed before the grade's layout was settled, as it stood with the
BUFx24 root, the 90 ps tuning bound and the schedule of 58 ps at SS and
36 ps at FF. The trunks' own root buffer and the schedule of 52 ps and
33 ps came later (run g1-layout-4) and were not reviewed. The cases were worked on the trial layouts g1-layout-1 to 3,
timed on their own and on the sign-off's extraction. The review first found
the group macro 19.4 ps late at SS on layout g1-layout-2, which runs
g1-layout-2 and g1-layout-3 already record and fix, so it has no row here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock slew limit of 100 ps is judged on the layout's own
       extraction, and no check of the sign-off command applies it: its slew
       check reports no pin even with the limit cut to 50 ps. On layout
       g1-layout-1, ``macro_trunk_4/A`` reads 99.9 ps at SS on the layout's
       extraction, a pass, and 101.4 ps on the sign-off's, over the limit.
     - serious
     - The project's check reads the sign-off's extraction in ``make
       signoff``, and the specification says that it alone applies the
       limit. The limit left the constraints, whose timing models carried
       the library's 306 ps on the clock pins instead and so failed the
       hand-off's model check. The grade's tree keeps trunk and macro buffer
       slews under 90 ps.
     - ``make g1-checks`` (``check-clock-slew``), with a limit of 20 ps that
       must fail.
   * - G2
     - The plan said that the tuning rules out settings over 90 ps. The
       stage only charges them a large error, so that it still takes one
       where every setting is over, and it does not bound the tree builder's
       own buffers on the root net (97.2 ps on layout g1-layout-1).
     - minor
     - The specification now says how the bound works. The root net is
       driven by a BUFx24, the macros' trunks have a root buffer of their
       own (run g1-layout-4), and the project's check reads every clock pin,
       the tree builder's included.
     - ``check-clock-slew``.
   * - G3
     - The plan said that the slot read keeps about the slack of the first
       trial layout. On layout g1-layout-3, with the slot group 59 ps early,
       it has +37.9 ps at SS against +53.2 ps.
     - minor
     - The specification quotes the figure of g1-layout-3.
     - The sign-off slack check of the grade.
   * - G4
     - The plan gave 550 ps and 500 ps as the block's part of an ingress and
       an egress path. Uncertainty, setup and the tree's spread also count:
       on layout g1-layout-1 an ingress register path keeps 458.9 ps, a clock
       gate's enable 342.2 ps and an egress path 469.0 ps. Every one meets
       timing (+279.1, +163.3 and +247.0 ps).
     - minor
     - The specification gives 520 ps and 470 ps before setup and the
       tree's spread.
     - The sign-off slack and port checks of the grade.
   * - G5
     - The figures of the critical loops are those of 900 MHz. At 1 GHz a
       loop has about 924 ps of path and the access takes about a quarter.
     - minor
     - The section on speed grades gives the 1 GHz figures.
     - --
   * - G6
     - No testbench run uses the grade's clock, so one beat a cycle at 1 GHz
       and the crossings at a 4 to 1 ratio of ``hclk`` to ``clk_core`` are
       not seen. Only the power workload passes the grade's period.
     - minor
     - ``make g1-bench`` runs every run of release 1.1's testbench on its
       RTL with ``clk_core`` at 1 ns, without changing the testbench.
     - ``make g1-bench`` in ``make signoff``: 12 runs pass, 256.0 Gb/s.

The review found the following sound. The 107.7 ps that every path loses
and the 233 ends that fail at 1 GHz unless they change, as the
specification counts them from run signoff-9. Setup into the macros, with
270.6 ps to spare into the slot macros, 332.4 ps into the accumulator and
364.0 ps into the group macro on layout g1-layout-1. The merge grant, with
+206.8 ps. Hold at FF, +8.9 to +9.4 ps on the three trial layouts, at least
+131.6 ps out of the slot macros, and hold buffers at 4.6% to 5.6% of the
cell area. The register crossing and the pass-through, in which nothing but
the crossing's own bound depends on the ``clk_core`` period. The static
drop, estimated at about 1.65% with the power of 1 GHz.

Spare cells and the grade's clock tree
--------------------------------------

The specification's section on spare cells was reviewed with its
implementation in the placement stage, the grade's settings and the spare
cell check, together with the grade's clock tree as built after the review
of the 1 GHz grade (the trunks' own root buffer and the schedule of 52 ps at
SS and 33 ps at FF). The cases were worked on the trial layout g1-spares-1,
the grade with its 32 spare groups, and on release 1.2 (run signoff-10). The
sign-off of the trial layout was not available, so every figure of the trial
layout is timed on the layout's own extraction, and a change made in a case
is timed on placement estimates before and after it. The figures of release
1.2 are on its own extraction unless the sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The trial layout g1-spares-1 fails the schedule check at SS. Five
       accumulator macros miss the 15 ps rule, column 3 banks 0 and 2 by
       +21.0 and +22.1 ps (73.0 and 74.1 ps early against 52 ps) and column 0
       banks 0, 2 and 3 by -16.2, -15.1 and -15.4 ps. The check reads
       ``schedule: accumulator worst macro
       u_accum.g_column[3].g_bank[2].u_macro.u_macro 22.1 ps from the plan
       FAIL`` on the routed layout, and the final layout's own extraction gives
       the same 22.1 ps. At FF the worst macro is 13.1 ps from
       the plan. The tree stage had already printed ``accumulator macro
       buffers on a new trial route, 21.2 ps off at worst``, against 5.6 ps on
       release 1.2, and went on. The spare flip-flops move the register mean
       by 0.02 ps, so the miss comes from the tuning on the new placement.
       Column 0's trunk now taps the root net and reads 82.8 ps at its input,
       against 71.7 ps on ``macro_root_net`` in release 1.2. The
       specification's claim that the schedule keeps its plan because the
       spares join no scheduled group does not hold, since the tuning's
       reach depends on the placement (run g1-layout-4).
     - serious
     - The tuning had judged a setting by the worst macro and a tenth of the
       group mean's error, so a trunk whose macros were not the worst chose
       by the mean alone (column 1's trunk at a BUFx4f). It now also charges
       half the root mean square of every macro's error, and the stage stops
       when a macro ends over 15 ps from its plan on the trial route. The
       specification says that the schedule is judged again on every
       layout.
     - Run g1-spares-2 (4.2 ps on the trial route, 3.4 ps at SS and 4.0 ps
       at FF routed) and ``make g1-checks`` (``g1-schedule``) on release
       1.3.
   * - S2
     - The merge cluster is out of reach of the grant. Its four groups stand
       16.6 to 24.7 um from the nearest of the head, tail, entry_valid and
       credit registers and 47 to 54 um from them on average, and 22.3 to
       30.0 um from ``eg_valid``. The placement step printed ``region merge,
       72 registers, 42.8 um from them on average``. The reach check passes
       with 12.4 um only because the ``egress_*`` registers run from 2.8 to
       73.6 um up the core. The grant's slack makes up for it. One AND2 of
       the cluster put in front of ``eg_valid`` (25 um away) moves its SS
       slack from +443.5 to +385.3 ps, and one in front of the egress clock
       gate's enable (23.7 um) from +336.1 to +288.2 ps.
     - minor
     - The specification gives the cluster's distance from the grant's
       registers and says that a change of the grant pays for the wire out
       of the grant's slack, about 290 ps after one spare gate. The reach
       check still counts the egress registers, beside which the cluster
       stands, and no free place lies nearer the grant outside the tile
       channels.
     - --
   * - S3
     - The specification prices a spare gate and its wire at about 20 to
       30 ps at SS. That is the gate beside its load alone. On the trial
       layout one AND2 costs 21.7 ps at 1.3 um (``u_regs.drop_count[45]``),
       36.4 ps at 7.5 um (``u_timeout.pointer[1]``, +61.8 to +25.4 ps), 47.5
       ps on the 21.2 um read-back net of case S4 and 56.0 ps at 24.6 um. The
       last is the worst ``clk_core`` endpoint at SS,
       ``u_accum.g_lane[3].u_lane.g_adder[2].l3_total[11]``, +41.7 ps routed,
       whose nearest usable spare is the spread group 7. It goes from +26.4
       to -29.6 ps on the estimate.
     - minor
     - The specification gives about 20 ps for the gate and 1.5 ps for each
       um to it, so about 45 ps at the reach of 15 um, and says that every
       path of release 1.2 under 30 ps ends in the accumulator's lanes,
       where no spare stands.
     - --
   * - S4
     - ECO 1 in spare cells is undercounted. ``drop_mask`` resets to
       ``7'h7F``, so each bit needs a set term beside its multiplexer. The
       masked drop selects one of eight bits by the 3-bit ``event_class``,
       which takes seven two-way multiplexers and three inverters, not about
       5 gates. Counted so, ECO 1 takes 7 flip-flops and about 45 gates, 21
       of them multiplexers (write, read-back and select), against 12 AO22
       and 6 AO32 in the six groups of the registers and crossing clusters.
       The claim that these groups lie within 15 um of the engine and read
       data registers holds only for the nearest groups. The registers
       groups stand 11.6 to 20.6 um from ``int_enable`` and 7.9 to 23.9 um
       from ``xrdata``.
     - minor
     - The specification's table now counts the set terms and the class
       selection, about 45 gates, and the engine registers' cluster has six
       groups, so that the register port's two clusters hold 16
       flip-flops and 24 AO22 and AO32 gates. The groups' distances from the
       read data and interrupt registers are given as measured.
     - ``make g1-check-spares`` (groups by cluster) in ``make signoff``.
   * - S5
     - The spare cell check is weaker than its messages. ``inputs tied``
       accepts a spare input on any group's tie cell, though it reports
       "its group's tie cell". The keep-out test reads only the row of a
       cell's lower edge and leaves out the macro halos and the soft
       blockages that the placement step keeps clear. The region's registers
       include clock gates (``ICG``). Don't-touch is not checked at all. On
       the trial layout it is as planned (704 gates and 32 tie nets marked,
       the 64 flip-flops free). The bad copy fails only ``inputs tied``,
       ``keep-outs`` and ``reach``, so ``clocks``, ``outputs open``, ``fixed``
       and ``group contents`` have never been seen to fail.
     - minor
     - The check now takes only the cell's own group's TIELOx1, tests the
       cell's whole box against the tile channels, macro halos, placement
       blockages and strips, and its edited copy must fail on each of its
       nine verdicts (a group renamed, a spare moved, an input untied, a
       cell swapped, a spare left unfixed, an output loaded, a flip-flop's
       clock taken off). Don't-touch is not in the DEF and stays unchecked
       by it. The specification says that a region's registers include its
       clock gates.
     - ``make g1-check-spares``, each verdict seen to fail on the edited
       copy.
   * - S6
     - The grade's clock pin loads 12.56 to 13.74 fF on release 1.2, of which
       9.21 fF is wire from the north edge port to the two BUFx24 roots at
       (72.1, 71.6) um and 3.35 to 4.53 fF the two inputs. Release 1.1's pin
       carries 6.27 fF of wire and one BUFx12f (2.26 fF) at (73.1, 93.2) um.
       The 21.6 um longer wire gives 2.9 fF of the difference and the second
       root 2.3 fF. Run g1-layout-5 took the second cell for the only cause
       and put one buffer in front of both roots, which leaves the wire.
     - minor
     - Run g1-lib-1 found the wire to be the whole cause: the check's driver
       times later on the model's lumped pin load than on the wire. Each
       clock pin now drives a BUFx12f beside it, put in once the trunks are
       tuned, so that the tree keeps its tuning.
     - Run g1-lib-1 and the hand-off's timing model check of release 1.3.

The review found the following sound. The spare flip-flops on the tree of
the trial layout, whose latency at SS lies between 214.2 and 226.2 ps (mean
219.9 ps) inside the registers' 209.0 to 228.7 ps (mean 217.6 ps), and at FF
between 128.6 and 140.0 ps inside 126.0 to 141.2 ps. The tree's skew outside
the scheduled groups is 19.7 ps at SS and 15.2 ps at FF with and without
them, and no macro's offset moves by more than 0.1 ps when they leave the
mean. A spare flip-flop given its D from the nearest register
(``u_regs.sent_down_count[18]``, 2.2 um away) is clocked 0.9 ps after it at
FF and keeps +16.3 ps of hold. A new register bit in the engine registers'
cluster, written from the crossing and read back into ``xrdata[0]`` through
the crossing cluster over 21.2 um of wire, keeps +777.2 ps of setup at SS
and +41.6 ps of hold at FF at its flip-flop, and ``xrdata[0]`` keeps +341.6
ps and +37.3 ps. The keep-outs, the ties and the fixed status, which the
check passes on the trial layout. Each TIELOx1 drives the 53 inputs of its
own group within 2.8 um, and neither Liberty nor the constraints limit
fanout. The density near the groups, at most 62.4% of the free area in a 10
um window (spread group 15) against 60.7% at the same place in release 1.2
and a core mean of 42.2%. The spares add about 2.8 points in such a window.
The static drop, since the worst window around a group reads 6.45 mV (the
crossing cluster) against the worst node of 11.09 mV, 119 um away, on
release 1.2's sign-off analysis (run signoff-10), and every group lies
within 2.6 um of an M5 strap. The spread groups, 11 of 16 at the edge of the
free core, still have 146 to 458 registers within 15 um. On release 1.2
every scheduled macro lies within 5.3 ps of the plan at SS and 4.6 ps at FF,
the trunks' root net holds its inputs to 84.2 ps of slew at worst
(``macro_trunk_6``) and ``macro_root`` drives its three trunks with 27.9 ps.
On the trial layout the root net's worst input reads 69.7 ps and the tree's
root level changed shape without the spares joining it (the root drives 12
pins against 13).

The review did not run the sign-off of the trial layout, nor shift mode and
the scan checks on it. A sign-off of the trial layout afterwards (run
g1-spares-1) passed the equivalence and RTL checks with the 64 spare
flip-flops that the synthesized netlist lacks, and the structure check with
the spares' open outputs, with no entry for the spares in the grade's
configuration. The power of the leaf buffers that the spare flip-flops add
(a leaf such as ``clknet_leaf_38_clk_core`` drives nine spare flip-flops and
one register) is in the sign-off's power figure and was not measured
apart.

Engineering change 2 in metal
-----------------------------

The plan of engineering change 2 (the section "ECO 2: drop cause in metal
(release 1.4)" of the ECO document), its pin-by-pin connections, the RTL
patch and the ``DROP_CAUSE`` paragraph of the interface document were
reviewed against the trial layout of the change on release 1.3. The trial
layout is the one whose DEF the scratch sign-off of the change read (run
eco2-scratch-1), and its own extraction equals a new extraction of it on
all 54 touched nets. The logic was worked on the routed netlist by
evaluating every mapped gate from its Liberty function, with the state of
the released registers that the cones read as inputs (run eco2-review-1).
Timing is on the trial layout's own extraction in one session a mode (run
eco2-review-2), and release 1.3's figures are on its own extraction (run
eco2-review-3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The ECO stage times the routed layout without its wires. Its check
       step, which keeps the change's database, and its paths step on a
       routed layout extract the layout but never give the extraction to
       the timer. The log reads ``Timing and power see no wires until
       write_spef and read_spef bring them this extraction``. The check step
       then prints ``The design is placed, but its wires have no
       parasitics`` and ``worst slack min -11.30``, ``tns min -92.02``, and
       the stage goes on. Run on the trial layout, the paths step gives
       12.1 ps of hold at FF on ``spare_registers_1_21/SI`` and 71.7 ps at
       SS on its D, against 13.8 and 111.2 ps with the extraction (run
       eco2-review-4 against run eco2-review-2). The scratch sign-off's
       hold of 8.98 ps at FF on a released path does not bear out the
       negative figure.
     - minor
     - Extract with ``-for_timing`` in both steps, as the stage of ECO 1
       does, and let the check step fail on a touched net without
       parasitics and on a negative slack.
     - Done: both steps extract for timing, the check step fails on a
       touched net without wires or parasitics and on negative slack in
       func mode, and the routed paths step fails under 10 ps of hold at FF.
       ``make eco2-stage-checks`` shows both verdicts failing on bad inputs
       (run eco2-layout-1).
   * - D2
     - The change's sign-off holds only M8, V8 and M9 to release 1.3, so a
       wire of the change on V4 to V7 or M5 to M7 would pass it. Only the
       project's mask comparison looks at those layers. On the trial
       layout they are unchanged, and the comparison finds differing shapes on
       M1 (232), V1 (232), M2 (1,100), V2 (376), M3 (884), V3 (150) and M4
       (229) and none from V4 upwards (run eco2-review-7).
     - minor
     - List V4, M5, V5, M6, V6, M7 and V7 beside M8, V8 and M9 among the
       frozen layers of the change's sign-off configuration.
     - Done in ``signoff/ire_1g_eco2.toml``, judged by the frozen check of
       the change's sign-off (run eco2-layout-1).
   * - D3
     - The plan's hold columns for the two modes repeat one analysis. The
       case value of ``scan_en`` disables neither the D nor the SI checks
       of the scan flip-flops, so every end of the change has the same
       hold in func and in shift mode, and its shift-mode setup is the
       func figure plus the longer period. For example
       ``spare_registers_1_21/SI`` reads 13.8 ps at FF in both modes and
       ``spare_registers_1_21/D`` 523.8 and 9,523.8 ps at SS.
     - note
     - Say in the plan that the hold of both modes comes from one analysis,
       or give the SI ends in shift mode and the D ends in func mode.
     - The plan says so. Run eco2-review-2
   * - D4
     - Every tapped net is routed again from end to end, not only on its
       new branch, and gains wire well beyond its new pins.
       ``_07263_`` (``QN`` of ``u_slot_table.event_class[2]``) grows from
       0.92 to 21.28 um, 2.60 to 6.87 fF and 40.4 to 88.0 ps of slew at SS,
       and ``_00077_`` (``QN`` of ``int_status[1]``) from 9.43 to 21.50 um,
       4.38 to 10.38 fF and 60.8 to 124.0 ps, against a limit of 320 ps (run
       eco2-review-5). Released ends lose setup at SS,
       ``u_regs.drop_count[31]`` 29.5 ps (117.3 to 87.8 ps) and
       ``u_regs.xrdata[2]`` 81.0 ps (385.1 to 304.1 ps). All of it stays
       positive.
     - note
     - None is needed for this change. The plan gives each tapped net's
       new length, load and slew beside its slack.
     - The plan gives the two longest. Runs eco2-review-3 and eco2-review-5
   * - D5
     - A recorded drop of class 0 (GROUP) reads as ``DROP_CAUSE`` = 0, the
       same value as no recorded drop. Only ``INT_STATUS`` bit 1 tells them
       apart, and the interface document does not say so. On the routed
       netlist, a clear of bit 1 with a drop of class 0 in the same cycle
       leaves ``DROP_CAUSE`` at 0 with ``INT_STATUS`` bit 1 set, where the
       cause read 0xA before (run eco2-review-1).
     - note
     - The interface document says that bits 2:0 are only valid while
       ``INT_STATUS`` bit 1 is set.
     - Done in the interface document. The drop_cause run records class 0
       and reads it with bit 1 set.
   * - D6
     - The scan enable of the four new flip-flops is taken from
       ``scan_enable_leaf_net_215``. In release 1.3 that net drives only the
       inputs of the leaf buffers ``scan_enable_leaf_179`` and
       ``scan_enable_leaf_197``, and the chain neighbours
       ``drop_count[45]`` and ``drop_count[44]`` take theirs from
       ``scan_enable_leaf_net_179``, one buffer later. The net's load grows
       from 7.46 to 15.24 fF and its wire from 12.06 to 29.93 um. Both
       modes hold ``scan_en`` constant, so the enable's arrival is untimed.
       The polarity is correct (the net follows ``scan_en`` through two
       BUFx12f).
     - note
     - None is needed. The plan calls the net a level of the tree above
       the leaves, not a leaf.
     - The plan says so. Run eco2-review-6

The review found the following sound. On the routed netlist, the next
state of the four cause flip-flops and of ``xrdata[3:0]``, and that of the
released ``int_status[1]``, equal the RTL patch for every one of the
2\ :sup:`25` combinations of the engine reset, the drop, its class, the
seven mask bits, ``INT_STATUS`` bit 1, the four cause bits and the write
controls, each at the words 0x044, 0x055, 0x045 and 0x144. They also equal
it for every one of the 2\ :sup:`20` combinations of the word, the strobe's
controls and the cause bits, with the other registers random (four seeds).
A copy with one input of ``spare_registers_2_12`` moved to
``int_status[0]`` fails in 25 comparisons. The named cases give, cycle by
cycle:

================================================= ===================== ======================
Case                                              ``DROP_CAUSE``        ``INT_STATUS`` bit 1
================================================= ===================== ======================
Clear of bit 1 and a drop of class 5 together     0xA to 0x5            stays 1
Clear of bits 1:0 and a masked drop together      0xA to 0x0            1 to 0
Drops of classes 2 and 6 in consecutive cycles    0x0 to 0x2 to 0xA     0 to 1
Drops of classes 6, 1 and 3 in consecutive cycles 0x6, 0xE, 0xE         0 to 1
Masked class 3 with bit 1 clear, then set         0x0 and 0x4 kept      0 and 1 kept
Clear of bit 0 alone and a drop of class 4        0x1 to 0x9            stays 1
Engine reset with a drop, and with a clear too    0xF to 0x0            1 to 0
Request low for three cycles (bus reset alone)    0xD kept              1 kept
================================================= ===================== ======================

The cones of the new flip-flops read no register of the bus reset's domain.
The request reaches them through ``u_regs.u_request_sync``, which only the
engine reset clears, and ``net2916`` equals ``u_core_reset.align2``. With
the reset high, the next state is 0 whatever the flip-flops hold, so they
leave the unknown state at the first edge of the engine reset. The RTL
patch follows every rule of the interface document's paragraph. A read of
word 0x055 loads the cause into ``xrdata`` with every other register at 1,
the released multiplexer gives 0 there, and ``xrdata`` holds its value
while the strobe is low (a write or ``xack`` high). The new paths keep at
least 13.8 ps of hold at FF (the link from ``spare_registers_2_21`` on
leaf 65 to ``spare_registers_1_21`` on leaf 66), the other links 16.3 to
21.4 ps, the cause D inputs 38.2 ps and ``xrdata[3:0]`` 41.6 ps, with 39.5
ps or more at SS. Their least setup at SS is 304.1 ps (``xrdata[2]``) and
523.8 ps at the cause flip-flops. Every figure of the plan is within 3.8 ps
of these. Paths through the tapped nets keep 21.4 ps of hold at FF or more,
and 87.8 ps of setup at SS (through ``_07263_``, the plan's 88.7 ps). Only
``_09865_`` loses hold, 75.0 to 69.7 ps at FF. The new nets lie on M2 to
M4 alone. ``eco2_read_select`` has 18.15 um (3.30 um on M2, 11.03 um on M3,
3.82 um on M4) and 36.2 ps of slew at SS, the cause nets 12.80 to 31.11 um
and at most 71.2 ps (``eco2_cause_0``), and the read data nets 5.31 to 11.88
um and at most 37.8 ps. Chain 16 holds 389 flip-flops in the planned order,
``drop_count[45]``, ``spare_registers_2_20``, ``_2_21``, ``_1_21``,
``_1_20``, ``drop_count[44]``, with parity 1 as in release 1.3, and no
other chain changes. The scan shift simulation of the trial layout passes
all 20 chains (run eco2-review-6). No used spare keeps a tie input, and the
five tie nets keep 16 to 51 loads. The change touches 29 new, 20 released
and 5 tie nets, 54 in all, and the scratch sign-off counts 54 rerouted nets
and no cell added, removed, moved or resized, with the ports, pins,
outline, base layers, clock tree, M8, V8 and M9 unchanged.

The review did not run the change's own sign-off configuration. The
scratch sign-off read release 1.1's design description and release 1.3's
synthesized netlist, so the equivalence, RTL, bench and function checks of
the change are still open. The equivalence of the routed netlist with the
patched RTL, the testbench and its mutants on the patched RTL, and a
simulation of the routed netlist from the ports were not run. The
gate-level evaluation covers only the cones of the new flip-flops, of
``xrdata[3:0]`` and of ``int_status[1]``. Timing was not run at TT, slew
and load were read at SS only, and the drop, power, DRC and LVS of the
trial layout were not analysed. The scan shift simulation was not run on
the copy with two links swapped.

Power recovery, release 1.5
---------------------------

The power plan of release 1.5 (the power document, sections "Measures, each
with its expected saving" and "Equivalence across the gates") was reviewed
with the RTL patch that gates each macro port's clock, the low-power layout
settings, the clock-tree stage's handling of a gated macro pin and the
routed repair's power recovery. The cases were worked on the trial layout
lp-trial-1, built with the flow of commit dd7409c and the routed recovery by
flavor and size that commit 9d5a0dd records (see P10), and on release 1.4's
final layout (run signoff-12). Every figure of a layout is timed by the
layout's own timer in one session of both corners, on the layout's own
extraction once routed and on placement estimates before that. Release
1.4's figures are from run lp-review-1, the clock-tree database of
lp-trial-1 from run lp-review-4 and its routed layout from run lp-review-5.
A second trial
layout, lp-trial-2, adds the routed step that chooses each cell's flavor by
its slack (commit 9e143b1), and its figures are from run lp-review-8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate's enable arriving late at SS. The worst of the 41 gate
       enables on lp-trial-1's routed layout is
       ``u_slot_table.g_bank[1].u_bank.u_read_gate.u_icg/ENA``, from
       ``u_regs.timeout[6]`` through the scanner's read enable, with
       +95.0 ps at SS. The ICGx8DC asks 90.3 ps of setup at that pin's
       89.6 ps slew, and its clock pin is 35 to 37 ps ahead of the macro's,
       so the same path keeps +155.1 ps at the macro's own ``ren_in`` (50 ps
       of setup). Release 1.4's worst ``ren_in`` had +262.4 ps
       (``u_slot_table.g_bank[0]``, from ``u_regs.timeout[13]``). On the
       clock-tree database the enables kept +131.8 ps, so the routed stage
       and its recovery took 37 ps. On lp-trial-2 the same enable keeps
       only +18.9 ps and its ``ren_in`` +73.9 ps, since the flavor step
       slows the enable's cone down to the 15 ps margin, and the gate's
       setup time grows with the enable's slew. Hold of the enables at FF is
       +135.5 ps or more on both layouts (``u_slot_table.g_bank[2]`` write
       gate).
     - minor
     - Proposed: keep the cones of the 41 gate enables out of the flavor
       step, or give them a larger margin, since they save little power and
       each RVT cell there also lengthens the gate's setup. The power
       document should name the gates' enable checks, not the macros'
       ``ren_in`` and ``wen_in``, as the ones that bound the gated ports.
     - Run signoff-lp-1: the sign-off's slack check, which times the gates'
       enables as clock-gating checks at SS and FF, passes (setup +18.0 ps
       at worst over every end). The gates stay in the flavor step; the
       power document names the gates' checks (as built, measure 1), and
       the release notes list the thin margin.
   * - P2
     - A gated register in shift mode. Each of the 41 gates drives its
       macro's clock pin alone, so no scan flip-flop stands behind a macro
       gate, and on the final netlist every gate's test enable traces back
       to ``scan_en`` through buffers alone. In shift mode all 41 macro
       clock pins are reached by ``clk_core`` on both databases of
       lp-trial-1.
       The scan shift simulation holds ``scan_en`` high and compares the
       chains alone, so it never looks at a macro. Nothing would notice a
       gate whose test enable were tied low. The macros are on no chain,
       and opening a gate changes no function, so the wrapper simulation of
       P7 finds no difference in 200,000 cycles with every test enable tied
       low (run lp-review-2), and the wrapper proof cannot see it either.
     - minor
     - Proposed: a structure check in the release's own checks that every
       macro gate's test enable lies on the ``scan_en`` tree and every
       macro clock pin is clocked in shift mode, seen to fail on a copy
       with one test enable tied low.
     - Done: ``make lp-check-gates`` holds every macro gate's test enable
       to ``scan_en``, its enable to the macro's own and its clock to
       ``clk_core``, and fails on copies with one test enable tied off and
       one enable swapped (run signoff-13).
   * - P3
     - Hold at FF on a gated leaf and on paths swapped to RVT. The worst
       macro input at FF is
       ``u_accum.g_column[1].g_bank[1].u_macro.u_macro/wdata_in[57]`` with
       +15.7 ps (release 1.4 +12.1 ps). From lp-trial-1's clock-tree
       database to its final one, 3,418 cells changed flavor and 2,022 size.
       The worst register-to-register hold at FF is +9.2 ps
       (``u_timeout.check_address[23]/SI``, an RVT flip-flop), and 415
       register ends keep under 15 ps against 616 in release 1.4. A session
       of both corners drops the default arc from A to Y of the RVT
       ``XOR2`` and ``XNOR2`` cells at FF (warning STA-1122), since the SS
       cell, read first, lacks it, and that arc is the faster one. A session
       of FF alone gives the same worst end through the 612 such cells
       (``u_regs.drop_count[159]/D``, +44.6 ps), but
       ``u_regs.drop_count[215]/D`` reads 48.10 ps there against 48.56 ps
       in both corners, so the layout's figure is slightly optimistic.
     - minor
     - Proposed: note in the low-power settings that the layout's timer
       drops this arc at FF, and let the routed stage or the release's
       checks report hold at FF in a session of FF alone, as the sign-off
       does.
     - Run signoff-lp-1: hold at FF +9.5 ps from the sign-off, which times
       FF alone, against +9.9 ps in the routed stage. Listed in the release notes.
   * - P4
     - The macro schedule with gated leaves. On the routed repair's
       database the schedule check, which measures at the macro pins behind
       the gates, passes at both corners (run lp-review-6). At SS the
       accumulator is 50.3 ps early, the slot table 51.2 ps and the group
       table 47.8 ps against 52 ps, the worst macro 4.2 ps from the plan
       (the group table). At FF they are 37.2, 36.1 and 30.7 ps against
       33 ps, the worst macro 5.6 ps from the plan
       (``u_accum.g_column[2].g_bank[3]``). The register mean is 246.4 ps
       at SS and 150.9 ps at FF with a skew of 19.0 and 16.1 ps, and hold
       buffers take 3.77% of the standard-cell area. A gate's clock pin is
       35.4 to 37.0 ps ahead of its macro pin at SS and 18.4 to 19.4 ps at
       FF.
     - none
     - Proposed: none needed.
     - ``make lp-schedule`` on the release's layout: worst macro 4.1 ps
       from the plan at SS and 5.0 ps at FF (run signoff-13).
   * - P5
     - Static drop under the new activity. Release 1.4's worst node is on
       ``u_accum.g_column[0].g_bank[2]`` with 11.10 mV, 1.59% (VSS 10.11 mV on
       ``u_accum.g_column[1].g_bank[0]``) in run signoff-12, against a limit
       of 3%, and its worst standard-cell node reads 9.68 mV beside the
       accumulator macros. The sign-off adds the limits' fixed 3.34 mW to
       every register file and 1.12 mW to the group table, which stays, but
       the 5.39 mW of each register file's clock pins falls to the share of
       enabled cycles, so the current of every macro, and the drop that
       they set, falls. The drop can still rise locally where the new
       placement puts denser logic than release 1.4's, which nothing in the
       plan bounds. No sign-off drop of release 1.5 exists yet.
     - none
     - Proposed: none needed.
     - Run signoff-lp-1: worst static drop 8.82 mV, 1.26%, against 11.10
       mV, 1.59%, in release 1.4.
   * - P6
     - A gate's enable during and just after reset. Every macro enable is
       a combination of ``clk_core`` registers, and ``rst_core`` itself is
       the plain register ``u_core_reset.align2``, so no enable changes
       between clock edges and only the gates' setup and hold windows
       matter, which P1 times. While reset is asserted, ``sweeping`` holds
       the slot banks' write enables and the group table's enable high, so
       those gates pass every edge and write zero into entry 0, as in
       release 1.4. The accumulator's enables and every read enable are low,
       since ``allowed`` in the ingress excludes the sweep. A glitch on an
       enable while the clock is low moves the latch but not ``GCLK``, which
       is the clock ANDed with the latch. The ``core_reset``, ``resets``,
       ``workload`` (256.03 Gb/s), ``race`` and ``random`` runs pass on
       release 1.5's RTL at 1 ns (run lp-review-3).
     - none
     - Proposed: none needed.
     - ``make lp-bench`` (12 of 12 at 1 ns), the four-state check and the
       sign-off's bench and gate-level runs of release 1.5 (runs
       signoff-lp-1, signoff-13).
   * - P7
     - The equivalence argument rests on three things that the power
       document does not state. The gates' enable checks must be met (P1),
       since the wrapper's function equals release 1.4's only when the gate
       samples the enable that the macro samples. A read and a write of
       one address at one edge must still return the old word, which the
       accumulator's and the slot table's forwarding rely on. The two
       clocks of a register file now come from two gates, 0.5 ps apart at
       worst at SS on the routed layout, and the Liberty bounds neither
       order, as with one buffer in release 1.4. The gate in the netlist is
       an ICGx8DC (the clock-tree stage swaps it) where the RTL's is an
       ICGx2, so the sign-off's equivalence check must match them by
       function. The wrapper proof is sound in its structure. It proves the
       miter of both wrappers by k-induction with the read data and every
       memory word as the invariant, every input and the clock free at each
       step, the latch starting in any state, and the clocks and the latch
       turned into logic of one global clock before the memory is mapped.
       A simulation of both wrappers over 200,000 random cycles from an
       unknown start, with the bench's
       gate model and with the kit's ICGx8DC model, finds no difference, and
       a copy whose read gate takes the write enable differs in 139,883
       cycles (run lp-review-2). The proof, with its base case by ABC's
       bounded check and its step by induction, proves the register file
       wrapper in 270 s and the group table's in 23 s, and refutes the three
       broken copies in 21, 4 and 26 s (run lp-review-7). A first version
       that gave both to one solver had not finished its base case after 25
       minutes.
     - minor
     - Proposed: the power document's section on equivalence names the
       enable checks and the same-edge read and write as premises, and the
       proof also runs with the kit's model of the netlist's gate.
     - Done: the power document names the premises. ``make
       lp-gate-proof`` runs in ``make lp-checks``, with the bench's gate
       model. The sign-off's equivalence and RTL checks pass on the
       netlist's ICGx8DC cells against the RTL's ICGx2 (run signoff-lp-1).
       The proof with the kit's ICGx8DC model was not run.
   * - P8
     - The SLVT share of lp-trial-1 is 9.58% (4,033 of 42,080 standard
       cells) and the release's own limit of 6% fails (``check_slvt.py``).
       The clock-tree stage leaves 8.99%. The route stage's repair, which
       sizes every cell together, raises it to 17.85% (3,282 cells LVT to
       SLVT and 670 RVT to SLVT), and the routed recovery brings it back to
       9.58%. The plan expected well under 6%. Release 1.4 had 12.56%.
     - serious
     - Proposed: keep SLVT out of the route stage's repair for this layout
       (a dont-use list of the route stage) or make its repair fix failing
       paths alone, and run the routed recovery until the share is under
       the limit.
     - Fixed by the flavor step on the routed layout (run lp-layout-3):
       4.26%, ``own-slvt`` with a limit of 6% in ``make lp-checks`` (run
       signoff-13). The route stage's repair still raises the share before
       the recovery.
   * - P9
     - The recovery spends the setup headroom that the spare-cell changes
       count on. The specification prices a spare gate at about 45 ps at
       15 um. On lp-trial-1, 538 register ends keep under 45 ps of setup at
       SS and 152 under 15 ps, against 15 and 4 in release 1.4. On
       lp-trial-2, after the flavor step, 1,083 keep under 45 ps. A change
       through a spare near the lanes, the registers or the merge can find
       no slack left.
     - minor
     - Proposed: say in the specification's section on spare cells that
       release 1.5 keeps only the recovery margin, or raise the routed
       recovery's margin near the spare clusters to 45 ps.
     - Not changed. The integration notes and the README give the count,
       1,083 ends under 45 ps against 15, and ask for a spare-cell change to
       be timed on the release's own extraction.
   * - P10
     - The power document says the routed recovery changes the threshold
       voltage alone, with footprints and wires unchanged. On lp-trial-1 it
       gave 3,564 cells another flavor and 2,072 another size and routed
       12,702 nets again, and the repair printed that
       ``-skip_cell_moves`` has no effect.
     - minor
     - Proposed: the power document describes the recovery as run, or
       the stage goes back to flavors in place.
     - Done: the power document describes the recovery as run (measure 3,
       as built; run lp-layout-2).
   * - P11
     - The leakage bound. The 21 macros leak 128.9 uW each in their
       Liberty, 2.707 mW, above the bound of 1.681 mW whatever the standard
       cells do.
     - none
     - Proposed: none needed. The bound stays open as the plan says.
     - Run signoff-lp-1: leakage 2.743 mW, open in ``signoff/pending``.
   * - P12
     - The plan prices the 41 gates at about 0.4 mW as ICGx2 cells. The
       layout uses ICGx8DC cells, whose clock pin loads 6.17 fF against
       2.27 fF and takes about 2.5 times the internal energy at each
       falling clock edge in the kit's TT Liberty, and each is clocked
       every cycle.
     - minor
     - Proposed: the power document gives the gates' cost from the
       breakdown of release 1.5.
     - Done: 0.18 mW for the 41 gates in release 1.5's breakdown (the
       power document, "What each measure saved").

The review found the following sound. No scan flip-flop stands behind a
macro gate, and each gate's output drives its macro pin alone. The gates
stand beside their pins, whose clock arrives 1.5 to 3.2 ps after the gate's
output on the paths above at SS and FF. The two clocks of each register
file stay within 0.5 ps of each other. Hold at the macro inputs is no worse
than in release 1.4. The macros keep their
schedule at both corners behind the gates. Reset, the sweep and the first
cycles after it clock the macros as release 1.4 did.

The review did not run the sign-off of lp-trial-1, so its power, drop,
equivalence, RTL, bench and scan checks are still open, and timing was not
run at TT. The power saved by each measure was not measured. The gates'
clock-gating checks in shift mode were not timed, since ``scan_en`` is held
constant there.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Finding
     - Severity
     - Status
   * - P1
     - minor
     - Met in the sign-off; the thin margin is listed.
   * - P2
     - minor
     - Fixed: ``make lp-check-gates``.
   * - P3
     - minor
     - Covered by the sign-off's FF timing; listed.
   * - P4
     - none
     - Sound.
   * - P5
     - none
     - Sound. Drop 1.26% in the sign-off.
   * - P6
     - none
     - Sound.
   * - P7
     - minor
     - Fixed in the document; the proof with the kit's gate not run.
   * - P8
     - serious
     - Fixed: 4.26% on the release's layout (lp-trial-2's flow).
   * - P9
     - minor
     - Open, listed in the release notes and the integration notes.
   * - P10
     - minor
     - Fixed in the document.
   * - P11
     - none
     - Sound. The bound stays open.
   * - P12
     - minor
     - Fixed in the document.

The 4-lane derivative, release 1.6
----------------------------------

The plan of release 1.6 (the specification, section "The 4-lane
derivative", with the sections on the floorplan, the clock trees and skew
schedule and scan that it rests on, and the skew schedule document, section
"The 4-lane derivative") was reviewed at commit 77e842a with the
derivative's layout settings, the floorplan's option that stands the slot
tile in the field, and the derivative's limits and sign-off configuration.
The cases were worked on the trial placement of the plan and on copies of
it. Run l4-review-1 rebuilt that placement with ``make lanes4-place`` in a
build folder of its own, and its DEF is identical to the trial's. Run
l4-review-2 built the clock trees on it with ``make lanes4-cts`` and
measured every macro with ``scripts/skew_members.tcl`` at SS and FF. Run
l4-review-3 measured cell area by region, the pins, a trial global route
with its guides and the router's routability estimate, on the trial and on
release 1.5's placed database for comparison. Run l4-review-4 estimated the
static drop of both placements with the layout tool's grid analysis, fed at
the M9 straps, with each two-port macro at 3 mW and the group macro at
1 mW. Run l4-review-5 timed the placement into and out of the macros and at
the clock gates' enables, hold at FF on the clock-tree database of
l4-review-2, and the spread of the lanes' nets. Run l4-review-6 placed the
derivative again with the accumulator columns in another order (L2). Every
figure of these runs is an estimate from placement or the clock-tree stage,
and those that involve a macro rest on its typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 9-cycle latency. Release 1.0 counts two children back to back
       to one slot as a case without contention, whose second beat leaves
       after 9 cycles, at the limit (specification, Sizes and margins). At
       4 lanes the same case in the latency run's vectors ("two children
       back to back to one slot") is taken one cycle after the first beat,
       issues two cycles after it and leaves after 10 cycles, and any two
       beats taken back to back leave the second after 10. The plan's own
       latency run reaches 11. The bench tests the limit of 9 only at
       8 lanes, and the derivative's configuration states that the figure
       carries no goal, so nothing holds the derivative to any bound.
     - serious
     - The derivative's limits read the rule so: 9 cycles for a beat that
       issues at once, and no goal on the worst case, which counts the
       beats queued behind the issue interval. The specification's section
       on the derivative now states that reading, with 10 cycles for back-
       to-back beats and 11 in the ``latency`` run. The bench already holds
       every beat at 4 lanes to its exact egress cycle, 8 cycles after its
       issue, and each beat that issues at once to exactly 9, and fails if
       no beat issues at once, so no latency goes unchecked.
     - The bench's ``latency`` run in the derivative's sign-off and in
       ``make bench-lanes4``.
   * - L2
     - A lane is not in a tile. At 4 lanes lane l adds word l in the first
       phase and word l + 4 in the second (``ire_accum``), so lanes 0 and 1
       read and write columns 0 and 2, and lanes 2 and 3 columns 1 and 3,
       whose channels are 84.2 um apart (centres at x 23.4 and 107.6 um,
       and 51.5 and 135.7 um). The plan puts one lane in each tile. On the
       trial 145, 184 and 150 of the 198 registers of lanes 0, 1 and 3 lie
       in the north band, and 156 of lane 2's stand in or below the
       channel of column 2, which it does not serve. The nets out of the
       lanes' result registers span 20.6 um on average and the held words'
       24.8 um, against 4.8 and 5.8 um on release 1.5's placement. Over
       the macros M6 carries up to 502 nets across the field (at x 98 um,
       222 of them the accumulator's and 124 the pass-through's), against
       235 to 306 at six cuts of release 1.5. The router finds 4% of the
       die over 100% of what it fills with ease and 166 tracks over 115%,
       against 1% and 62 tracks on release 1.5 (l4-review-3,
       l4-review-5).
     - moderate
     - The specification now says where the lanes stand and counts their
       buses across the field. The field is ordered by lane pairs
       (columns 0 and 2 west of the slot tile, 1 and 3 east of it), with
       each column's payload pins over its own channel
       (``field_column_order``). In run l4-review-6 that order gave 2% of
       the die over 100% and 58 tracks over 115%, and spans of 17.9 and
       20.5 um. Its placement met setup by +3.3 ps against +17.7 ps, both
       on the phase select ``u_accum.stage_valid[2]``, which steers all
       four lanes. Run lanes4-trial-2 carried the order through routing
       (record of the derivative's layout).
     - The placement's congestion report and setup summary, and the
       floorplan check, which holds the column order.
   * - L3
     - The pass-through strips do not hold the stages. The plan narrows
       each strip to 6.48 um for 272 flops, but on the trial 32 of the 272
       first-stage flops stand in the west strip and 35 of the 272
       second-stage flops in the east strip (mean x 56.8 and 92.3 um). The
       strips' 754.6 and 743.2 um2 of rows hold 47.0 and 89.2 um2 of
       cells (6.2% and 12.0%), while 101.3 um2 of pass-through flops stand
       in the five tile channels, 51.0 um2 of them in channel 1, and the
       channels are 0.08 um above their 11.0 um minimum. The 272 flops of a
       stage are 99.1 um2 of SDFHx1, not about 80 um2 (l4-review-3).
     - moderate
     - Placement now puts each stage register beside its port, with the
       cells between them, after the timing-driven placement
       (``place_stages_at_pins``), and the floorplan check fails on a
       stage register between the strips. The flop area is corrected.
     - The floorplan check's rule "stages at the edges", seen failing in
       ``make lanes4-check-floorplan`` on a copy with one register moved
       into the field.
   * - L4
     - No check holds the derivative to its targets yet. ``make test``
       runs the floorplan check on release 1.0 and the early sign-off on
       releases 1.0, 1.2 and 1.5, and neither on the derivative. The
       floorplan check of commit 77e842a stops on the derivative's
       settings, which take the base settings by ``source``
       (``KeyError: 'platform'``). Nothing in ``make`` measures each macro
       against the derivative's schedule, the clock slew at every clock
       pin, the SLVT share, insertion or the hold-buffer share of the
       derivative's routed layout, as ``make lp-checks`` does for release
       1.5.
     - moderate
     - ``make test`` runs the derivative's floorplan check (with a copy
       whose slot macro is flipped and one with a stage register in the
       field, which must fail), its early sign-off and the equivalence of
       its placed netlist. ``make lanes4-checks`` holds the routed layout
       to the schedule by macro at SS and FF, clock slew, SLVT, scan
       shift, four-state, the macro gates, the floorplan and the
       equivalence proof. The floorplan check reads sourced settings.
     - ``make test`` and ``make lanes4-checks``.
   * - L5
     - The FF offset. The plan keeps release 1.0's 35 ps at FF beside
       60 ps at SS, a ratio of 1.71, but the tree of release 1.5, which the
       derivative builds, falls about 1.4 to 1.6 times from SS to FF. On
       the clock-tree database every one of the 21 macros lands 2.5 to
       7.7 ps earlier than planned at FF (slot bank 3 worst), with the
       groups 39.4 to 42.4 ps early, and the eight macros of columns 0
       and 1 are 4.7 to 8.5 ps early at SS as well (column 1, bank 2
       worst), so half the 15 ps budget is spent before routing
       (l4-review-2).
     - minor
     - Weighed on the routed trial of the field ordered by lane pairs
       (run lanes4-trial-2): there the groups lie 33.9 to 36.3 ps early at
       FF and the farthest macro 8.9 ps from 35 ps, where 40 ps would put
       another 10.2 ps off. The FF offset stays 35 ps, with the reason in the
       skew schedule document.
     - The derivative's schedule check by macro on the routed layout at
       SS and FF.
   * - L6
     - The clock pin. The plan places ``clk_core`` over the slot tile with
       the outer accumulator tiles about 65 um away on either side. It
       lies at x 101.1 um, over the left stack of column 2, 21.6 um east
       of the slot channel's centre, since it is the 68th of the 69 header
       pins. The outer channels' centres are 77.7 um west and 34.6 um east
       of it (l4-review-3).
     - minor
     - The specification is corrected. The pin stays, since the trees
       met insertion and skew with it (l4-review-2).
     - The floorplan check's pin report.
   * - L7
     - The derivative's settings say that the narrower strips give the
       five channels 11.36 um each. The floorplan gives 11.08 um, since
       the tile width is snapped down to 28.080 um and 1.296 um of the
       field's span is left over (l4-review-1).
     - minor
     - The comment is corrected.
     - The floorplan stage's log, which prints each channel's width.

The review found the following sound. The outline is derived as the plan
says, 154.656 by 118.800 um of core at 51.7% of the synthesized area and an
aspect ratio of 1.302. After scan swap and placement the floorplan check,
given a settings reader that follows the derivative's ``source`` line,
reads 56.1% (4,608 um2 of cells beside 5,706 um2 of macros), and every one
of its checks, pin sides, chains and layers among them, passes on the
placement of l4-review-1. The north band holds 1,907.8 um2 of cells in
4,446.8 um2 of rows (42.9%) with 837 of the 846 ingress flops, and the south
band 1,095.6 um2 in 2,343.6 um2 (46.7%). Of the egress queue's 2,328 flops,
633 stand in the channels, all but one within 35 um of the field's south
edge, against 1,590 in release 1.5's field. Each tile channel holds 289 to
319 um2 of cells in 616 um2 of rows. The payload pins step 0.173 um, 0.346
um on each layer, and the 69 header pins 0.653 um. Each two-port macro has
210 connected pins on its M4 edge at a 0.144 um pitch, and the channels'
M4, M5 and M7 are used 23% to 40% on average in the trial route. The M6
budget is right, since the field's 1,080 M6 tracks keep 936 clear of the
24 straps that cross it. The static drop estimate reads 0.97% on VDD and
0.87% on VSS at 81.2 mW, against 0.76% and 0.75% for release 1.5's
placement by the same method, far under 3%. The clock-tree database meets
the schedule within 8.5 ps at SS and 7.7 ps at FF for every macro, with
``clk_core`` latency 234.7 to 255.2 ps at SS (skew 20.5 ps), ``clk_pkt``
145.3 to 151.8 ps, and trunk slews of 54.5 ps at most. Hold at FF after the
stage's repair is +26.9 ps at worst into a macro
(``u_accum.g_column[0].g_bank[3]``, ``wdata_in[52]``) and +7.8 ps over
every end, and the 912 hold buffers take 78.2 um2, 1.62% of the
standard-cell area. Setup at placement is +92.8 ps out of the slot table
and +633.5 ps out of the accumulator before any offset, and +343.9 ps at
the worst macro gate's enable. The 20 chains hold one domain each, 113 to
546 flops. SLVT is 11.4% of the placed cells. At 115.2 Gb/s the block keeps
one lost cycle in 576 over 115.0 Gb/s, as at 8 lanes.

The review did not route the derivative, run its sign-off or its bench,
time shift mode, or measure power on a workload. The static drop was
estimated with default activity and with the kit's missing M8 and M9
resistance taken as M7's, so it serves only to compare the two
placements. The derivative has 29 M9 straps where release 1.5 has 30, which
the integration notes must give before the quadrant's grid is drawn.
