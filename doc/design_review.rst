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
     - A reservation counter rises at issue and falls when U finds the beat
       sends nothing or E grants one. A issues only below 8.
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
       (``make bench-lanes4``: 115.24 Gb/s, 9 cycles for a beat that issues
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
