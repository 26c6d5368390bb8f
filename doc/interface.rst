Lyndon-IRE interface
====================

Lyndon-IRE receives reduction beats from the quadrant's packet pipeline on the
north edge, adds each child's 32-byte segment into one of 512 slots and sends
partial results and releases out of the south edge. Software configures it
through an AHB-Lite slave on the east edge. The block also carries the
neighbouring quadrant's 272-bit egress bus from the west edge to the east edge.
This page gives everything that is visible at the ports and registers, so that
you can verify the block from it.

Parameters
----------

========== ======= ==========================================================
Parameter  Default Meaning
========== ======= ==========================================================
LANES      8       Add lanes. Only 8 and 4 elaborate. With 4 lanes a beat
                   takes two cycles and the latency grows by one cycle.
CREDITS    16      Egress credits held by the block after a core reset.
========== ======= ==========================================================

Ports
-----

Every port except ``hreadyout`` is registered inside the block.

============== ===== ===== ========== ==============================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==============================================
clk_core       in    1     --         Engine clock, 900 MHz
rst_core_n     in    1     async      Engine reset, active low
clk_pkt        in    1     --         Pass-through clock, 1.05 GHz
rst_pkt_n      in    1     async      Pass-through reset, active low
hclk           in    1     --         AHB-Lite clock, 250 MHz
hresetn        in    1     async      AHB-Lite reset, active low
in_valid       in    1     clk_core   Ingress beat valid
in_ready       out   1     clk_core   Ingress can take a beat
in_header      in    64    clk_core   Ingress beat header
in_payload     in    256   clk_core   Ingress segment, 8 words of 32 bits
eg_valid       out   1     clk_core   Egress beat valid, one cycle a beat
eg_header      out   64    clk_core   Egress beat header
eg_payload     out   256   clk_core   Egress segment
eg_credit      in    1     clk_core   One credit returned in each cycle it is high
tick_us        in    1     clk_core   One-cycle pulse each microsecond
pt_in          in    272   clk_pkt    Pass-through input
pt_out         out   272   clk_pkt    Pass-through output, two cycles later
hsel           in    1     hclk       AHB-Lite slave select
haddr          in    12    hclk       Byte address
htrans         in    2     hclk       Transfer type
hwrite         in    1     hclk       Write
hsize          in    3     hclk       Transfer size
hwdata         in    32    hclk       Write data
hready         in    1     hclk       Bus ready
hrdata         out   32    hclk       Read data
hreadyout      out   1     hclk       Slave ready
hresp          out   1     hclk       Response, 1 for ERROR
irq            out   1     hclk       Interrupt, active high, level
scan_en        in    1     --         Scan shift enable, 0 in functional mode
scan_in        in    20    --         Scan chain inputs
scan_out       out   20    --         Scan chain outputs
============== ===== ===== ========== ==============================================

A transfer on the ingress takes place at each rising edge of ``clk_core`` at
which ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may rise and fall
freely, and a beat that is offered need not be held until it is taken. ``in_ready``
is low while the engine is in reset or sweeping, and falls when the
two-entry ingress buffer cannot take another beat.

The egress has no ready signal. The block sends a beat only while it holds a
credit, spends one credit for each cycle in which ``eg_valid`` is high and gains
one for each cycle in which ``eg_credit`` is high. The partner must return no
more credits than it has received, counting the ``CREDITS`` that the block holds
after a core reset. The partner is reset with ``rst_core_n``, and ``eg_credit``
is ignored while the engine is in reset.

``tick_us`` increments the 14-bit microsecond time of the engine. It is an
enable, not a clock, and may be pulsed at any rate in a test.

In scan shift mode (``scan_en`` high) every register except the reset
synchronizers forms part of a chain. Chains invert, since the kit's scan flip-flops
have only an inverting output. In the RTL ``scan_out`` is tied low and
``scan_in`` is not used.

Beats
-----

Ingress header
~~~~~~~~~~~~~~

======== ======== ==================================================
Bits     Field    Meaning
======== ======== ==================================================
0        kind     0 contribution from a child, 1 release from the parent
3:1      op       Operation (see below)
9:4      group    Group index, 0 to 63
18:10    slot     Slot index, 0 to 511
22:19    child    Child index within the quadrant, 0 to 15
63:23    --       Ignored
======== ======== ==================================================

