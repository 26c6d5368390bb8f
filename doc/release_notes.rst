Release notes
=============

Lyndon-IRE is released at 900 MHz as release 1.7, at 1 GHz as release
1.8, the 1 GHz grade laid out for lower power, and as release 1.9, a 4-lane
derivative at 900 MHz in a smaller outline. They replace releases 1.1, 1.5
and 1.6, whose function they keep, with register writes ordered against the
beats that wait in the ingress.

The RTL of release 1.0 is frozen at commit 4676b14, and so are its outline, a
die of 167.184 by 129.600 um (21,667 um2) and a core of 162.864 by 125.280 um
(20,404 um2), which the limits hold as a goal on the die area. Later changes
are patch sets on its RTL. The first, ECO 1, adds the register
``DROP_IRQ_MASK`` and was made on release 1.0's routed layout as release
1.1. The second, ECO 2, adds the register ``DROP_CAUSE`` in metal on the
1 GHz grade's spare cells and makes up release 1.4 (``doc/eco.rst``). A
third, ``eco/lp/``, gates the macros' clocks for release 1.5, which is laid
out anew. A fourth, ``eco/lanes4/``, sets ``LANES`` to 4 for release 1.6,
laid out anew in its own outline. The last, ``eco/order/`` on release 1.1's
patches and ``eco/order_lp/`` on release 1.5's, orders register writes
against held beats for releases 1.7, 1.8 and 1.9, each laid out anew in
its predecessor's outline.

Releases 1.7, 1.8 and 1.9 are built and signed off at commit d2d185d. One
``make signoff`` from a clean checkout, with an empty build folder, built
the three to GDS beside the placed layouts of releases 1.0, 1.5 and 1.6
that their frozen checks compare, and ended with SIGNOFF PASS on each (run
signoff-16: 31 checks passed on each), their DEF and netlist byte for byte
as the layouts of run order-layout-1. The own checks of releases 1.7 and
1.8 passed in that run. Release 1.9's stopped on the floorplan check, which
could not read settings sourced two files deep, and passed on the same
build with the check mended (commit fd9a2b1). Their release bars pass on
that build (runs release-1.7, release-1.8 and release-1.9).

Releases 1.0 to 1.6 are built and signed off at commit 7ccae1a, where one
``make signoff`` from a clean checkout, with an empty build folder,
rebuilt synthesis, the layout of release 1.0 and its views, applied ECO 1
to that routed database, built the 1 GHz grade, applied ECO 2 in metal to
the grade's routed database, and built releases 1.5 and 1.6 beside them,
with SIGNOFF PASS on all six (run signoff-15: 30 checks passed on release
1.0, 31 on ECO 1, 31 on the grade, 31 on ECO 2, 31 on release 1.5 and 30
on release 1.6) and the project's own checks passing on all six layouts.
The first five equal those of run signoff-14 byte for byte in the DEF,
netlist, extraction at both corners, timing models and abstract, and their
GDS equal signoff-14's as layout. Release 1.0 was first signed off by run
signoff-8 at commit 0ff5391, ECO 1 by run signoff-9 at 522655d, the grade
with spare cells by run signoff-11 at 5fb8008, ECO 2 by run signoff-12 at
57f14cd and release 1.5 by run signoff-14 at 2b4d5dd, whose layouts the
later runs rebuilt byte for byte. Run signoff-13 at commit 2e9b25d had
built release 1.5's first layout, whose sign-off was open on its first
leakage bound (see Release 1.5). The grade was first signed off without
spare cells by run signoff-10 (release 1.2). Their targets stay in the
tree, but ``make signoff``, ``make handoff`` and CI now build only releases
1.7, 1.8 and 1.9.

Every ingress rate in these notes was measured on each release's sources
with the bench that counts the N - 1 beats after the first over the span
from the first acceptance to the last (run ci-checks).

The runs are recorded in ``runs/``. Items that fail stand in
``signoff/pending``. It was empty for the release runs of 1.0, 1.1 and 1.3
to 1.6, and held only the project's own row for the time of CI at those of
1.7, 1.8 and 1.9. Release 1.2's hand-off set, built from its own commit,
fails its timing model check (see Release 1.2).

Release 1.0
-----------

Release 1.0 is commit 4592ee0, built and signed off by run signoff-8 (a
clean checkout of 0ff5391, whose sources and flow it holds unchanged). The
sign-off command passed its release bars on that build, and ``make handoff``
built and checked the hand-off set (run release-1.0). Every target below is
met. The open items of releases 1.0 and 1.1 stay open, and
``signoff/pending`` was empty.

Targets
~~~~~~~

Every figure below rests on the macros' typical-only timing views, so timing,
power and drop figures are estimates. All figures come from run signoff-8
(commit 0ff5391): the sign-off command's figures, the project's own checks
(``make schedule own-checks``) and the floorplan check of that run. The
4-lane row comes from ``make bench-lanes4`` on the same commit.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Ingress throughput, one beat a cycle
     - 230.0 Gb/s or more
     - 230.42 (workload), 230.25 (one bank kept busy)
     - bench runs ``workload`` and ``bank0``
   * - Last child to the partial's first beat
     - 9 cycles or fewer
     - 9 (back-to-back pair), 8 otherwise
     - bench run ``latency``
   * - Ingress throughput and latency at 4 lanes
     - one beat every second cycle (115.0 Gb/s or more); no latency goal, the
       bench's check of 9 cycles for a beat that issues at once
     - 115.23 (workload), 115.24 (one bank kept busy), 9 cycles for each
       beat that issued at once, 11 for beats queued behind another
     - ``make bench-lanes4``, twelve runs
   * - Expiry spacing in one bank
     - 16 cycles or fewer
     - 4 cycles in every bank, at 8 and 4 lanes
     - bench run ``core_reset``
   * - Setup at SS, both modes, OCV
     - no negative slack
     - +66.0 ps func, +5246 ps shift
     - sign-off slack check
   * - Hold at SS and FF, both modes
     - no negative slack
     - +9.1 ps at FF, +25.8 ps at SS, both modes; +10.7 ps at the worst
       input port at FF
     - sign-off slack check
   * - SLVT share
     - 32% of cells or less
     - 4.19% of 41,716 cells
     - ``own-slvt``
   * - clk_core skew outside the scheduled groups
     - 80 ps or less
     - 26.8 ps at SS, 30.0 at FF
     - ``make schedule``
   * - Insertion delay, clk_core and clk_pkt
     - 350 ps or less
     - 234.6 and 155.1 ps at SS
     - ``make schedule``
   * - Skew schedule, each group at SS and FF
     - within 15 ps of the plan, no offset over 100 ps
     - worst error 7.4 ps (slot group at SS), largest offset 66.4 ps
     - ``make schedule``, ``doc/skew_schedule.rst``
   * - Hold buffers
     - under 10% of standard-cell area
     - 6.54%
     - ``make schedule``
   * - Static IR drop per rail
     - under 3%
     - 1.43% (10.0 mV)
     - sign-off ir check
   * - Outline
     - 52% utilization, width 1.3 times height
     - core 162.864 x 125.280 um (aspect 1.300) sized at 51.1%; 58.4% once
       placed, with scan, trees, repair and taps
     - floorplan stage, sign-off placement check
   * - Die area (goal)
     - 21,666 to 21,668 um2
     - 21,667.0 um2
     - sign-off goals check
   * - Macro area
     - 5,705 um2 or more
     - 5,705.7 um2
     - sign-off placement check
   * - Scan chains
     - every register but the synchronizers, one domain a chain
     - 20 chains of 113 to 546 flops, each shifts through
     - ``own-scan``
   * - No unknown control output after reset
     - none
     - 7 of 7 items known
     - ``own-xcheck``
   * - Mutants caught by the bench
     - 26 of 30 over all modules, 14 of 20 in control logic
     - 30 of 30, 20 of 20 (mutants 12 and 18 set aside by rule and
       redrawn)
     - sign-off mutants check
   * - Coverage of the RTL by the bench
     - 90% of lines and of branches
     - 99.4% of lines, 98.7% of branches
     - sign-off coverage check

