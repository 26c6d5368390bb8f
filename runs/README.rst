Runs
====

Each row is a run that decided something. Slacks are at the slow corner in
ps. Placement figures use ideal clocks and placement parasitics, so they are
estimates, and every figure rests on the macros' typical-only timing views.
The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 7b5dcb7
     - synthesis
     - +1.5 (estimate)
     - 0
     - --
     - --
     - --
     - 10,318 (4,739 cells)
   * - `place-1 <place-1.rst>`_
     - e11c071
     - placement
     - +89.2
     - 0
     - --
     - 0 (trial global route)
     - --
     - 10,434 (4,728 cells)
   * - `route-1 <route-1.rst>`_
     - c72ce5b
     - GDS and views
     - +88.0 (extracted)
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 11,917 (design area)
   * - route-2, `signoff-1 <signoff-1.rst>`_
     - 71bac93
     - GDS, whole sign-off
     - +55.6 (sign-off, func SS)
     - 0
     - +3.0 (sign-off, func FF)
     - 0
     - 0
     - 6,159 cells, 20,404 core
   * - route-3, `signoff-2 <signoff-2.rst>`_
     - 0551ebe
     - GDS, whole sign-off
     - +69.8 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - 0
     - 0
     - 6,244 cells, 20,404 core
   * - `signoff-3 <signoff-3.rst>`_
     - 4b7c124
     - whole sign-off, SIGNOFF PASS
     - +69.8 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - 0
     - 0
     - 6,244 cells, 20,404 core
   * - `signoff-4 <signoff-4.rst>`_
     - 101e5e0
     - ``make signoff`` from an empty build folder, SIGNOFF PASS (lock not
       compared)
     - +69.8 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - 0
     - 0
     - 6,244 cells, 20,404 core
   * - `eco-hold-1 <eco-hold-1.rst>`_
     - 101e5e0, trial
     - routed repair to 5 ps of hold, not kept
     - +61.6 (repair's extraction)
     - 0
     - +7.0 (repair's extraction)
     - 0
     - 0
     - 901 hold buffers more, 9.29% share
   * - `signoff-5, first attempt <signoff-5-first.rst>`_
     - 7beb82b
     - ``make signoff`` from a clean checkout, stopped at the failed design
       check
     - --
     - --
     - --
     - 0
     - --
     - 6,244 cells, 20,404 core
   * - `signoff-5 <signoff-5.rst>`_
     - 37c890d
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +69.8 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - 0
     - 0
     - 6,244 cells, 20,404 core
   * - `signoff-6 <signoff-6.rst>`_
     - dd50402
     - ``make signoff`` from a clean checkout on a replaced machine, SIGNOFF
       PASS
     - +69.8 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - 0
     - 0
     - 6,244 cells, 20,404 core
   * - `signoff-7 <signoff-7.rst>`_
     - 906686b
     - hold margin at the input ports, then ``make signoff`` from a clean
       checkout, SIGNOFF PASS
     - +69.8 (sign-off, func SS)
     - 0
     - +4.8 (sign-off, func FF)
     - 0
     - 0
     - 6,250 cells, 20,404 core
   * - `cts-schedule-1 <cts-schedule-1.rst>`_
     - f072694, trial
     - routed repair; macro trunks tuned at SS and FF, chains ordered by
       clock leaf, hold margin 10 ps
     - +50.7 (repair's extraction)
     - 0
     - +8.7 (repair's extraction)
     - 0
     - 0
     - 6.54% hold buffers, schedule within 7.4 ps
   * - `signoff-8 <signoff-8.rst>`_
     - 0ff5391
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +66.0 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, func FF)
     - 0
     - 0
     - 6,136 cells, 20,404 core
   * - `release-1.0 <release-1.0.rst>`_
     - 4592ee0
     - release bars on the build of signoff-8, SIGNOFF PASS, and
       ``make handoff``
     - +66.0 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, func FF)
     - 0
     - 0
     - 6,136 cells, 20,404 core
   * - `cts-grt-1 <cts-grt-1.rst>`_
     - 9962a58, trial
     - clock-tree stage with every trial setting in an incremental route
       session, then route and routed repair, not kept
     - --
     - --
     - --
     - 0
     - --
     - group error 7.1 ps, was 7.4
   * - `eco1-layout-1 <eco1-layout-1.rst>`_
     - ad4ed0c
     - ECO 1 on the routed database of release 1.0, views, partial sign-off
     - +50.7 (repair's extraction)
     - 0
     - +8.7 (repair's extraction)
     - 0
     - 0
     - 208 cells added, 76 removed, none moved
   * - `signoff-eco1-1 <signoff-eco1-1.rst>`_
     - 551a2d1
     - whole sign-off of ECO 1, failed only on its missing record, then
       ``--record``
     - +66.0 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, func FF)
     - 0
     - 0
     - 6,148 um2 of cells, 41,848 cells
   * - `signoff-9 <signoff-9.rst>`_
     - 522655d
     - ``make signoff`` from a clean checkout, release 1.0 and ECO 1, SIGNOFF
       PASS for both
     - +66.0 (sign-off, func SS, both)
     - 0
     - +9.1 (sign-off, func FF, both)
     - 0
     - 0
     - 41,716 and 41,848 cells, 20,404 core
   * - `release-1.1 <release-1.1.rst>`_
     - d4cb83e
     - release bars of ECO 1 on the build of signoff-9, SIGNOFF PASS, and
       ``make handoff`` of both releases
     - +66.0 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, func FF)
     - 0
     - 0
     - 41,848 cells, 20,404 core
   * - `g1-layout-1 <g1-layout-1.rst>`_
     - 9b4b32c, with the grade's files not yet committed
     - the 1 GHz grade to GDS with the 900 MHz tree and schedule, layout and
       timing checks of the sign-off
     - +53.2 (sign-off, func SS)
     - 0
     - +9.4 (sign-off, func FF)
     - 0
     - 0
     - 6,142 um2 of cells, 41,566 cells
   * - `g1-layout-2 <g1-layout-2.rst>`_
     - 9b4b32c, with the grade's files not yet committed
     - the grade's tree tunes every macro within a slew bound of 85 ps;
       group macro 19.4 ps late, schedule check fails
     - +27.6 (routed repair)
     - 0
     - +8.9 (routed repair)
     - 0
     - 0
     - --
   * - `g1-layout-3 <g1-layout-3.rst>`_
     - 9b4b32c, with the grade's files not yet committed
     - BUFx24 root and a bound of 90 ps; slot group 16.0 ps short of its
       75 ps plan
     - +27.2 (routed repair)
     - 0
     - +9.3 (routed repair)
     - 0
     - 0
     - --
   * - `g1-layout-4 <g1-layout-4.rst>`_
     - 929cdf3 and ab1474e
     - plan of 58 and 36 ps met on one placement, missed by 34.4 ps on the
       next; the trunks get a root of their own
     - +29.5 (sign-off, first layout)
     - 0
     - +8.3 (sign-off, first layout)
     - 0
     - 0
     - 6,069 um2 of cells
   * - `signoff-1g-1 <signoff-1g-1.rst>`_
     - 536a39d
     - whole sign-off of the grade with ``--record``, SIGNOFF PASS
     - +23.5 (sign-off, func SS)
     - 0
     - +3.2 (sign-off, func FF)
     - 0
     - 0
     - 6,106 um2 of cells, 41,253 cells
   * - `g1-layout-5 <g1-layout-5.rst>`_
     - 536a39d
     - a buffer on the clock pin in front of both roots; group macro
       18.2 ps late, withdrawn
     - --
     - --
     - --
     - 0
     - --
     - --
   * - `signoff-10 <signoff-10.rst>`_
     - e775afa
     - ``make signoff`` from a clean checkout, releases 1.0 and 1.1 and the
       1 GHz grade, SIGNOFF PASS for all three
     - +66.0, +66.0, +23.5 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +3.2 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848 and 41,253 cells
   * - `release-1.2 <release-1.2.rst>`_
     - 2c0729f
     - release bars of the 1 GHz grade on the build of signoff-10, SIGNOFF
       PASS, and ``make handoff`` of three releases, the model check of
       release 1.2 failing
     - +23.5 (sign-off, func SS)
     - 0
     - +3.2 (sign-off, func FF)
     - 0
     - 0
     - 41,253 cells, 20,404 core
   * - `g1-hold-1 <g1-hold-1.rst>`_
     - 2c0729f's layout, repair trials
     - the port budgets' reference register chosen before extraction hid
       7.8 ps of the port hold margin; repair extracts first
     - +23.5 (sign-off, func SS)
     - 0
     - +6.3 (sign-off, func FF), ports +11.0
     - 0
     - 0
     - --
   * - `g1-lib-1 <g1-lib-1.rst>`_
     - 2c0729f's layout, model trials
     - the model check's driver on the long clock pin wire; a buffer at
       each clock pin passes it within 1.45 ps
     - +29.9 (routed repair)
     - 0
     - +6.0 (routed repair)
     - 0
     - 0
     - --
   * - `g1-spares-1 <g1-spares-1.rst>`_
     - 6aa1316
     - 32 spare groups; the schedule missed by 22.1 ps at SS, the sign-off
       passed all but its record
     - +51.5 (sign-off, func SS)
     - 0
     - +8.5 (sign-off, func FF)
     - 0
     - 0
     - 42,118 cells, 768 spares
   * - `g1-spares-2 <g1-spares-2.rst>`_
     - acde8e8 and the tuning of 19bc1d8
     - trunk tuning judged by every macro; schedule within 4.0 ps
     - +37.2 (sign-off, func SS)
     - 0
     - +7.3 (sign-off, func FF)
     - 0
     - 0
     - 42,225 cells, 768 spares
   * - `signoff-1g-2 <signoff-1g-2.rst>`_
     - 19bc1d8
     - 34 spare groups, pin buffers, repair and tuning fixes; whole sign-off
       with ``--record``, SIGNOFF PASS (layout g1-spares-3)
     - +61.1 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,851 cells, 816 spares
   * - `signoff-11 <signoff-11.rst>`_
     - 5fb8008
     - ``make signoff`` from a clean checkout, releases 1.0 and 1.1 and the
       grade with spare cells, SIGNOFF PASS for all three
     - +66.0, +66.0, +61.1 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848 and 41,851 cells
   * - `release-1.3 <release-1.3.rst>`_
     - a235d8e
     - release bars of the grade with spare cells on the build of
       signoff-11, SIGNOFF PASS, and ``make handoff`` of releases 1.0, 1.1
       and 1.3, every check passing
     - +61.1 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,851 cells, 816 of them spares
   * - `eco2-plan-1 <eco2-plan-1.rst>`_
     - 6569891
     - ECO 2 joined on release 1.3's layout, timed on its extraction with
       estimates on the 54 touched nets; least hold 13.5 ps at FF
     - +303.2 (the change's paths, func SS)
     - 0
     - +13.5 (the change's paths, FF)
     - --
     - --
     - 41,851 cells, 29 spares used
   * - `eco2-review-1 to -7 <eco2-review.rst>`_
     - 6569891's trial layout
     - review of ECO 2 (findings D1 to D6), with the partial sign-off
       eco2-scratch-1
     - +304.1 (the change's paths, func SS)
     - 0
     - +13.8 (the change's paths, FF)
     - 0
     - 0
     - 41,851 cells, 29 spares used
   * - `eco2-layout-1 <eco2-layout-1.rst>`_
     - 43560dc
     - ECO 2 in metal on release 1.3's layout, 54 nets rerouted on M2 to
       M4; whole sign-off, SIGNOFF PASS with ``--record``
     - +61.1 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,851 cells, 29 spares used
   * - `signoff-12 <signoff-12.rst>`_
     - 57f14cd
     - ``make signoff`` from a clean checkout, releases 1.0 and 1.1, the
       grade with spare cells and ECO 2 in metal on it, SIGNOFF PASS for
       all four
     - +66.0, +66.0, +61.1, +61.1 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +9.0, +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848, 41,851 and 41,851 cells
   * - `release-1.4 <release-1.4.rst>`_
     - fbc7c50
     - release bars of ECO 2 on the build of signoff-12, SIGNOFF PASS, and
       ``make handoff`` of releases 1.0, 1.1, 1.3 and 1.4, every check
       passing
     - +61.1 (sign-off, func SS)
     - 0
     - +9.0 (sign-off, func FF)
     - 0
     - 0
     - 41,851 cells, 29 spares used
   * - `pb-1.4 <pb-1.4.rst>`_
     - a638530
     - power breakdown of release 1.4 on the build of signoff-12 at TT and
       SS; 137.85 mW in its table against the sign-off's 137.99, macro
       clock pins 110.46 mW
     - --
     - --
     - --
     - --
     - --
     - --
   * - `lp-equiv-1 <lp-equiv-1.rst>`_
     - --
     - macro clock gates put into a copy of signoff-12's layout below the
       RTL; the equivalence check fails on the 41 clock pins, so the gates
       go into the RTL
     - --
     - --
     - --
     - --
     - --
     - 41 ICGx1 cells added
   * - `lp-layout-1 <lp-layout-1.rst>`_
     - 4944739 to dd7409c
     - release 1.5 to the end of the clock-tree stage with each macro gate
       beside its pin and one more stage at the register tree's root; every
       group within 4.9 ps of the plan on the trial route
     - +19.1 (clock-tree stage, placement estimate)
     - 0
     - +10.0 (clock-tree stage, placement estimate)
     - --
     - --
     - 33,590 cells from synthesis, hold buffers 2.47% of cell area
   * - `lp-cg-1 <lp-cg-1.rst>`_
     - --
     - synthesis of release 1.5 with its own register clock gating, not laid
       out; 69 gates for 710 bits, about 0.2 mW saved, not kept
     - 0 (estimate at 952 ps)
     - 0
     - --
     - --
     - --
     - 10,335.5 (32,682 cells)
   * - `lp-layout-2 <lp-layout-2.rst>`_
     - dd7409c and 9d5a0dd
     - power recovery on the routed layout by flavor and size, the changed
       cells routed again, SLVT cells first; SLVT share 9.55% (17.85% when
       routed)
     - +14.4 (routed repair)
     - 0
     - +9.9 (routed repair)
     - --
     - --
     - 3,199 cells to another flavor, 1,105 to another size
   * - `lp-layout-3 <lp-layout-3.rst>`_
     - 9e143b1
     - each logic cell's flavor chosen by its setup slack after the routed
       recovery, release 1.5's layout; SLVT share 4.26%
     - +15.0 (routed repair)
     - 0
     - +9.9 (routed repair)
     - --
     - --
     - 42,073 cells, 1,793 of them SLVT
   * - `lp-review <lp-review.rst>`_
     - trial layouts of dd7409c with 9d5a0dd and of 9e143b1
     - review of release 1.5's power plan (findings P1 to P12) on the trial
       layouts lp-trial-1 and -2 and on signoff-12's layout; neither trial
       signed off
     - --
     - --
     - --
     - --
     - --
     - --
   * - `signoff-lp-1 <signoff-lp-1.rst>`_
     - 9e143b1, working tree
     - whole sign-off of release 1.5 with ``--record``, SIGNOFF OPEN on the
       leakage goal alone; mutants 29 of 30
     - +18.0 (sign-off, func SS)
     - 0
     - +9.5 (sign-off, func FF)
     - 0
     - 0
     - 6,154.3 um2 of cells
   * - `signoff-13 <signoff-13.rst>`_
     - 2e9b25d
     - ``make signoff`` from a clean checkout, releases 1.0 to 1.4 and
       release 1.5, SIGNOFF PASS for four and OPEN for release 1.5 on its
       leakage goal alone
     - +66.0, +66.0, +61.1, +61.1, +18.0 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +9.0, +9.0, +9.5 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848, 41,851, 41,851 and 42,073 cells
   * - `release-1.5 <release-1.5.rst>`_
     - 2e9b25d
     - release bars of release 1.5 on the build of signoff-13, SIGNOFF FAIL
       on the leakage goal, so not released; ``make -k handoff`` passes for
       releases 1.0 to 1.4, release 1.5's set stops at the timing model
       check (``in_valid`` 29.00 ps off at SS)
     - --
     - 0
     - --
     - 0
     - 0
     - --
   * - `lp-mutants-1 <lp-mutants-1.rst>`_
     - f9a57e0
     - macro clock rule in release 1.5's bench; mutants 30 of 30 (were 29),
       its three broken copies stop with the rule's message
     - --
     - --
     - --
     - --
     - --
     - --
   * - `lp-layout-4 <lp-layout-4.rst>`_
     - a04fd38 (last of four trials)
     - full adder barred in synthesis, input port buffers on their pins,
       unloaded root buffer removed, spare clusters anchored by reach;
       timing models within 1.10 ps and release 1.5's hand-off set written
     - +13.5 (routed repair)
     - 0
     - +9.4 (routed repair)
     - --
     - --
     - 42,484 cells, SLVT 3.58%
   * - `signoff-lp-2 <signoff-lp-2.rst>`_
     - a22ec2d, working tree
     - whole sign-off of release 1.5 as rebuilt (layout lp-layout-4) with
       ``--record``, SIGNOFF PASS under the restated leakage bound; mutants
       30 of 30
     - +19.4 (sign-off, func SS)
     - 0
     - +9.4 (sign-off, func FF)
     - 0
     - 0
     - 6,192.6 um2 of cells, 42,484 cells
   * - `signoff-14 <signoff-14.rst>`_
     - 2b4d5dd
     - ``make signoff`` from a clean checkout, releases 1.0 and 1.1, the
       grade with spare cells, ECO 2 in metal and the rebuilt release 1.5,
       SIGNOFF PASS for all five
     - +66.0, +66.0, +61.1, +61.1, +19.4 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +9.0, +9.0, +9.4 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848, 41,851, 41,851 and 42,484 cells
   * - `release-1.5-2 <release-1.5-2.rst>`_
     - 2b4d5dd
     - release bars of release 1.5 on the build of signoff-14, SIGNOFF
       PASS, and ``make handoff`` of releases 1.0, 1.1, 1.3, 1.4 and 1.5,
       every check passing, models within 1.10 ps
     - +19.4 (sign-off, func SS)
     - 0
     - +9.4 (sign-off, func FF)
     - 0
     - 0
     - 42,484 cells, 816 spares free
   * - `l4-review <l4-review.rst>`_
     - trial placement of 77e842a
     - review of release 1.6's plan (findings L1 to L7) on the trial
       placement, its clock-tree stage and a placement in another column
       order; nothing routed or signed off
     - +17.7 (placement estimate)
     - --
     - --
     - 0
     - --
     - --
   * - `lanes4-trial <lanes4-trial.rst>`_
     - 44e372e, a9d7176, f4434bc
     - first placement of the 4-lane derivative (lanes4-place-1), the plan's
       layout through the sign-off, failing only ``record``
       (lanes4-trial-1), and the field by lane pairs with the stages at the
       edges, routed (lanes4-trial-2)
     - +12.5, +14.5 (routed repair, SS)
     - 0
     - +9.3, +10.6 (routed repair, FF)
     - 0
     - 0
     - 4,916.9 um2 of cells (lanes4-trial-1)
   * - `lanes4-layout-1 <lanes4-layout-1.rst>`_
     - b03172f, sign-off at 4d75a1f
     - release 1.6's layout of record, sign-off with ``--record``, SIGNOFF
       PASS, ``make lanes4-checks`` and ``make handoff-1.6`` passing
     - +23.0 (sign-off, func SS)
     - 0
     - +9.5 (sign-off, func FF)
     - 0
     - 0
     - 4,869.4 um2 of cells, 30,926 cells
   * - `signoff-15 <signoff-15.rst>`_
     - 7ccae1a
     - ``make signoff`` from a clean checkout, releases 1.0 to 1.5 and the
       4-lane derivative, SIGNOFF PASS for all six, releases 1.0 to 1.5
       byte for byte as in signoff-14 and their GDS equal as layout
     - +66.0, +66.0, +61.1, +61.1, +19.4, +23.0 (sign-off, func SS)
     - 0
     - +9.1, +9.1, +9.0, +9.0, +9.4, +9.5 (sign-off, func FF)
     - 0
     - 0
     - 41,716, 41,848, 41,851, 41,851, 42,484 and 30,926 cells
   * - `release-1.6 <release-1.6.rst>`_
     - 7ccae1a
     - release bars of release 1.6 on the build of signoff-15, SIGNOFF
       PASS, and ``make handoff`` of all six releases, every check passing,
       release 1.6's models within 0.77 ps
     - +23.0 (sign-off, func SS)
     - 0
     - +9.5 (sign-off, func FF)
     - 0
     - 0
     - 30,926 cells
   * - `ci-checks <ci-checks.rst>`_
     - 2363eee
     - ``make bench-checks`` with coverage and mutants on the sources of
       releases 1.0, 1.1 and 1.4 to 1.9 (run ci-checks-1), every check
       passing, ingress 230.42 Gb/s at 8 lanes and 115.23 at 4 with the
       new bench, 1,929 s on the shared machine; ``.ci/run`` passed in
       2,669 s shared (9e4fedd) and 1,664 s alone (4463bee)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `order-tests <order-tests.rst>`_
     - d1496a0, 2da664f
     - the write-order cases of the ``drops,then=drop_mask`` run fail
       without the RTL change (21 checks on release 1.8's sources) and
       pass with it, and the ``GROUP_READ`` test of the read-back mutant
     - --
     - --
     - --
     - --
     - --
     - --
   * - `order-layout-1 <order-layout-1.rst>`_
     - d1496a0, 4995a6e; sign-off at 2363eee, 1c2d587, e8ea77e
     - releases 1.7, 1.8 and 1.9 laid out, release 1.8's clock-tree guard
       at 16.3 ps mended by tuning the trunks again, sign-offs with
       ``--record`` (1.7 and 1.9 PASS, 1.8's layout checks passing)
     - +45.1, +18.8, +23.6 (sign-off, func SS)
     - 0
     - +8.7, +9.4, +9.2 (sign-off, func FF)
     - 0
     - 0
     - 41,801, 42,947 and 32,553 cells
   * - `signoff-16 <signoff-16.rst>`_
     - d2d185d
     - ``make signoff`` from a clean checkout, releases 1.7, 1.8 and 1.9,
       SIGNOFF PASS for all three, layouts byte for byte as in
       order-layout-1; release 1.9's own checks passed after the floorplan
       check's mend (fd9a2b1)
     - +45.1, +18.8, +23.6 (sign-off, func SS)
     - 0
     - +8.7, +9.4, +9.2 (sign-off, func FF)
     - 0
     - 0
     - 41,801, 42,947 and 32,553 cells
   * - `release-1.7 <release-1.7.rst>`_, `release-1.8 <release-1.8.rst>`_, `release-1.9 <release-1.9.rst>`_
     - d2d185d, pulled to 8d4bae8 and aef93dd
     - release bars of releases 1.7, 1.8 and 1.9 on the build of
       signoff-16, SIGNOFF PASS with 31 checks each, and ``make handoff``
       of the three, every check passing, models within 2.36, 1.55 and
       0.74 ps
     - +45.1, +18.8, +23.6 (sign-off, func SS)
     - 0
     - +8.7, +9.4, +9.2 (sign-off, func FF)
     - 0
     - 0
     - --