Operations
~~~~~~~~~~

==== ========== ===========================================================
Code Name       Per 32-bit word of the segment
==== ========== ===========================================================
0    FP32_SUM   One IEEE single-precision sum
1    BF16_SUM   Two bfloat16 sums, bits 15:0 and bits 31:16 independently
2    INT32_SUM  One two's complement sum, modulo 2^32
3    FP32_MIN   Minimum of two singles
4    FP32_MAX   Maximum of two singles
5    INT32_MIN  Minimum of two signed integers
6    INT32_MAX  Maximum of two signed integers
7    --         Reserved. A beat with this code is always dropped, as OP
                unless an earlier rule of the slot protocol drops it
==== ========== ===========================================================

All eight words of a segment are reduced independently with the same
operation. The floating-point rules are these.

* An input whose exponent field is zero (zero or subnormal) is taken as a
  zero of the same sign.
* If either input is a NaN, the result is the canonical NaN (0x7FC00000 for
  FP32, 0x7FC0 for BF16). A sum of infinities of opposite sign is also the
  canonical NaN.
* A sum is rounded to nearest, ties to even, as if the exponent range were
  unbounded. If the magnitude of the rounded value is below the smallest
  normal number (2^-126) the result is a zero with the sign of the exact sum.
  If it is 2^128 or more the result is an infinity of that sign.
* An exact zero sum of two nonzero values is +0. The sum of two zeros of the
  same sign is that zero, and of opposite signs +0.
* Minimum and maximum return the canonical NaN if either input is a NaN,
  and otherwise the flushed input that compares lower or higher.
  ``min(-0, +0)`` is -0 and ``max(-0, +0)`` is +0. Equal values return that value.

The first contribution of a slot is stored as it arrives, except that for the
floating-point operations (codes 0, 1, 3 and 4) each flushed input is stored
as its signed zero and each NaN as the canonical NaN. Every later contribution
is combined with the stored value as ``stored op incoming``, so a sum follows
arrival order.

Egress header
~~~~~~~~~~~~~

======== ======== ======================================================
Bits     Field    Meaning
======== ======== ======================================================
0        kind     0 partial sum to the parent, 1 result down to the children
3:1      op       Operation of the slot
9:4      group    Group of the slot
18:10    slot     Slot index
23:19    --       Zero
29:24    parent   Parent port (kind 0), zero for kind 1
31:30    --       Zero
47:32    dest     Destination child mask (kind 1), zero for kind 0
63:48    --       Zero
======== ======== ======================================================

For a partial sum and for a root group's result the payload is the reduced
segment. For a release the payload is the release's own payload, unchanged.

Egress beats leave in the order in which their last beats were accepted at
the ingress. The latency from the acceptance of the last expected
contribution to ``eg_valid`` is 8 cycles with 8 lanes and 9 cycles with 4,
when credits are available and no earlier beat is waiting for one. Each
group read command and each read that the scanner forces (see Timeouts)
delays the beats waiting in the ingress by up to one cycle, and each group
write command and each expire operation by up to two cycles.

Groups and slots
----------------

Group entry
~~~~~~~~~~~

The group table holds 64 entries of 28 bits.

======== ======== =====================================================
Bits     Field    Meaning
======== ======== =====================================================
15:0     mask     Expected child mask
21:16    parent   Parent port for partial sums
22       root     1 if this switch is the root of the tree
23       valid    1 if the group may open slots
26:24    op       Operation
27       --       Stored and read back, no effect
======== ======== =====================================================

Slot entry
~~~~~~~~~~

Each of the 512 slot entries holds 64 bits. The layout is not visible at the
ports, but it fixes the sizes of the fields.

======== ======== =====================================================
Bits     Field    Meaning
======== ======== =====================================================
1:0      state    0 free, 1 collecting, 2 waiting for the parent, 3 expired
4:2      op       Operation copied from the group
10:5     group    Group that opened the slot
16:11    parent   Parent port copied from the group
17       root     Root flag copied from the group
33:18    arrived  Arrival bitmap
49:34    mask     Expected child mask copied from the group
63:50    stamp    Microsecond time of the last state change
======== ======== =====================================================

