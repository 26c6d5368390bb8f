release-1.6: release bars and hand-off of release 1.6
=====================================================

On the build of run signoff-15 (commit 7ccae1a, clean clone beside the
project), ``signoff run signoff/ire_lanes4.toml --release --out
build/signoff-release-1.6`` ran every check of the 4-lane derivative under
the release bars, with ``signoff/pending`` empty, exit 0 in 1,389 s:

::

   PASS  faults       1 of 1 items passed, 570 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=115.24 bench_partial_latency_cycles=11 synth_cells=24539 die_area_um2=19573
   core_area_um2=18373 cell_area_um2=4869.4 wire_length_um=2.9198e+05 power_mw=90.795 period_ns=1.111
   setup_slack_ns=0.022969 hold_slack_ns=0.009537
   SIGNOFF PASS ire_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check held all 17 figures to the rows that run lanes4-layout-1
wrote. ``make -k handoff`` on the same build, exit 0 in 399 s, wrote and
checked all six hand-off sets, each with its manifest:

::

   handoff: build/handoff holds every view, and every check passed
   handoff: build/handoff-1.1 holds every view, and every check passed
   handoff: build/handoff-1.3 holds every view, and every check passed
   handoff: build/handoff-1.4 holds every view, and every check passed
   handoff: build/handoff-1.5 holds every view, and every check passed
   check_liberty: PASS port arcs: 6240 figures compared, largest difference 0.77 ps (eg_payload[97] late_fall)
   check_liberty: PASS port arcs: 6240 figures compared, largest difference 0.39 ps (eg_payload[47] late_fall)
   handoff: build/handoff-1.6 holds every view, and every check passed

Release 1.6's views equal those of run lanes4-layout-1's hand-off byte for
byte (abstract, netlist, SPEF at both corners, four Liberty models, both
SDCs), and its GDS equals that build's as layout (run signoff-15). The
models of the earlier releases agree with their blocks within 2.21 ps
(releases 1.0 and 1.1), 1.47 ps (1.3 and 1.4) and 1.10 ps (1.5) at SS.

The skew schedule document in this set is that of commit 7ccae1a, which
does not yet hold release 1.6's achieved figures. ``make handoff-1.6`` was
run again on the same build at the head that adds them (below).

Hand-off set at the head
------------------------

``make handoff-1.6`` on the same build after a pull to commit abdcf75,
which changes only documents and records, redid every check of the set
and rewrote its manifest with the skew schedule document that holds
release 1.6's achieved figures:

::

   handoff: build/handoff-1.6 holds every view, and every check passed

Make rewrote none of its other views.

The ingress rate in this record is that of the bench before it counted the
N - 1 beats after the first over the span from the first acceptance to the
last. The locked bench that does gives 115.23 Gb/s on release 1.6's sources (run ci-checks).
