release-1.8: release bars and hand-off of release 1.8
=====================================================

On the build of run signoff-16 (commit d2d185d, clean clone beside the
project), after a pull to commit 8d4bae8, which adds documents, records, the
floorplan check's reading of settings and the pending list, ``signoff run signoff/ire_1g_order.toml --release --out
build/signoff-release-1.8`` ran every check under the release bars.
``signoff/pending`` held only the project's own row for the time of CI:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 136 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 778 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=230.42 bench_partial_latency_cycles=9 synth_cells=34097
    die_area_um2=21667 core_area_um2=20404 cell_area_um2=6315.9 wire_length_um=3.5657e+05
    power_mw=117.67 period_ns=1 setup_slack_ns=0.018758 hold_slack_ns=0.009399 timed_endpoints=35570
    exceptions=22 excepted_endpoints=588 max_delays_ns=15.952
   SIGNOFF PASS ire_1g_order: 31 passed; not applicable: antenna, rebuilt, levels

The record check held all 17 figures to the rows of run order-layout-1, and
the frozen check held the ports, pins, pin order, outline and the straps on
M8, V8 and M9 to release 1.5's placed layout.

``make -k handoff`` on the same build after a pull to commit aef93dd, exit 0
in 197 s, wrote and checked the sets of releases 1.7, 1.8 and 1.9, each
with its manifest:

::

   handoff: build/handoff-1.8 holds every view, and every check passed

Release 1.8's Liberty models agree with the block within 1.55 ps at SS and
1.02 ps at FF (``pt_out`` slews) on every port arc in both modes.