Slot protocol
~~~~~~~~~~~~~

A beat is handled by the first rule below that matches it. *G* is the group
entry that the header names, *S* is the slot entry, and the child bit is
``1 << child``. Each drop increments the counter of its class. It also sets
the dropped-beat interrupt status if its class is enabled in
``DROP_IRQ_MASK``, as every class is after reset.

Contribution (kind 0):

#. *S* expired: drop, class EXPIRED.
#. *S* free and *G* not valid: drop, class GROUP.
#. *S* free and the child bit not in *G*'s mask: drop, class CHILD.
#. *S* free and op not *G*'s op, or op 7: drop, class OP.
#. *S* free: open the slot. It copies op, group, parent, root and mask from
   *G*, sets the arrival bitmap to the child bit and the stamp to the current
   time, stores the segment, and counts an accepted beat.
#. *S* open and header group not *S*'s group: drop, class MISMATCH.
#. Child bit not in *S*'s mask: drop, class CHILD.
#. Child bit already in *S*'s bitmap: drop, class REPEAT.
#. Op not *S*'s op: drop, class OP.
#. Otherwise combine the segment into the slot, set the child bit and count
   an accepted beat.

When an accepted contribution makes the bitmap equal to the mask, the slot
completes in the same step. A slot of a root group sends its result down
(kind 1, dest equal to the mask) and becomes free. Any other slot sends its
partial sum to the parent (kind 0), becomes waiting and takes the current time
as its stamp. A slot whose mask has a single child completes on its first
beat.

Release (kind 1):

#. *S* expired: drop, class EXPIRED.
#. *S* not waiting: drop, class RELEASE.
#. Header group not *S*'s group: drop, class MISMATCH.
#. Op 7: drop, class OP. Any other op of a release is ignored, and the egress
   header carries the slot's op.
#. Otherwise send the release down (kind 1, dest equal to *S*'s mask, the
   release's payload), free the slot and count an accepted beat.

A slot is open while it is collecting or waiting. A dropped beat changes
neither the slot nor the stored segment. ``ACCEPTED`` counts beats that the
slot protocol accepts, not transfers at the port.

Drop classes
~~~~~~~~~~~~

===== ========= ===============================================
Index Class     Cause
===== ========= ===============================================
0     GROUP     Contribution to a free slot of an invalid group
1     CHILD     Child not in the expected mask
2     REPEAT    Child has already arrived
3     OP        Operation differs, or op 7
4     RELEASE   Release to a slot that is not waiting
5     EXPIRED   Any beat to an expired slot
6     MISMATCH  Group differs from the group of the open slot
===== ========= ===============================================

Timeouts
~~~~~~~~

The ``TIMEOUT`` register gives a time in microseconds. While it is zero the
timeout scanner is idle. Otherwise a collecting or waiting slot whose age, the
current time less its stamp modulo 2^14, has reached ``TIMEOUT`` becomes
expired and takes the current time as its stamp. An expired slot whose age has
reached ``TIMEOUT`` again becomes free. Each expiry sets the expired-slot
interrupt status and counts in ``EXPIRED``. Freeing an expired slot counts in
``FREED`` and sets no status. Values of ``TIMEOUT`` above 8191 are not supported.

The scanner visits the slots of each bank (slot index modulo 4) in turn. It
reads a bank only in a cycle in which the pipeline does not, except that a bank
refused for 1024 cycles in a row is read in the next cycle while the ingress
issues nothing. A slot is therefore expired at most about 146 us after its age
reaches ``TIMEOUT`` (128 slots of up to 1025 cycles at 900 MHz), and a stream
that keeps one bank busy runs at 1024/1025 of the full rate (230.2 Gb/s).

Each bank raises one expire operation at a time, and the four banks offer
theirs in turn. A bank is not read while its own operation waits, and a stamp
found expired by the read that was under way when the operation was raised is
read again once the operation has issued. After the engine's reset the scan
of every bank starts at its first address, and it advances only while
``TIMEOUT`` is nonzero. With no beats arriving, two slots of one bank at
neighbouring addresses (slot indexes 4 apart) whose ages have both reached
``TIMEOUT`` when the scan reaches the lower one are therefore expired within
16 cycles of each other. Note that slots whose ages reach ``TIMEOUT`` while
the scan passes them can be a whole pass apart.