Make targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ==================================================
Command                      What it does
============================ ==================================================
``make final``               Clock trees, routing, the routed repair and the
                             hand-off views (GDS, LEF, Liberty, netlist, SPEF)
``make signoff``             Release 1.0 to GDS, its whole sign-off run and
                             the project's own checks, then ECO 1 on its
                             routed database, the whole sign-off of ECO 1 and
                             the change's own checks, then the 1 GHz grade to
                             GDS, its whole sign-off run and its own checks,
                             then ECO 2 on the grade's routed database, its
                             whole sign-off and its own checks, with release
                             1.5, its whole sign-off and its own checks beside
                             them
``make report-loops``        Slack of the two critical loops at placement
``make layout-picture``      The routed layout of release 1.0
                             (``doc/layout.png``)
============================ ==================================================

Checks with nothing to judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four checks of the sign-off command have nothing to judge in release 1.0,
and the last three of them nothing in releases 1.1 to 1.4:

* frozen: release 1.0 is rebuilt whole by ``make signoff``, so no start
  database is frozen. The configuration of ECO 1 freezes release 1.0's final
  database, that of the 1 GHz grade the chip's view of release 1.1, and
  that of ECO 2 release 1.3's final layout.
* antenna: the ASAP7 technology LEF has no antenna rules.
* rebuilt: no built view is committed, since the GDS, LEF, Liberty, netlist
  and SPEF are built by ``make final`` and ``make handoff``.
* levels: the block is flat and holds no hardened block of its own.

Release 1.5 has the same three with nothing to judge (run signoff-13).

Release 1.1 (ECO 1)
-------------------

Release 1.1 is commit d4cb83e, built and signed off by run signoff-9 (a
clean checkout of 522655d, whose sources, patches and flow it holds
unchanged). The sign-off command passed the release bars of
``signoff/ire_eco1.toml`` on that build, and ``make handoff`` built and
checked the hand-off sets of both releases (run release-1.1).

Release 1.1 is release 1.0 with ECO 1, the drop-interrupt mask. The released
RTL, testbench, design description and flow are unchanged, and ``make``
still rebuilds the database of release 1.0 from them. The change is a set of
patches in ``eco/`` that ``make eco-sources`` applies to a copy in
``build/eco1/src``, and ``make eco1`` applies it to the routed database of
release 1.0 as a scripted stage. It has its own sign-off configuration,
``signoff/ire_eco1.toml``, with the same limits, a ``[frozen]`` table against
the final database of release 1.0 and the change's own targets as goals.
``make signoff`` judges both layouts, and ``make handoff`` hands off both,
into ``build/handoff`` and ``build/handoff-1.1``.

.. image:: layout_eco1.png
   :width: 400
   :alt: placed cells of release 1.1, with the 208 cells that ECO 1 adds in red beside the register port

The picture shows the 208 cells that ECO 1 adds in red, beside the engine
registers at the east edge. ``make eco1-picture`` draws it from the DEFs of
release 1.0 and of the change.

Every target above holds on the layout of ECO 1 as well. The figures below
come from run signoff-9 (commit 522655d), the whole sign-off of
``signoff/ire_eco1.toml`` and the change's own checks (``make
eco1-checks``) in the same ``make signoff``. Run signoff-eco1-1 gave the
same figures on an earlier build of the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Cells added by the change
     - 208 or fewer (197 of new logic, 11 buffers)
     - 208
     - sign-off frozen and goals checks
   * - Cells removed
     - 76 or fewer (the replaced logic)
     - 76
     - sign-off frozen and goals checks
   * - Released cells moved or resized
     - none
     - 0 and 0
     - sign-off frozen and goals checks, ``make eco1-check``
   * - Nets routed again
     - 531 or fewer
     - 531
     - sign-off frozen and goals checks
   * - Ports, pins, pin order, outline, placement, clock tree, M8 and M9
     - unchanged, but for the listed exceptions
     - unchanged
     - sign-off frozen check
   * - Equivalence with the patched RTL
     - proved
     - proved
     - sign-off equiv and rtl checks, ``make eco1-equiv``
   * - Setup at SS, hold at SS and FF, both modes
     - no negative slack
     - +66.0 ps func SS, +9.1 ps at FF; the least hold slack at FF of an end
       that the change reaches is +12.8 ps
     - sign-off slack check, the change's repair step
   * - Skew schedule, clock skew, insertion, hold buffers
     - as above
     - as release 1.0 within 0.1 ps; hold buffers 6.53%
     - ``make eco1-schedule``
   * - Scan chains
     - every register but the synchronizers, one domain a chain
     - 20 chains of 113 to 546 flops, chain 14 now 391 and inverting, each
       shifts through
     - ``own-scan`` on the changed netlist
   * - Mutants and coverage of the patched design
     - as above
     - 30 of 30, 20 of 20 (the draw of release 1.0); 99.4% of lines, 98.7%
       of branches
     - sign-off mutants and coverage checks
   * - Power and static IR drop
     - under 3%
     - 186.18 mW, 1.43% (10.0 mV)
     - sign-off power and ir checks

.. image:: layout_plan.png
   :width: 400
   :alt: floorplan of release 1.1, accumulator tiles and channels, slot and group tables, ports by interface

The picture shows the floorplan of release 1.1 as laid out in run
signoff-9: the four accumulator tiles with their banks, the slot table and
the group table, each macro's pin edge, the tile channels and pass-through
strips, the ports coloured by interface and the standard-cell density in
grey. ``make floorplan-picture`` draws it from the release's routed DEF, and
``make layout-picture`` draws the routed layout of release 1.0
(``doc/layout.png``).

Make targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ==================================================
Command                      What it does
============================ ==================================================
``make eco-sources``         The released sources with the patches of
                             ``eco/`` applied, in ``build/eco1/src``
``make eco1``                ECO 1 on the routed database of release 1.0, and
                             its views, in ``build/eco1/pnr``
``make eco1-checks``         The project's own checks on the layout of ECO 1,
                             the netlist difference's checks
                             (``eco1-check``), its equivalence proof
                             (``eco1-equiv``) and its skew schedule
``make eco1-bench``          Every run of the patched testbench on the patched
                             RTL
``make floorplan-picture``   The floorplan picture of release 1.1
                             (``g1-floorplan-picture`` for the grade)
============================ ==================================================

Open items of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pass their limits but are known weaknesses:

* The slot group lands 7.4 ps late against its SS plan, and its four macros
  spread over 30 ps, because the clock-tree stage tunes each group's mean at
  SS and FF together with a mix of tap nets and buffer sizes (run
  cts-schedule-1). Two of its macros lie more than 15 ps from the plan at SS:
  banks 0 and 2 of ``u_slot_table``, 15.2 ps late each in run signoff-8
  (15.1 and 15.2 ps in release 1.1). The 15 ps rule binds the group's mean,
  which passes. The stage's trial route goes out of date after each resize,
  which costs 0.3 ps on the worst group (run cts-grt-1). The 1 GHz grade's
  tree fixes both, since it tunes every macro and reroutes every trial
  setting, but the trees of releases 1.0 and 1.1 stay as built.
* The clock slew of releases 1.0 and 1.1 reaches 111.4 ps at SS on the
  input of a macro trunk, read by the clock slew check on release 1.1's
  layout. No limit applies at 900 MHz. The 1 GHz grade holds every clock
  pin to 100 ps (88.0 ps at worst).
* Mutant 104, the write data of the register crossing reloaded in every
  cycle, shows at the ports only when the engine takes a request after the
  master has changed ``hwdata``. At the nominal clocks the engine serves
  within one ``hclk`` cycle, so the ``resets`` run repeats the bus-reset cuts
  of a write with ``clk_core`` at 5 ns, outside its specified frequency,
  where the reloaded data lands in ``TIMEOUT``.
* Mutant 18 of the module draw, a lost reset of one lane's L2 valid bit, is
  set aside by rule and redrawn. Read from the RTL, not proved: every
  internal reset lasts at least two cycles, and the bit takes the cleared
  valid of stage U in the second, so no port shows it.
