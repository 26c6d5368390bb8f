order-tests: register writes against a beat held in the ingress
================================================================

The bench's ``drops,then=drop_mask`` run ends with eight cases, four for
each of the beat's two places in the ingress buffer. Each holds
``eg_credit`` low, sends 24 root beats of group 61 so that 16 leave on the
credits and 8 take the egress queue's reservations, offers the beat under
test and one more, checks that ``in_ready`` stays low for 50 cycles (so A
has stopped), writes the register, and checks that the write ended OKAY
after the beat was accepted while ``in_ready`` was still low. It then
returns the credits and compares every beat that leaves, ``CREDIT``,
``INT_STATUS``, ``DROP_CAUSE`` (releases 1.8 and 1.9) and the counters with
the reference.

=============================================== ==================================
Case                                            Expected
=============================================== ==================================
``DROP_IRQ_MASK`` 0x7F to 0x3F, held MISMATCH   ``INT_STATUS`` 2, ``DROP_CAUSE`` 6
``INT_STATUS`` clear, held CHILD drop           ``INT_STATUS`` 0, ``DROP_CAUSE`` 0
Group 40 made valid by ``GROUP_CMD`` 0x128      GROUP drop, nothing sent
Group 40's parent rewritten from 21 to 42       partial sum with parent 21
=============================================== ==================================

Without the mend
----------------

Release 1.8's sources with the bench patches and without
``eco/order_lp/rtl.patch`` (``tb/run.sh drops,then=drop_mask`` in a
copy), the run fails with 21 checks, every case in both places. From the
first place:

::

   ERROR drop_mask: cycle 29381: INT_STATUS after a MISMATCH drop accepted under mask 7F is 00000000, expected 00000002
   ERROR drop_mask: cycle 29402: DROP_CAUSE after a MISMATCH drop accepted under mask 7F is 00000000, expected 00000006
   ERROR drop_mask: cycle 30144: INT_STATUS after a clear that followed a CHILD drop's acceptance is 00000002, expected 00000000
   ERROR drop_mask: cycle 30166: DROP_CAUSE after a clear that followed a CHILD drop's acceptance is 00000001, expected 00000000
   ERROR egress: cycle 30618: unexpected beat header 00000001000563d5 ...
   ERROR drop_mask: cycle 30684: INT_STATUS after a GROUP drop accepted before the entry became valid is 00000000, expected 00000002
   ERROR drop_mask: cycle 30727: DROP_GROUP after a GROUP drop accepted before the entry became valid is 00000001, expected 00000002
   ERROR egress: cycle 31157: beat 522 (tag 1142) differs:   (parent 42 in place of 21)
   %Error: ire_tb.sv:4015: Assertion failed in ire_tb.unnamedblk121: 21 checks failed

Release 1.7's sources without ``eco/order/rtl.patch`` fail the same run
with 17 checks (no ``DROP_CAUSE``), and release 1.9's at 4 lanes with 21,
the same misses in both places.

With the mend
-------------

Every run of the bench passes on the sources of releases 1.7, 1.8 and 1.9
(``tb/run.sh``, 12 of 12 each; the ``drops,then=drop_mask`` run in 0.3 s,
1.0 s and 0.7 s). The ``core_reset`` run's worst engine access, which the
bench's bus checker reports, is 5 wait states on all three, within the
interface's 6 to 8 cycles of data phase.

The first whole sign-off of release 1.7 (run order-layout-1) found one
surviving control mutant that the new logic brought: the read-back
capture's ``!command_write`` stuck at 1, which loads ``GROUP_READ`` after a
write command too. The write-order cases now end by reading group 61's
entry, rewriting group 62's and expecting ``GROUP_READ`` unchanged. That
run fails on a copy of release 1.7's RTL with the condition tied to 1
(``ERROR drop_mask: cycle 34032: register 10c is 02890003, expected
02c00001``) and passes on the sources of all three releases, as does
``regs,then=drop_cause``.

The test first stood in the ``regs`` run, where it lengthened the run
before ``drop_cause``. Release 1.8's ``regs,then=drop_cause`` then failed
its counter check (``ERROR drop_cause: cycle 42940: DROP_EXPIRED is
0000005a, expected 00000059``), and so did the same bench on release 1.5's
RTL without the write-order change, so the miss follows the run's timing
and not the change. In a copy of release 1.5's RTL with a print at every
drop, the design dropped all 90 beats that the ingress accepted for the
expired slot after the one that opened it, so the reference's count is the
one short. Its cause in the bench was not found, and it stays open.
Moved to the end of the write-order cases, the test leaves every later step
of every run where it was.