Register port
-------------

The register port is an AHB-Lite slave of 32-bit data. Transfers of a byte and
a halfword write only their byte lanes, which ``haddr[1:0]`` and ``hsize``
select. A transfer with ``hsize`` above 2 ends with an ERROR response and
has no effect.

Timing of responses:

* IDLE or BUSY, or ``hsel`` low: OKAY with no wait state.
* Write to an ``hclk`` register: OKAY with no wait state.
* Read of an ``hclk`` register: one wait state.
* Access to an engine register: wait states until the register crossing
  returns, 5 to 7 ``hclk`` cycles of data phase in all at the rated clocks:
  5 with the crossing idle, 6 right behind another engine access or for a
  write to ``GROUP_CMD``, and 7 for both.
* ERROR: two cycles, the first with ``hreadyout`` low.

Register map
~~~~~~~~~~~~

Addresses below 0x100, mapped or not, are answered as ``hclk`` registers, and
addresses from 0x100 up as engine registers, through the register crossing.
Unmapped addresses read 0 and ignore writes. RO registers ignore writes, and
W1C bits are cleared by writing 1. Bits that the table does not list read 0
and ignore writes.

======= ============= ==== ===== =================================================
Offset  Name          Type Reset Bits
======= ============= ==== ===== =================================================
0x000   ID            RO   --    31:0 0x49524501
0x004   STATUS        --   0     0 ``core_busy`` RO: the engine is in reset or
                                 sweeping. 1 ``core_reset`` W1C: set when the
                                 ``hclk`` side, out of its own reset, sees
                                 ``core_busy`` rise; writing 1 clears it at any
                                 time but the cycle of that rise. 2
                                 ``core_irq`` RO: the engine's interrupt line,
                                 synchronized
0x008   IRQ_ENABLE    RW   0     0 enables ``core_reset``, 1 enables ``core_irq``
0x100   TIMEOUT       RW   0     13:0 timeout in microseconds, 0 for none
0x104   GROUP_DATA    RW   0     27:0 staging word for the group table
0x108   GROUP_CMD     RW   0     5:0 group index, 8 direction (1 write, 0 read)
0x10C   GROUP_READ    RO   0     27:0 entry read by the last read command
0x110   INT_STATUS    W1C  0     0 a slot has expired, 1 a beat of a class
                                 enabled in DROP_IRQ_MASK was dropped
0x114   INT_ENABLE    RW   0     1:0 enables for INT_STATUS
0x118   CREDIT        RO   --    4:0 egress credits held now
0x11C   TIME          RO   0     13:0 current microsecond time
0x120   DROP_GROUP    RO   0     31:0 count, modulo 2^32
0x124   DROP_CHILD    RO   0     31:0 count
0x128   DROP_REPEAT   RO   0     31:0 count
0x12C   DROP_OP       RO   0     31:0 count
0x130   DROP_RELEASE  RO   0     31:0 count
0x134   DROP_EXPIRED  RO   0     31:0 count
0x138   DROP_MISMATCH RO   0     31:0 count
0x13C   DROP_IRQ_MASK RW   0x7F  6:0 bit *i* lets drop class *i* set
                                 INT_STATUS bit 1 (release 1.1)
0x140   ACCEPTED      RO   0     31:0 accepted beats
0x144   SENT_UP       RO   0     31:0 partial sums sent to the parent,
                                 counted as each beat leaves the egress
0x148   SENT_DOWN     RO   0     31:0 results and releases sent down, counted
                                 as each beat leaves the egress
0x14C   EXPIRED       RO   0     31:0 slots expired
0x150   FREED         RO   0     31:0 expired slots freed
0x154   DROP_CAUSE    RO   0     2:0 class of the drop that set INT_STATUS bit 1,
                                 3 a later enabled drop found that bit set
                                 (releases 1.4 to 1.6, 1.8 and 1.9)
======= ============= ==== ===== =================================================