* The assertions that the crossing's request bundle and read data hold
  during their handshakes run only in ``make bench``, because the sign-off
  bench may not reach inside the design.
* The bench's bus checker allows an engine access 7 wait states (its
  comment reads 6 to 8 data-phase cycles), one more than the design takes
  at the rated clocks (5 to 7 cycles, interface document), so a crossing
  that answered one ``hclk`` cycle late would pass it. Read from the
  released testbench and the RTL; the ``core_reset`` run of every level
  records 5 wait states at worst (CI at 4463bee, run ci-checks).
* The 4-lane engine is judged by the bench only. No layout was built at 4
  lanes, and the required rate there (115.0 Gb/s) is the 8-lane requirement
  scaled by the lanes.
* The timing views of the macros are typical only, so every path through a
  macro is an estimate.
* ECO 1 copies the new logic's cones whole from the patched mapping of the
  engine registers, so its word decode stands beside the released one:
  197 cells where a patch that reused released gates would need fewer.
* ECO 1 puts all seven new flip-flops on one clock leaf
  (``clknet_leaf_62_clk_core``), which grows from 29 to 36 flip-flops, the
  most of any ``clk_core`` leaf (30 at most elsewhere). The sign-off clock
  checks, the clock slew limit and the schedule pass, but the review would
  have spread them over two leaves.
* The rule that a drop recorded at the same engine edge as a mask write meets
  the old mask is read from the RTL and holds in the bench only as the
  order of outcomes across a sweep, since no port shows that edge.

Release 1.2 (1 GHz grade)
-------------------------

Release 1.2 is commit 2c0729f, built and signed off by run signoff-10 (a
clean checkout of e775afa, whose sources, patches and flow it holds
unchanged). It is the 1 GHz speed grade: release 1.1's RTL laid out again
with ``clk_core`` at 1.0 GHz in the same outline, pins and supply straps.
The sign-off command passed the release bars of ``signoff/ire_1g.toml`` on
that build, and ``make handoff`` built the hand-off sets of all three
releases (run release-1.2), with one check of release 1.2 open (see its
open item).

.. image:: layout_1g.png
   :width: 400
   :alt: floorplan of the 1 GHz grade, the same tiles, tables, channels and pins as release 1.1

This section describes the grade as release 1.2 built it, without spare
cells. Release 1.3, below, replaces it.

At the head, ``make g1-final`` builds the grade as release 1.3 and ``make
eco2`` applies ECO 2 to it as release 1.4. Release 1.2 is built from its
own commit, in a worktree beside this checkout::

    git worktree add ../ire-1.2 2c0729f
    cd ../ire-1.2 && make g1-final && make handoff

Its hand-off stops at the timing model check, as run release-1.2
recorded. The worktree commands were not run for release 1.3.

The 1 GHz grade is release 1.1's RTL (the released RTL with ECO 1's patch),
synthesized against its own constraints (``constraints/ire_1g_func.sdc``,
``clk_core`` at 1000 ps with 30 ps of setup uncertainty) and laid out by
the release's stages with its own settings (``flow/settings_1g.tcl``) and
skew schedule (``flow/skew_schedule_1g.txt``) in ``build/g1``. Its limits
are ``signoff/ire_1g.limits.toml``, and every target of the specification
stands at 1 GHz as at 900 MHz. The specification's section on speed grades
says what changes and what stays, and derives the slack to find. The picture
shows the grade's floorplan, which is release 1.1's (``make
g1-floorplan-picture``).

Its sign-off configuration, ``signoff/ire_1g.toml``, holds the ports, pins,
pin order, outline and the M8, V8 and M9 wires, where the quadrant's grid
lands, to release 1.1's final database, so that the grade drops into the
same place. The equivalence and RTL checks prove the grade's netlist against
release 1.1's RTL, and the workload runs ``clk_core`` at 1 ns for power and
drop. The bench checks state the throughput at 900 MHz (230.42 Gb/s, one
beat a cycle), and ``make g1-bench`` runs every testbench run with
``clk_core`` at 1 ns, where one beat a cycle is 256.03 Gb/s.

The two grades side by side, from run signoff-9 (release 1.1) and run
signoff-10 (release 1.2), each with the project's own checks of the same
``make signoff``. Slacks are the sign-off command's, in ps.

=============================================== ========================= =========================
Figure                                          900 MHz, release 1.1      1 GHz, release 1.2
=============================================== ========================= =========================
Setup, func at SS and FF                        +66.0, +346.7             +23.5, +348.2
Setup, shift at SS and FF                       +5245.7, +5457.9          +5248.8, +5463.1
Hold, func and shift at SS and FF               +25.8, +9.1               +18.0, +3.2
Worst port, setup at SS                         +242.4 (``in_valid``)     +207.7 (``in_valid``)
Worst port, hold at FF                          +10.7 (``pt_in[202]``)    +3.2 (``scan_in[6]``)
SLVT share                                      4.20%                     5.35%
Cell area, placed utilization                   6,148.2 um2, 58.4%        6,105.8 um2, 58.2%
Placed cells                                    41,848                    41,253
Hold buffers, share of cell area                6.53%                     5.63%
clk_core skew at SS and FF                      26.8, 30.0                26.5, 23.2
Insertion at SS, clk_core and clk_pkt           234.6, 155.1              227.2, 141.3
Worst clock slew at SS                          111.4 (a macro trunk)     88.0 (a macro buffer)
Schedule error at SS and FF, accumulator        -1.1, -1.4                -0.4, +0.2
Schedule error at SS and FF, slot               -7.4, +0.3                -0.1, -1.7
Schedule error at SS and FF, group              +6.4, +1.2                +4.4, -1.8
Worst macro against its plan                    -15.2 (slot banks 0 and   -5.3 (accumulator tile
                                                2, SS)                    0, bank 1, SS)
Static drop, worst rail                         1.43%                     1.58%
Power on the workload                           186.2 mW                  205.7 mW
=============================================== ========================= =========================

Schedule errors are the group's offset less its plan, negative where the
group is later than planned. The 900 MHz plan is 60 ps at SS and 35 ps at
FF, the 1 GHz plan 52 and 33 ps. The 900 MHz grade's worst clock slew was
read by the clock slew check on release 1.1's layout, where no limit
applies. The 1 GHz grade's limit is 100 ps.

Open item of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.2's hand-off set, built from its own commit, fails its timing
  model check by up to 3.84 ps, against 3 ps. Run g1-lib-1 found the cause,
  the check's driver on the long wire from the clock pin to the tree's
  roots, and release 1.3 removes it with a buffer beside each clock pin.
  Use release 1.3 in place of release 1.2.

Release 1.3 (spare cells)
-------------------------

Release 1.3 is commit a235d8e, built and signed off by run signoff-11 (a
clean checkout of 5fb8008, to which it adds only records, documents and the
target that draws the spare-cell picture). It is the 1 GHz grade with spare
cells in its layout, and it replaces release 1.2. The sign-off command passed the release bars of
``signoff/ire_1g.toml`` on that build with nothing open, and ``make
handoff`` built and checked the hand-off sets of releases 1.0, 1.1 and 1.3,
every check passing (run release-1.3).

.. image:: layout_spares.png
   :width: 400
   :alt: routed layout of release 1.3 with its 816 spare cells in red, in clusters by the register port, the merge, the slot control and the timeout scanner, and spread over the free core

Release 1.3 is the 1 GHz grade with 34 groups of spare cells, 816 cells in
all, so that a later change of a few tens of gates and a few flip-flops can
be made in the metal and via layers alone (the specification's section on
spare cells, ``flow/spares.tcl``). The grade's placement puts them after
scan stitching, beside the registers of the logic that changes most and
spread over the free core, ties their inputs and fixes them before the
timing-driven placement. The picture shows them in red on the routed
layout (``make g1-spares-picture``). ``make g1-check-spares`` holds them to
the plan, and the hand-off set lists them in ``spare_cells.txt``. The RTL,
constraints, outline, pins and supply straps are release 1.2's, and
``signoff/ire_1g.toml`` needs no setting for the spares.

