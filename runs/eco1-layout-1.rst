eco1-layout-1: the drop-interrupt mask on the routed layout of release 1.0
==========================================================================

This run made ``make eco1`` with the scripts of commit ad4ed0c, in a build
folder that held a copy of the synthesis and layout of signoff-8. Each
synthesis took under half a minute and the netlist difference 12 s. The
layout stage, the repair and the views took 42 s together, with 4 threads in
each tool.

Difference
----------

The difference script compares the next-state cone of every register of
``ire_regs`` in the patched mapping with the released one. The two mappings
differ in structure far more than in function, so each cone that differs is
put to the SMT solver, which proved 450 of them equal::

    eco_diff: 511 registers in ire_regs, 7 new, 458 whose next-state cone differs in structure, 0 gone
    eco_diff: 450 of them proved equal, 8 changed
    eco_diff: the 15 registers are those expected
    eco_diff: 197 cells added, 76 removed, 8 data pins reconnected

The new registers are ``drop_mask[6:0]``, and the changed ones are
``int_status[1]`` and ``xrdata[6:0]``. The 197 cells are the cones of these
15 registers as the patched mapping has them (61 inverters, 36 OA332, 22 OR2
and the seven SDFHx1 among them). The cones read 36 inputs of the module,
each mapped to the register, macro pin or released inverter that drives it in
the routed layout. The 76 released cells removed are the old read multiplexer
of bits 6 to 0 and the old set logic of ``int_status[1]``, which drive
nothing once the eight data pins are reconnected. The layout stage's own sweep
of the database removed the same 76.

Layout
------

The stage starts from ``build/pnr/final.odb``, which the release's finishing
step wrote from its ``6_eco.odb`` after taking off the V4 bars over the macro
pins. Those bars only steered the release's router, and the finishing step
that writes the views of the change finds none to take off.

* All seven new flops take their clock from ``clknet_leaf_62_clk_core``, the
  nearest ungated ``clk_core`` leaf (48 leaves qualify), and their scan enable
  from the nearest leaf buffer of ``scan_en``.
* Chain 14 gains the seven flops between
  ``u_regs.sent_down_count[9]`` and ``u_regs.accepted_count[10]``. It grows
  from 384 to 391 flops, so its parity turns odd (inverting). The scan shift
  of the routed netlist passed on all 20 chains with the new chain list
  (``make own-scan OWN_NETLIST=build/eco1/pnr/final.v
  OWN_CHAINS=build/eco1/pnr/scan_chains_cts.txt``), and its swapped copy
  failed as it must.
* The 208 new cells lie between x = 87.2 and 159.9 um and y = 46.7 and
  119.9 um, the flops at x = 129.7 to 133.5 um, y = 104.0 to 106.1 um.
  Legalization moved two cells more than 12 rows from their spots, at most
  5.7 um. The stage freed 11,066 fill cells around the spots, put back 10,282
  that no new cell overlaps, and filled the rest with 427 new fill cells.
* 426 nets were routed again. The router ended with 0 violations in under
  2 s, and the whole layout stage took 7 s.
* The repair's extraction found no end under the hold margin and no setup
  miss, so no buffer was added.

Cause and fix
-------------

The first layout of this run connected the new read multiplexer straight to
the counters' outputs. The worst setup path at SS then started at a counter
whose output had gained an OA332 input 85 um away::

    3   13.0  131.3  121.6  355.5 v u_regs.sent_down_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    u_regs.sent_down_count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1270.69 1230.75   39.94 (MET)

The stage now drives each new load that lies over 20 um from a released
driver through a BUFx2 beside that driver. Eleven such buffers brought setup
back to the release's figure.

========================================== ============== ========== ==========
Figure                                     Release 1.0    First      This run
                                           (signoff-8)    layout
========================================== ============== ========== ==========
Setup at SS, repair's extraction           +50.7 ps       +39.9 ps   +50.7 ps
Hold at FF, repair's extraction            +8.7 ps        +8.7 ps    +8.7 ps
Setup, func SS (sign-off)                  +65.993 ps     --         +65.993 ps
Hold, func and shift FF (sign-off)         +9.139 ps      --         +9.138 ps
Placed cells (sign-off)                    41,716         --         41,848
Cell area (sign-off)                       6,136.4 um2    --         6,148.2 um2
Wire length (sign-off)                     346,055 um     --         347,683 um
Cells added, removed                       --             197, 76    208, 76
Cells moved, resized                       --             --         0, 0
Nets rerouted (sign-off)                   --             --         531
Router violations                          0              0          0
========================================== ============== ========== ==========

The 531 rerouted nets are 208 new nets, 76 removed ones, the 218 released
nets that the stage routed again and 29 neighbours that the router moved.
The DEFs of the release and of the change also agree on the outline, pins,
power grid, rows and blockages (``make eco1-check``). A rebuild after edits
of the stage script that change no result wrote the same DEF byte for byte.

Sign-off
--------

``signoff/ire_eco1.toml`` got a ``[frozen]`` table that starts from
``build/pnr/final.def`` and keeps ports, pins, pin order, outline, placement
and the clock tree, except the seven new flops and the 76 removed cells. With
it, these checks passed on this layout::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  rtl          6 of 6 items passed, 165 s
    PASS  frozen       7 of 7 items passed, 164 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  routing      6 of 6 items passed, 277 s
    PASS  crossings    8 of 8 items passed, 115 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  clocks       22 of 22 items passed, 619 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  macros       11 of 11 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  drc          3 of 3 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  sdc          22 of 22 items passed, 557 s

Without the table's exceptions, frozen failed on exactly the 76 removed cells
(placement) and the seven added flops (clock tree).

A second run of drc, lvs, size, power and ir with ``--seed 2`` passed as
well. In the same run gatesim failed the bench's register test on the
synthesized and on the routed netlist alike, at the same cycle, because the
bench still expects the new word to read 0::

    FAIL  gatesim      22 of 24 items passed, 259 s
          fail final/test=regs: ... ERROR regs: cycle 754: register 13c is 0000007f, expected 00000000

Not checked
-----------

The bench, coverage and mutants were not run on the patched sources here,
and goals, which need the figures of the whole run, could not be judged. The
drc check samples 45 of the die's 221 windows in each draw. No end that the
change reaches fell under the hold margin, so the stage's hold repair added
nothing. It ran only in a trial with a margin of 20 ps, which added 15
buffers and routed clean in 10 s, and was not kept.