``DROP_IRQ_MASK`` was added in release 1.1. A drop of a class whose bit is 0
still counts in its ``DROP_*`` counter and sets no status. With its reset value
every class sets the status, as in release 1.0, where offset 0x13C is unmapped
(it reads 0 and ignores writes). A write changes only the byte lanes that it
strobes. Clearing a mask bit leaves a status bit that is already set as it
is. ``rst_core_n`` returns the register to 0x7F, and ``hresetn`` alone leaves
it unchanged.

``DROP_CAUSE`` was added in release 1.4 and is in releases 1.5, 1.6, 1.8 and
1.9, which are built on it. Bits 2:0 hold the class of the dropped beat that
set ``INT_STATUS`` bit 1, numbered as the ``DROP_*`` counters are from 0
(GROUP) to 6 (MISMATCH), and keep it while that bit stays set. Bit 3 is set
when a further drop of a class enabled in ``DROP_IRQ_MASK`` arrives while
``INT_STATUS`` bit 1 is already set, which tells you that a later cause was
not recorded. A drop of a masked class changes neither field. Writing 1 to
``INT_STATUS`` bit 1 clears the register with that bit, and a drop that the
clear takes sets neither (see `Where requests meet`_). Read bits 2:0 only
while ``INT_STATUS`` bit 1 is set, since a recorded GROUP drop (class 0) reads
0, as the register does with no drop recorded. ``rst_core_n`` clears it, and
``hresetn`` alone leaves it unchanged. In releases 1.0 to 1.3 and 1.7, offset
0x154 is unmapped and reads 0.

``irq`` is high while ``STATUS.core_reset`` and ``IRQ_ENABLE[0]`` are both set, or
while ``STATUS.core_irq`` and ``IRQ_ENABLE[1]`` are both set. The engine's
interrupt line is high while any bit of ``INT_STATUS`` is set together with its
enable.

Group table access
~~~~~~~~~~~~~~~~~~

The group table is written and read only through ``GROUP_DATA`` and
``GROUP_CMD``, so that every write to the table is a whole entry. To write an
entry, write the 28-bit value to ``GROUP_DATA`` and then write
``GROUP_CMD`` with bit 8 set and the index in bits 5:0. To read one, write
``GROUP_CMD`` with bit 8 clear and then read ``GROUP_READ``. A write to
``GROUP_CMD`` of any size issues one command with the written byte lanes
merged into the register. Its response returns once the table access is done,
so a following read of ``GROUP_READ`` always sees the entry. A write command
holds the table for two ``clk_core`` cycles and a read command for one, within
the response times above. No response waits for the ingress or the egress.

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously into
a two-stage synchronizer, followed by two more registers that align both
edges to the clock, so a domain enters reset two or three cycles after its
pin falls and leaves it four or five cycles after its pin rises. Each reset
must be held low for at least its minimum length with every clock running.

=========== ========== =====================================================
Reset       Minimum    Effect of this reset alone
=========== ========== =====================================================
rst_core_n  80 ns      Clears the engine. Drops every slot, empties the
                       egress queue, restores the credits to CREDITS,
                       returns the engine registers to their reset
                       values and clears the counters. After the
                       reset the engine sweeps the group and slot tables to
                       zero in 128 cycles. Until the sweep ends ``in_ready``
                       is low, the scanner is idle and the group table
                       cannot be reached. ``STATUS.core_busy`` is 1.
                       ``TIME`` restarts at 0 as the engine leaves reset
                       and counts ``tick_us`` through the sweep.
hresetn     40 ns      Clears the ``hclk`` registers. An engine access
                       already in the crossing takes effect in the engine at
                       most once, and its response is lost. The engine is
                       not otherwise affected.
rst_pkt_n   10 ns      Forces both pass-through stages to zero, so
                       ``pt_out`` is all zero from the third ``clk_pkt``
                       edge after the pin falls until two cycles after the
                       stages leave reset.
=========== ========== =====================================================

The minimum length of ``rst_core_n`` covers the register crossing's round
trip, so the ``hclk`` side always sees the engine in reset.

While ``STATUS.core_busy`` reads 1, every access to an engine register ends
with an ERROR response, including one that was already waiting when the engine
entered reset. Software should clear ``STATUS.core_reset`` and write the group
table again after an engine reset.