Release 1.3 also closes what release 1.2 left open. Each clock pin drives a
buffer beside it, so that the timing models agree with the block (run
g1-lib-1). The routed repair extracts the layout before it reads the
constraints, so that the ports keep their hold margin (run g1-hold-1). The
trunk tuning judges every macro, since the spares' placement had moved a
macro 22 ps off its plan (runs g1-spares-1 and g1-spares-2).

Release 1.2 against release 1.3, from runs signoff-10 and signoff-11. Slacks
are the sign-off command's, in ps, and the other figures the project's own
checks' of the same ``make signoff``.

=============================================== ========================= =========================
Figure                                          Release 1.2               Release 1.3
=============================================== ========================= =========================
Setup, func at SS and FF                        +23.5, +348.2             +61.1, +338.7
Setup, shift at SS and FF                       +5248.8, +5463.1          +5265.3, +5467.0
Hold, func and shift at SS and FF               +18.0, +3.2               +24.3, +9.0
Worst port, setup at SS                         +207.7 (``in_valid``)     +193.5 (``in_valid``)
Worst port, hold at FF                          +3.2 (``scan_in[6]``)     +12.5 (``in_header[17]``)
SLVT share                                      5.35%                     12.56%
Placed cells, with and without spares           41,253                    41,851, 41,035
Cell area, of it spares                         6,105.8 um2               6,170.4 um2, 94.2 um2
Placed utilization, with and without spares     58.2%                     58.5%, 58.1%
Hold buffers, share of cell area                5.63%                     4.83%
clk_core skew at SS and FF                      26.5, 23.2                18.7, 16.5
Insertion at SS, clk_core and clk_pkt           227.2, 141.3              229.1, 146.1
Schedule error at SS and FF, accumulator        -0.4, +0.2                -0.9, +0.7
Schedule error at SS and FF, slot               -0.1, -1.7                +0.1, +1.3
Schedule error at SS and FF, group              +4.4, -1.8                -1.6, -2.0
Worst macro against its plan                    -5.3 (accumulator tile    5.4 at SS (tile 2, bank
                                                0, bank 1, SS)            1), 6.1 at FF (tile 0,
                                                                          bank 3)
Worst clock slew at SS                          88.0 (a macro buffer)     78.3 (a register tree
                                                                          buffer)
Static drop, worst rail                         1.58%                     1.59%
Power on the workload                           205.7 mW                  205.9 mW
Timing model check, worst port arc              3.84 ps, failing          1.47 ps
=============================================== ========================= =========================

The SLVT share rose because the clock-tree stage's setup repair found no
violation on this layout, so its power recovery, which swapped 7,429 cells
back to LVT in run g1-spares-2, did not run, and the share is the
synthesized netlist's (run signoff-1g-2). It stays far under the limit of
32%, and the power on the workload moved by 0.1%.

Make targets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ==================================================
Command                      What it does
============================ ==================================================
``make g1-final``            The 1 GHz grade, synthesis to GDS and views, in
                             ``build/g1/``
``make handoff-1.3``         The hand-off views of release 1.3 in
                             ``build/handoff-1.3/``, with its table of spare
                             cells
``make g1-checks``           The project's own checks on the grade's layout:
                             schedule by macro, clock slew, spare cells
                             (``g1-check-spares``), scan shift, four-state
                             check, SLVT share, floorplan, the equivalence
                             proof and every testbench run at 1 ns
                             (``g1-bench``)
============================ ==================================================

Open items of releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SLVT share of releases 1.3 and 1.4 is 12.56%, against 5.35% in
  release 1.2, because the clock-tree stage's power recovery ran only where
  its setup repair found a violation (run signoff-1g-2). Release 1.5's
  stage recovers power in every case, and its routed repair chooses each
  cell's flavor by slack, which takes it to 4.26%; releases 1.3 and 1.4 are
  built as they were.
* The merge's spare cluster stands in the south band, 17 to 25 um from the
  grant's own registers, which sit in the tile channels where no spare may
  go. A change of the grant pays for that wire out of its slack, about
  290 ps after one spare gate on a trial layout (run g1-spares-1). The spare
  check measures the cluster's reach from the egress registers beside it.
* The spare check reads the DEF, which does not carry the don't-touch mark
  of the spare gates and tie nets. The mark was read from the database on a
  trial layout only (the review of spare cells).
* The free spare flip-flops stay off the scan chains, so the scan shift
  simulation does not cover them. ECO 2 linked its four into chain 16.

Release 1.4 (ECO 2)
-------------------

Release 1.4 is commit fbc7c50, built and signed off by run signoff-12 (a
clean clone of 57f14cd, to which it adds only records and documents). It is
release 1.3 with ECO 2, the register ``DROP_CAUSE`` made in the metal and
via layers alone on the grade's spare cells. The sign-off command passed the
release bars of ``signoff/ire_1g_eco2.toml`` on that build with nothing
open, and ``make handoff`` built and checked the hand-off sets of releases
1.0, 1.1, 1.3 and 1.4, every check passing (run release-1.4). Release 1.4
replaces release 1.3 where the register is wanted. Release 1.3 stays the
grade's base layers, and ``make g1-final`` still builds it.

.. image:: layout_eco2.png
   :width: 400
   :alt: the region of engineering change 2 in the routed layout, with the 29 used spares in red and the wires of the 54 touched nets in green

Release 1.4 is release 1.3 with engineering change 2, the read-only
register ``DROP_CAUSE`` at offset 0x154, which holds the class of the drop
that raised the dropped-beat interrupt and a flag for a later one (the
interface document). It is made on the 1 GHz grade alone. Releases 1.0
and 1.1 have no spare cells and stay as they are. The interface document
names the releases that have the register.

The change is made in the metal and via layers of release 1.3's routed
layout, as a production block takes a change after its base layers are
fixed (``doc/eco.rst``). Its RTL and testbench are a second patch set,
``eco/eco2/``, which ``make eco2-sources`` applies on top of ECO 1's into
``build/eco2/src``. The logic is mapped by hand onto 29 spare cells of the
``registers`` and ``crossing`` clusters, 25 gates and 4 flip-flops, pin by
pin in ``flow/eco2_connections.txt``. ``make eco2`` reads release 1.3's final
database, joins the pins, routes the 54 touched nets on M2 to M4 with every
other wire held, and writes the views. No cell is added, removed, moved or
resized, fill included. The new flip-flops are linked into scan chain 16.
``signoff/ire_1g_eco2.toml`` includes the grade's locked limits, freezes
release 1.3's final layout (ports, pins, pin order, outline, base layers,
clock tree, and every layer from V4 up) with no exception, and holds the
cell figures to 0 and the rerouted nets to the plan's 54.

Release 1.3 against release 1.4, from runs signoff-11 and signoff-12. Slacks
are the sign-off command's, in ps, and the other figures the project's own
checks' of the same ``make signoff``.

=============================================== ========================= =========================
Figure                                          Release 1.3               Release 1.4
=============================================== ========================= =========================
Setup, func at SS and FF                        +61.1, +338.7             +61.1, +338.3
Setup, shift at SS and FF                       +5265.3, +5467.0          +5265.3, +5467.0
Hold, func and shift at SS and FF               +24.3, +9.0               +24.3, +9.0
Worst port, setup at SS                         +193.5 (``in_valid``)     +194.3 (``in_valid``)
Worst port, hold at FF                          +12.5 (``in_header[17]``) +12.1 (``in_header[17]``)
Spares used, ``registers``                      0 of 144                  25 of 144
Spares used, ``crossing``                       0 of 48                   4 of 48
Spares used, the other four regions             0 of 624                  0 of 624
Cells added, removed, moved, resized            --                        0, 0, 0, 0
Nets rerouted                                   --                        54 (29 new, 20 released,
                                                                          5 tie nets)
