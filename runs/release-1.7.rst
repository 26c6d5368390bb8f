release-1.7: release bars and hand-off of release 1.7
=====================================================

On the build of run signoff-16 (commit d2d185d, clean clone beside the
project), after a pull to commit 8d4bae8, which adds documents, records, the
floorplan check's reading of settings and the pending list, ``signoff run signoff/ire_order.toml --release --out
build/signoff-release-1.7`` ran every check under the release bars.
``signoff/pending`` held only the project's own row for the time of CI:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 126 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 528 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=230.42 bench_partial_latency_cycles=9 synth_cells=33076
    die_area_um2=21667 core_area_um2=20404 cell_area_um2=6172.4 wire_length_um=3.4586e+05
    power_mw=185.97 period_ns=1.111 setup_slack_ns=0.045109 hold_slack_ns=0.00866
    timed_endpoints=35472 exceptions=22 excepted_endpoints=572 max_delays_ns=16.063
   SIGNOFF PASS ire_order: 31 passed; not applicable: antenna, rebuilt, levels

The record check held all 17 figures to the rows of run order-layout-1, and
the frozen check held the ports, pins, pin order, outline and the straps on
M8, V8 and M9 to release 1.1's placed layout.

``make -k handoff`` on the same build after a pull to commit aef93dd, exit 0
in 197 s, wrote and checked the sets of releases 1.7, 1.8 and 1.9, each
with its manifest:

::

   handoff: build/handoff-1.7 holds every view, and every check passed

Release 1.7's Liberty models agree with the block within 2.29 ps at SS and
2.36 ps at FF (``pt_in[43]`` setup) on every port arc in both modes.