While ``hresetn`` is low the bus must drive ``htrans`` IDLE with ``hready``
high, as AHB-Lite requires of a master and its default slave in reset, since
the slave's address-phase registers are cleared only by what they sample. A
write whose data phase is cut by ``hresetn`` reaches the engine at most once,
with the write data of its data phase.

The AHB slave samples the address phase even during its own reset. A transfer
whose address phase is taken while the ``hclk`` side is still in reset, or in
the first cycle after that reset ends, is held with ``hreadyout`` low until
its synchronizers have filled. Taken in that first cycle, a read of an
``hclk`` register takes 3 data-phase cycles and an engine access one more
than usual.

Use of slots
------------

The header carries no instance number, so the block cannot tell two
reductions on one slot apart. The protocol model found each of the following
cases, and the fabric and software must avoid them.

* After a reduction fails, wait before reusing its slot for at least twice
  ``TIMEOUT`` plus twice the scanner bound (2 x 146 us) plus the fabric's
  latency after its last beat. Sooner, a late beat of the old reduction can
  be added into the new one, and a late release can free the new one.
* Never duplicate a beat. A duplicate is dropped as REPEAT only while its slot
  is collecting. After the slot has completed and been freed, the copy opens
  it again.
* Never rewrite a group's mask or operation while a reduction of the group is
  under way. A slot that opens after the rewrite takes the new entry.
* With ``TIMEOUT`` at zero, its reset value, no slot is ever freed by the
  scanner, so a lost beat or release leaves its slot open until the engine is
  reset.

Where requests meet
-------------------

==================================== ==================================================
Requests                              Outcome
==================================== ==================================================
Two beats to one slot back to back   The second waits one cycle at the ingress. The
                                     result is the arrival-order sum.
Beats to one slot two or more apart  No wait. Each beat sees the previous beat's
                                     result.
Group command and ingress beats      A read command takes the table for one cycle. A
                                     write command reads the old entry in one cycle and
                                     writes the new one in the next. The ingress issues
                                     nothing in these cycles. A beat that the ingress
                                     accepted before the edge at which the entry is
                                     written sees the old entry, however long it then
                                     waits for the egress, since a beat still held
                                     keeps a copy of it. A beat accepted at that edge
                                     or later sees the new entry. At the ports, a beat
                                     accepted before the command was written sees the
                                     old entry, and one accepted after the command's
                                     response sees the new one. Between those the
                                     order is free.
Scanner and ingress on a slot bank   The ingress has priority, except for the cycle
                                     after 1024 refusals. An expiry is applied in the
                                     pipeline like a beat, so each beat to that slot
                                     sees the slot either before or after the expiry.
                                     Which of the two is free.
Sweep and every other request        The sweep owns both tables. No beat is accepted,
                                     no expiry is issued and every engine register
                                     access ends with ERROR until it is done.
Register write and counter update    A counter counts on. A write to INT_STATUS clears
                                     the bits written with 1. An expiry in the same
                                     cycle stays set in bit 0. Drops follow the last
                                     row.
DROP_IRQ_MASK write and a drop       The drop counts in its counter in every case. A
                                     beat is judged by the mask that stood when the
                                     ingress accepted it. A beat accepted at the
                                     write's ``clk_core`` edge or earlier meets the
                                     old mask, however long it then waits, and a later
                                     one meets the new mask. At the ports, a dropped
                                     beat that the ingress accepted before the write's
                                     address phase meets the old mask, and one
                                     accepted after the write's OKAY response meets
                                     the new mask. Between those, which of the two it
                                     meets is free, but once a drop has met the new
                                     mask every later one does.
INT_STATUS clear and a drop          The clear takes the drop of every beat that the
                                     ingress accepted before the clear's ``clk_core``
                                     edge, wherever that beat is in the pipeline,
                                     including one recorded at that edge. Such a drop
                                     leaves INT_STATUS bit 1 and DROP_CAUSE clear. A
                                     drop of a beat accepted at that edge or later sets
                                     the status again and is recorded as the first
                                     cause. At the ports, a dropped beat that the
                                     ingress accepted before the write's address phase
                                     is cleared with the status, and one accepted after
                                     the write's OKAY response sets the status again
                                     and is recorded as the first cause. Between those,
                                     which of the two happens is free.
==================================== ==================================================