Layers that differ from release 1.3             --                        M1, V1, M2, V2, M3, V3, M4
SLVT share                                      12.56%                    12.56%
Hold buffers, share of cell area                4.83%                     4.83%
clk_core skew at SS and FF                      18.7, 16.5                18.7, 16.5
Insertion at SS, clk_core and clk_pkt           229.1, 146.1              229.1, 146.1
Worst macro against its plan                    5.4 at SS (tile 2, bank   5.4 at SS (tile 2, bank
                                                1), 6.1 at FF (tile 0,    1), 6.1 at FF (tile 0,
                                                bank 3)                   bank 3)
Worst clock slew at SS                          78.3                      78.3
Static drop, worst rail                         1.59%                     1.59%
Power on the workload                           205.9 mW                  205.9 mW
=============================================== ========================= =========================

Each new path's slack, from the ECO stage's timing of the routed layout on
its own extraction (run eco2-layout-1), in ps:

================================== ========= ========= ========= ========= =========
End                                Setup SS  Setup FF  Hold SS   Hold FF   Hold FF
                                   (func)    (func)              (func)    (shift)
================================== ========= ========= ========= ========= =========
``spare_registers_1_21`` D (bit 0) 523.8     751.5     111.2     51.7      51.7
``spare_registers_2_21`` D (bit 1) 528.7     753.5     111.7     51.1      51.1
``spare_registers_1_20`` D (bit 2) 531.6     754.7     93.9      38.2      38.2
``spare_registers_2_20`` D (bit 3) 546.8     763.0     107.4     49.5      49.5
``spare_registers_2_20`` SI        851.0     907.0     49.7      21.4      21.4
``spare_registers_2_21`` SI        876.5     921.1     43.7      16.4      16.4
``spare_registers_1_21`` SI        867.7     917.2     39.5      13.8      13.8
``spare_registers_1_20`` SI        876.8     920.4     43.9      17.2      17.2
``drop_count[44]`` SI              876.0     921.2     43.9      16.3      16.3
``xrdata[0]`` D                    356.4     648.3     98.4      45.2      45.2
``xrdata[1]`` D                    316.6     635.1     109.6     50.0      50.0
``xrdata[2]`` D                    304.1     625.0     93.4      41.6      41.6
``xrdata[3]`` D                    339.5     648.8     97.2      43.1      43.1
================================== ========= ========= ========= ========= =========

The least is the chain link into ``spare_registers_1_21``, 13.8 ps at FF,
above the internal hold margin of 10 ps, so no hold buffer was needed, and
shift-mode setup has over 9 ns on every end. The release's own checks of
the change: the equivalence proof against the patched RTL, which fails
against release 1.3's RTL (``make eco2-equiv``), the spare check held to
the connections and to release 1.3's places, with an edited copy failing on
each of its eleven verdicts (``make eco2-check-spares``), the layer
comparison (``make eco2-masks``), and the stage's own verdicts on bad
inputs (``make eco2-stage-checks``). The change's 93 mutants, every
operator, condition, constant bit and register bit of its own lines, all
die in the patched bench (``make eco2-mutants``, in CI). Review findings D1
to D6 (``doc/design_review.rst``) are answered.

Make targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ==================================================
Command                      What it does
============================ ==================================================
``make eco2-sources``        The sources of ECO 2, ``eco/eco2/`` applied on
                             top of ECO 1's patches, in ``build/eco2/src``
``make eco2``                ECO 2 in metal on the grade's routed database,
                             and its views, in ``build/eco2/pnr``
``make eco2-checks``         The project's own checks on the layout of ECO 2:
                             schedule, bench at 1 ns, equivalence, spare
                             cells against the connections, the layers that
                             differ, the stage's verdicts on bad inputs,
                             clock slew, scan shift, four-state check, SLVT
                             share and floorplan
``make handoff-1.4``         The hand-off views of release 1.4 in
                             ``build/handoff-1.4/``, with its table of spare
                             cells
``make eco2-plan-timing``    The change's paths on the joined netlist, on
                             release 1.3's extraction
``make eco2-mutants``        The mutants of ECO 2's own RTL lines, each run
                             against the patched bench
============================ ==================================================

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* ECO 2 routes each net that it taps again from end to end, not only the
  new branch, so a tapped net gains wire beyond its new pins (``_07263_``
  from 0.92 to 21.28 um, 88.0 ps of slew at SS) and released ends lose some
  setup, all of it still positive (review finding D4).
* The equivalence proof of ECO 2 pairs the spare flip-flops with the RTL's
  registers by the names that ``flow/eco2_registers.txt`` gives them in a
  copy of the netlist. Without them the checker ended with no answer. The
  sign-off's own equivalence and RTL checks needed no names.
* ``flow/eco2.tcl`` reads and writes the scan chain list as ECO 1's stage
  does, and ``eco2-check-spares`` repeats the grade's loop over the spare
  check's verdicts. Sharing them would change ECO 1's signed-off stage, so
  the copies stay until that stage changes for its own reasons.
* The rule that a drop in the same engine cycle as the clear of
  ``INT_STATUS`` bit 1 is recorded as the first cause holds in the bench
  only as the order of outcomes across a sweep, as for ECO 1's mask rule,
  since no port shows that cycle. The review worked it on the routed
  netlist gate by gate.

Release 1.5 (low power)
-----------------------

Release 1.5 is commit 2b4d5dd, built and signed off by run signoff-14 (a
clean ``make signoff`` of that commit), whose release bars pass (run
release-1.5-2). It is the current 1 GHz grade. ``make lp-final`` builds it,
and ``make handoff-1.5`` its hand-off views.

.. image:: layout_lp.png
   :width: 400
   :alt: release 1.5's floorplan as routed in run signoff-lp-2, with the macros, tile channels, pass-through strips, pins and cell density

Release 1.5 is release 1.4's function laid out anew at 1 GHz for lower
power, in release 1.3's outline, pins, pin order and supply straps, with
all 816 spare cells free in release 1.3's groups and clusters. Its RTL is
release 1.4's with a third patch set, ``eco/lp/rtl.patch``, which gates
each macro port's clock by the port's own enable. ``make lp-final`` builds
it in ``build/lp`` with ``flow/settings_lp.tcl``. The power document
(``doc/power.rst``) gives where release 1.4's power went, the measures with
the saving that each was expected to give, and what each saved.

The macros' clock pins took 110.5 of release 1.4's 205.9 mW, clocked in
every cycle while the workload uses a register file's port in 18 to 24% of
cycles. With the gates they take 23.1 mW. The clock-tree stage puts each
gate beside its pin and gives the register tree one more stage at its root,
so that the skew schedule still holds at the macro pins. The clock-tree
stage now recovers power after every setup repair, and the routed repair
recovers it on the extracted layout, then gives each logic cell the
threshold voltage that its slack allows with a 15 ps margin at SS.
``signoff/ire_1g_lp.toml`` includes the grade's locked limits, freezes
release 1.4's chip view (ports, pins, pin order, outline, M8, V8, M9) and
holds power at most 195.6 mW and leakage at most 2.764 mW as goals.

The leakage goal counts what a layout controls. The 21 macros leak 128.9 uW
each in their Liberty, at every corner and in every state, 2.707 mW in all,
and the goal is that figure plus 60% of release 1.4's standard-cell leakage
of 0.095 mW (run signoff-12). Release 1.5 leaks 2.737 mW, 0.030 mW of it in
the standard cells at TT and 0.26 mW at SS. The goal was first written as
60% of release 1.4's total leakage, 1.681 mW, which the macros alone exceed,
and the first build's release run failed on it (run release-1.5).

The specification now says when a gated port may be clocked (section
Macro clocks): only in a cycle that reads or writes it, and in every cycle
of shift mode. Release 1.5's bench checks it in every run through a patch
set of its own (``eco/lp/tb.patch``), and ``make lp-gate-rule`` shows three
broken copies failing at the rule (run lp-mutants-1). The mutant that
survived the first build's bench is caught, and the sign-off's mutants check
kills 30 of 30.

