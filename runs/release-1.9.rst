release-1.9: release bars and hand-off of release 1.9
=====================================================

On the build of run signoff-16 (commit d2d185d, clean clone beside the
project), after a pull to commit 8d4bae8, which adds documents, records, the
floorplan check's reading of settings and the pending list, ``signoff run signoff/ire_lanes4_order.toml --release --out
build/signoff-release-1.9`` ran every check under the release bars.
``signoff/pending`` held only the project's own row for the time of CI:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 138 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 745 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=115.23 bench_partial_latency_cycles=11 synth_cells=24977
    die_area_um2=19573 core_area_um2=18373 cell_area_um2=5012.1 wire_length_um=2.9089e+05
    power_mw=91.099 period_ns=1.111 setup_slack_ns=0.023573 hold_slack_ns=0.009237
    timed_endpoints=32634 exceptions=22 excepted_endpoints=588 max_delays_ns=16.063
   SIGNOFF PASS ire_lanes4_order: 31 passed; not applicable: antenna, rebuilt, levels

The record check held all 17 figures to the rows of run order-layout-1, and
the frozen check held the ports, pins, pin order, outline and the straps on
M8, V8 and M9 to release 1.6's placed layout.

``make -k handoff`` on the same build after a pull to commit aef93dd, exit 0
in 197 s, wrote and checked the sets of releases 1.7, 1.8 and 1.9, each
with its manifest:

::

   handoff: build/handoff-1.9 holds every view, and every check passed

Release 1.9's Liberty models agree with the block within 0.74 ps at SS and
0.38 ps at FF (``eg_payload`` late fall) on every port arc in both modes.
