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