Release 1.5 was built twice. The first build (run signoff-13) left its
timing models 29.1 ps off the block on ``in_valid``, since the model writer
leaves out the full adder's arc from CON to SN, which that input's worst
path took, and left an unloaded root buffer in the clock tree. The rebuilt
layout (run lp-layout-4) bars the full adder in synthesis, keeps the input
ports' buffers on their pins, removes the macros' root buffer where no
trunk taps it, and anchors each spare cluster by its farthest group's reach
on a trial timing-driven placement. Its models agree with the block within
1.10 ps on every port, and the floorplan check now fails on a clock cell
whose output reaches no pin.

Release 1.4 against release 1.5, from runs signoff-12, signoff-13 (first
build) and signoff-lp-2 (release 1.5 as released, whose layout signoff-14
rebuilt). Slacks are the sign-off command's, in ps, power in mW at TT,
and the other figures the project's own checks'.

============================================ ========================= =========================== ===========================
Figure                                       Release 1.4               First build                 Release 1.5
============================================ ========================= =========================== ===========================
Power on the workload                        205.9                     117.1                       117.1
Clock, sequential, combinational power       4.52, 9.30, 10.93         4.13, 9.02, 10.08           4.04, 8.88, 10.31
Macro power (67.92 of it the limits' figure) 181.16                    93.84                       93.85
Leakage at TT, all and standard cells        2.802, 0.095              2.743, 0.035                2.737, 0.030
Leakage at SS, all and standard cells        3.45, 0.74                2.99, 0.29                  2.96, 0.26
Registers behind clock gates                 5,743 of 7,595            5,743 of 7,595              5,743 of 7,595
Macro ports behind clock gates               0 of 41                   41 of 41                    41 of 41
SLVT, LVT and RVT shares                     12.6%, 87.4%, 0%          4.3%, 21.4%, 74.4%          3.6%, 20.4%, 76.0%
Standard cells, cell area                    41,851, 6,170.4 um2       42,073, 6,154.3 um2         42,484, 6,192.6 um2
Hold buffers, share of cell area             4.83%                     3.75%                       3.63%
Setup, func at SS and FF                     +61.1, +338.3             +18.0, +332.4               +19.4, +315.2
Setup, shift at SS and FF                    +5265.3, +5467.0          +5126.9, +5416.1            +5090.9, +5407.6
Hold, func and shift at SS and FF            +24.3, +9.0               +24.9, +9.5                 +29.1, +9.4
Worst port, setup at SS                      +194.3 (``in_valid``)     +115.8 (``pt_out[271]``)    +157.2 (``pt_out[71]``)
Worst port, hold at FF                       +12.1 (``in_header[17]``) +10.6 (``in_payload[157]``) +10.9 (``in_payload[183]``)
clk_core skew at SS and FF                   18.7, 16.5                18.7, 16.6                  14.7, 11.2
Insertion at SS, clk_core and clk_pkt        229.1, 146.1              255.4, 150.9                244.7, 140.0
Worst macro against its plan                 5.4 at SS, 6.1 at FF      4.1 at SS (group table),    6.4 at SS (tile 2, bank 1),
                                                                       5.0 at FF (tile 2, bank 3)  5.7 at FF (tile 1, bank 3)
Worst clock slew at SS                       78.3                      88.1                        80.9
Static drop, worst rail                      1.59%                     1.26%                       1.26%
Timing models against the block              within 3 ps               29.1 (SS), 12.7 (FF)        1.10 (SS), 0.99 (FF)
                                                                       off on ``in_valid``
Mutants, all and control                     30/30, 20/20              29/30, 20/20                30/30, 20/20
============================================ ========================= =========================== ===========================

What each measure saved, from the two power breakdowns of releases 1.4 and
1.5:

=============================================== ==========================================
Measure                                         Saved at TT
=============================================== ==========================================
Macro clock gates                               87.3 mW at the macros, less 0.18 mW for
                                                the 41 gates
Power recovery in the clock-tree stage, on the  1.7 mW of dynamic power in registers,
routed layout and by slack, with the new        logic, clock trees and buffers, 0.065 mW
layout                                          of leakage (0.48 mW at SS), SLVT share
                                                from 12.6% to 3.6%
Clock gates on registers by synthesis           not taken: about 0.2 mW net (run lp-cg-1)
=============================================== ==========================================

The first build's measures saved the same 87.3 mW at the macros, and 1.7 mW
of dynamic power, 0.060 mW of leakage (0.45 mW at SS) and an SLVT share
from 12.6% to 4.3% with its own layout.

The release's own checks (``make lp-checks``): the schedule by macro behind
the gates, the bench at 1 ns (12 of 12), the macro clock rule on three
broken copies (``make lp-gate-rule``), the equivalence proof of the routed
netlist against release 1.5's RTL, which fails against release 1.3's
(``make lp-equiv``), the proof of the gated memory wrappers against release
1.4's through the macro models (``make lp-gate-proof``), the macro gates'
connections in the routed netlist (``make lp-check-gates``), all 816 spares
(``make lp-check-spares``), clock slew, scan shift over every chain, the
four-state check, an SLVT share of at most 6%, and the floorplan with every
clock cell reaching a pin (``make lp-check-clock-cells`` shows it failing on
a copy with an unloaded root buffer). Each of them but the bench and the
floorplan check itself is also run on a bad input, which must fail, in the
same target. The sign-off's own equivalence and RTL checks compare the
final netlist with release 1.5's RTL, since they compare a macro's clock
pins as inputs and fail on a gate below the RTL (run lp-equiv-1). Review
findings P1 to P12 (``doc/design_review.rst``) are answered.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Closed since the first build: the leakage goal, restated and met (run
signoff-lp-2); the surviving mutant, caught by the macro clock rule (run
lp-mutants-1); the timing models on ``in_valid`` (run lp-layout-4); the
unloaded ``macro_root`` buffer of the first build, 12 uW, removed and now
checked (run lp-layout-4). Still open:

* Release 1.5's setup margin is spent for power: the flavor step leaves the
  worst setup at its 15 ps margin (+19.4 ps at sign-off), so a spare-cell
  change finds less slack than in release 1.4 (review finding P9). On trial
  lp-trial-2 before the first build, 1,083 register ends kept under 45 ps at
  SS against 15 in release 1.4; the count was not taken again on either
  build. Its worst gate enable kept about 19 ps at SS in the first build's
  layout timing, the gates asking about 90 ps of setup (P1).
* Measures not taken for release 1.5: clock gates on registers by
  synthesis (about 0.2 mW net, run lp-cg-1), the clock trees' own power and
  hold with fewer buffers (under 1 mW together).
* The macro clock rule's half for shift mode is not exercised, since the
  bench holds ``scan_en`` low. The rule stands in the bench's own copies of
  the two macro models, which the bench's file list puts in place of the
  released ones, and the sign-off's gate-level simulation uses the released
  models without it. The group table's count of uses is an upper bound: a
  beat lost in a reset or a ``GROUP_CMD`` write that ends in an error leaves
  a use unspent. In the simulator, the ``resets`` run fails its pass-through
  compare with or without the rule (the sign-off runs the bench in its own
  simulator, where it passes).
* The input port buffers are kept on their pins only where the placement
  gave a port a buffer of its own. The merge's spare cluster now stands
  beside the credit registers, the nearest free place to one of the region's
  groups, not beside its grant and queue pointers.
* The layout's timer drops the FF arc of the RVT XOR and XNOR cells when
  both corners are loaded (STA-1122), so the routed stage reads hold at FF
  up to 0.5 ps better than a session of FF alone (review finding P3). The
  sign-off times FF alone.

First build
~~~~~~~~~~~

Release 1.5's first build was made and judged by run signoff-13 at commit
2e9b25d and not released: its release bars failed on the first leakage
bound, which no layout of this design could meet, and its hand-off set
failed its timing model check on ``in_valid`` (run release-1.5). Release 1.4
stayed the current 1 GHz grade until the rebuilt release 1.5. The first
bound stood open in ``signoff/pending``, so the sign-off's verdict on the
first build was SIGNOFF OPEN. One mutant of its draw survived the bench (29
of 30): the enable of the group table, stuck on except for its group reads
(``ire_group_table.sv``, line 30), which opened the table's clock gate and
read the table in every idle cycle. The first build's ``macro_root`` buffer
(a BUFx24 beside the tree's root) drove nothing, since no macro trunk chose
its net, and took 12 uW. Its timing models put ``in_valid``'s setup arcs
29.1 ps (SS) and 12.7 ps (FF) later than the block's own timing, against
3 ps, and with the full adder's arc disabled the block gave the model's
figures, so ``make handoff`` wrote no manifest for it and the integration
notes asked for 30 ps of margin on ``in_valid``.

Release 1.6 (4-lane derivative)
-------------------------------

Release 1.6 is commit 7ccae1a, built and signed off by run signoff-15 (a
clean ``make signoff`` of that commit), whose release bars pass (run
release-1.6). It is the current 4-lane part at 900 MHz. ``make
lanes4-final`` builds it, ``make lanes4-checks`` runs the project's own
checks on it, and ``make handoff-1.6`` writes its hand-off views.

.. image:: layout_lanes4.png
   :width: 400
   :alt: release 1.6's floorplan as routed in run lanes4-layout-1, with the five tiles of the two-row macro field, the pass-through strips, pins and cell density

Release 1.6 is the 4-lane derivative: release 1.5's function, with
``DROP_CAUSE`` and the gated macro clocks, with ``LANES`` set to 4 and
``clk_core`` at 900 MHz, for quadrants that need half the ingress rate
(115.2 Gb/s). Every unit and all 21 macros keep their size. The sources are
release 1.5's with a fourth patch set, ``eco/lanes4/``, which sets the
top's default ``LANES`` to 4 and builds the bench at that default with no
parameter on its instance, and adds exact zero sums to the bench's
``drops`` run. ``make lanes4-final`` builds it in ``build/lanes4`` with
``flow/settings_lanes4.tcl`` and the 900 MHz constraints, and
``signoff/ire_lanes4.toml`` includes its own locked limits and holds the
die area as a goal.

The outline comes from the first synthesis of the 4-lane netlist, as
release 1.0's did: 24,539 cells of 3,792.9 um2 and the macros' 5,705.7 um2
at 52% and an aspect ratio of 1.3 give a core of 154.656 by 118.800 um and
a die of 158.976 by 123.120 um (19,573.1 um2), 9.7% smaller than release
1.0's (specification, The 4-lane derivative). Three macro rows would leave
15 um of a core that high for the bands, so the field is two rows high and
five tiles wide, the slot tile in the middle with the group table north of
it. At 4 lanes lanes 0 and 1 serve columns 0 and 2, and lanes 2 and 3
columns 1 and 3, so the columns stand in the order 0, 2, slot tile, 1, 3,
and each column's payload pins stay over its channel. Placement stands the
pass-through's stage registers beside their ports. A review of the plan
before layout found seven faults (design review, L1 to L7); the order by
lane pairs and the stages at the edges answer two of them, and a routed
trial with both cut wire length by 8% (runs lanes4-trial-1 and -2). The
skew schedule is release 1.0's, 60 ps early at SS and 35 ps at FF.

Release 1.6's figures come from run lanes4-layout-1, the sign-off of its
layout with ``--record`` and ``make lanes4-checks``, beside releases 1.1
and 1.5. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.5
     - Release 1.6
   * - Ingress throughput
     - 115.0 Gb/s or more at 4 lanes, 230.0 at 8
     - 230.42
     - 230.42
     - 115.23
   * - Last child to the partial's first beat without contention, the
       latency run's worst (cycles)
     - 9 or fewer (no goal at 4 lanes)
     - 9
     - 9
     - 11 at worst; the bench holds each beat that issues at once to 9, and
       the specification gives 10 for the second of two children taken back
       to back, each beyond 9 queued behind the lanes' issue interval
   * - Setup at SS, func and shift
     - no negative slack
     - +66.0, +5245.7
     - +19.4, +5090.9
     - +23.0, +5081.0
   * - Hold at SS and FF, both modes; worst port at FF
     - no negative slack
     - +25.8, +9.1; +10.7
     - +29.1, +9.4; +10.9
     - +28.2, +9.5; +12.8
   * - SLVT share
     - 32% of cells or less
     - 4.20%
     - 3.58%
     - 2.03%
   * - clk_core skew outside the groups, SS and FF
     - 80 ps or less
     - 26.8, 30.0
     - 14.7, 11.2
     - 23.0, 15.3
   * - Insertion at SS, clk_core and clk_pkt
     - 350 ps or less
     - 234.6, 155.1
     - 244.7, 140.0
     - 248.2, 156.2
   * - Skew schedule, worst macro
     - within 15 ps of the plan
     - slot group 7.4 late at SS
     - 6.4 at SS, 5.7 at FF
     - 7.8 at SS, 8.9 at FF
   * - Clock slew, worst at SS
     - 100 ps
     - 111.4 (no limit)
     - 80.9
     - 70.1
   * - Hold buffers, share of cell area
     - under 10%
     - 6.53%
     - 3.63%
     - 2.83%
   * - Static IR drop, worst rail
     - under 3%
     - 1.43%
     - 1.26%
     - 1.06%
   * - Pass-through latency
     - two clk_pkt cycles
     - 2
     - 2
     - 2
   * - Scan shift through every chain, four-state check
     - pass
     - pass
     - pass
     - pass, 20 chains of 113 to 546 flops
   * - Mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 90%
     - 99.4%, 98.7%
     - 99.4%, 98.7%
     - 99.4%, 98.8%
   * - Die area (goal)
     - 19,572.1 to 19,574.1 um2 at 4 lanes
     - 21,667
     - 21,667
     - 19,573
   * - Power on the workload (measured)
     - none
     - 186.18 mW
     - 117.08 mW at 1 GHz
     - 90.79 mW
   * - Leakage at TT; standard cells at TT and SS (measured)
     - none
     - 2.773 mW (run signoff-13); 0.066 mW, SS not measured
     - 2.737 mW; 0.030 and 0.26 mW
     - 2.725 mW; 0.018 and 0.162 mW

The pass-through's latency is the bench's check in every run, which
compares ``pt_out`` with ``pt_in`` two ``clk_pkt`` edges earlier. Power is
26.3 mW below release 1.5's, which runs ``clk_core`` at 1 GHz, so the two
figures do not separate the lanes' share from the clock's. The power
document of release 1.6 (``doc/power_1.6.rst``) breaks its figure down. The hand-off set ``build/handoff-1.6`` passes every check, its
timing models within 0.77 ps of the block at SS and 0.39 ps at FF.

Open in release 1.6:

* One mutant of the control draw survives (19 of 20): lane 1's
  ``lane_valid`` held high. No output changes under it, since every reader
  of the lane's result takes it only in cycles where the value is the
  beat's own, and a shadow copy of the lane matched the intact one in every
  such cycle of the workload and random runs (run lanes4-layout-1). The
  sign-off's proof leaves it undecided.
* The pins' payload groups run in the columns' order (bits 0 to 63, 128 to
  191, 64 to 127, 192 to 255), so the quadrant's buses cross once above
  the block.
* The derivative has no spare cells.
* The ``clk_core`` pin stays at the east end of the header pins (finding
  L6), 78 um from the west channel.
* The macro clock rule of release 1.5's bench, its weaknesses and the
  macros' typical-only timing views carry over.
* The derivative's settings repeat release 1.5's RVT views and the 1 GHz
  grade's clock-tree settings rather than sharing them, so that release
  1.5's layout inputs stay as they were built.

Releases 1.7, 1.8 and 1.9 (write order)
---------------------------------------

Releases 1.7, 1.8 and 1.9 are releases 1.1, 1.5 and 1.6 with register
writes ordered against the beats that the ingress holds, each laid out anew
in its predecessor's outline. They are the current parts: release 1.7 at
900 MHz, release 1.8 at 1 GHz and release 1.9 as the 4-lane derivative.
Software sees no new register, and a chip drops each into its
predecessor's place, since the ports, pins, pin order, outline and the
supply straps on M8 and M9 are those of the release that it replaces,
which each sign-off's frozen check compares.

.. image:: layout_1.8.png
   :width: 400
   :alt: release 1.8's floorplan as routed, with the macro field, the pass-through strips, pins and cell density

In releases 1.0 to 1.6 a beat waiting in the two-entry ingress buffer,
which it can do for as long as the egress partner holds its credits, met a
``GROUP_CMD`` write, a ``DROP_IRQ_MASK`` write or an ``INT_STATUS`` clear as
it stood when the beat issued, even where the write was answered long after
the beat was taken. The interface's rules at the ports then failed for that
beat: it could see the new group entry, the new mask, or have its drop
survive the clear. Without back-pressure the outcome was right, since a
beat waits at most a few cycles and the register crossing takes longer.
The interface document (Where requests meet) now states every rule by the
beat's acceptance edge, and the three releases hold it however long the
beat waits:

* A beat keeps the ``DROP_IRQ_MASK`` value that stood when it was accepted.
* A write that clears ``INT_STATUS`` bit 1 marks every beat accepted before
  its edge, so that such a beat's drop sets neither that bit nor
  ``DROP_CAUSE``, wherever the beat then is.
* A group write command reads the old entry in one cycle and writes the new
  one in the next. A contribution to that group still held in the ingress
  keeps the old entry, which it uses when it issues.

No register response waits for the ingress or the egress, so a stalled
egress partner never stalls the register bus. A write command to
``GROUP_CMD`` holds the table for one more ``clk_core`` cycle, within the
interface's response times. The change adds about 120 flip-flops and their
logic in the ingress, the slot table's U stage and the engine registers.
The RTL is two patch sets on top of the earlier ones: ``eco/order/`` on
release 1.1's sources and ``eco/order_lp/`` on release 1.5's, which
release 1.9 takes before the derivative's own patches. Release 1.8's bench
patch also counts the extra group-table read in the macro clock rule. The
bench's ``drops,then=drop_mask`` run holds a beat by withheld credits for
each of the four cases and fails without the RTL change (run
order-tests).

Each is laid out with its predecessor's flow, settings, constraints and
skew schedule. Release 1.7 uses release 1.0's flow and settings, so ECO 1
and release 1.0's routed database are no longer part of the build.
Releases 1.8 and 1.9 hold their predecessors' cores with the floorplan's
``core_size`` setting in their own settings files
(``flow/settings_order_1g.tcl``, ``flow/settings_order_l4.tcl``), since the
added logic would otherwise have grown each derived outline by one row
step. Release 1.8's clock-tree stage also tunes the macro trunks again on a
new trial route (``cts_retune_trunks``). Its first run left the westmost
accumulator column 16.3 ps from its plan on the trial route, over the stage's
15 ps guard (run order-layout-1).

=================================== ==========================================
Command                             What it does
=================================== ==========================================
``make order-final``                Release 1.7 to GDS in ``build/order``
``make order-1g-final``             Release 1.8 in ``build/order_1g``
``make order-l4-final``             Release 1.9 in ``build/order_l4``
``make order-checks``               The project's own checks of release 1.7
``make order-1g-checks``            The same of release 1.8, as
                                    ``lp-checks`` of release 1.5
``make order-l4-checks``            The same of release 1.9, as
                                    ``lanes4-checks`` of release 1.6
``make handoff-1.7``                Release 1.7's hand-off set, and
                                    ``handoff-1.8`` and ``handoff-1.9``
``make order-floorplan-pictures``   The three releases' floorplan pictures
=================================== ==========================================

The figures come from run order-layout-1, the sign-off of each layout with
``--record`` and the release's own checks, beside those of the release
that each replaces. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 / 1.7
     - 1.5 / 1.8
     - 1.6 / 1.9
   * - Placed standard cells
     - none
     - 41,848 / 41,801
     - 42,484 / 42,947
     - 30,926 / 32,553
   * - Standard-cell area (um2)
     - none
     - 6,148.2 / 6,172.4
     - 6,192.6 / 6,315.9
     - 4,869.4 / 5,012.1
   * - Setup at SS, func
     - no negative slack
     - +66.0 / +45.1
     - +19.4 / +18.8
     - +23.0 / +23.6
   * - Hold at SS and FF
     - no negative slack
     - +25.8, +9.1 / +23.7, +8.7
     - +29.1, +9.4 / +25.1, +9.4
     - +28.2, +9.5 / +32.1, +9.2
   * - SLVT share
     - 32% (6% at 1 GHz)
     - 4.20% / 2.95%
     - 3.58% / 3.19%
     - 2.03% / 1.98%
   * - clk_core skew at SS and FF
     - 80 ps
     - 26.8, 30.0 / 27.9, 27.2
     - 14.7, 11.2 / 23.1, 16.5
     - 23.0, 15.3 / 21.1, 15.4
   * - Insertion at SS, clk_core
     - 350 ps
     - 234.6 / 246.0
     - 244.7 / 292.0
     - 248.2 / 245.4
   * - Skew schedule, worst error
     - 15 ps
     - 7.4 / 6.4 (slot group, SS)
     - 6.4, 5.7 / 12.8, 12.1 (a macro, SS and FF)
     - 7.8, 8.9 / 9.6, 4.0 (a macro, SS and FF)
   * - Clock slew at SS
     - 100 ps (not at 900 MHz, 8 lanes)
     - 111.4 / 110.4
     - 80.9 / 78.4
     - 70.1 / 73.9
   * - Hold buffers, share of cell area
     - under 10%
     - 6.53% / 5.84%
     - 3.63% / 3.64%
     - 2.83% / 4.05%
   * - Static IR drop, worst rail
     - under 3%
     - 1.43% / 1.43%
     - 1.26% / 1.26%
     - 1.06% / 1.07%
   * - Mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 30, 20 / 30, 20
     - 30, 20 / 30, 20
     - 30, 19 / 30, 19
   * - Coverage, lines and branches
     - 90%
     - 99.4%, 98.7% / 99.4%, 98.4%
     - 99.4%, 98.7% / 99.4%, 98.5%
     - 99.4%, 98.8% / 99.4%, 98.5%
   * - Power on the workload
     - 195.6 mW (1.5 and 1.8)
     - 186.18 / 185.97 mW
     - 117.08 / 117.67 mW
     - 90.79 / 91.10 mW
   * - Leakage at TT
     - 2.764 mW (1.5 and 1.8)
     - 2.773 / 2.767 mW
     - 2.737 / 2.743 mW
     - 2.725 / 2.725 mW

The die areas, pins and straps are the predecessors'. The rates and
latencies are those of the predecessors (230.42 Gb/s, 115.23 at 4 lanes,
9 cycles). The standard cells' share of the leakage, the total less the
macros' fixed 2.707 mW, is 0.060 mW in release 1.7, 0.036 mW in release 1.8
and 0.018 mW in release 1.9. Release 1.8's register tree reaches its
``clk_core`` registers at 268.9 to 292.0 ps at SS, against 237.0 to
251.7 ps in release 1.5, so rebalance the chip's tree against its models.

Open in releases 1.7, 1.8 and 1.9:

* The ``drop_cause`` continuation of the bench's ``regs`` run counts one
  EXPIRED drop short in its reference when the ``regs`` run before it is
  lengthened, on release 1.5's RTL as on release 1.8's, while the design
  drops every accepted beat for the expired slot (run order-tests). The
  runs as they stand pass. The cause in the bench was not found.
* The first arm of the held copy's load in the ingress (the copy taken in
  the cycle in which the spare entry moves to the head) is never reached,
  since A issues nothing in the cycle in which a write command takes its
  copy. The coverage check counts it as one missed branch.
* Release 1.8's worst macro stands 12.8 ps from its plan at SS, against the
  schedule's 15 ps, and its ``clk_core`` insertion grew by 40 ps against
  release 1.5's. The trunks were tuned a second time to reach it.
* Release 1.9 keeps release 1.6's surviving control mutant (lane 1's
  ``lane_valid`` held high, no output change), and releases 1.8 and 1.9
  keep the open items of releases 1.5 and 1.6 above.
