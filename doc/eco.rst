Engineering changes
===================

Release 1.0 is frozen. A later change to its function is made as an
engineering change order (ECO) on the routed database of release 1.0, so that
every cell, wire and view that the change does not need stays as it was
signed off. The released RTL, testbench and flow scripts stay as they are, and
``make`` still rebuilds release 1.0 from them. Each change to the RTL or the
testbench is a patch in ``eco/``, which ``make eco-sources`` applies to a copy
in ``build/eco1/src``.

ECO 1: drop-interrupt mask (release 1.1)
-----------------------------------------

The change
~~~~~~~~~~

Software chooses which drop classes raise the dropped-beat interrupt through
the new engine register ``DROP_IRQ_MASK`` (offset 0x13C, bits 6:0, reset
0x7F). The interface document gives the register and its outcome where a mask
write meets a drop. Only ``ire_regs`` changes:

* seven new registers ``drop_mask[6:0]``, set to 1 by the engine reset and
  written through the register crossing like ``INT_ENABLE``,
* the next state of ``int_status[1]``, which takes the drop only where its
  class's mask bit is set,
* the read data ``xrdata[6:0]``, whose multiplexer gains the new word.

Plan
~~~~

#. ``make eco-sources`` copies the released sources and applies the patches.
#. Synthesis maps the patched RTL twice with the released settings: the whole
   design, which the sign-off compares the ECO netlist with, and the design
   with ``ire_regs`` kept as a module of its own, from which the new logic
   is taken.
#. A script compares the next-state logic of every register of ``ire_regs``
   in the patched mapping with the released one and lists the registers that
   differ or are new. It prints the netlist difference: the cells of the new
   logic, the released cells that only fed the replaced logic, and the nets
   that are reconnected.
#. The ECO stage reads the routed database of release 1.0 after ``make`` has
   rebuilt it. It adds the new cells, reconnects the changed registers' data
   inputs and removes the cells that drive nothing afterwards. New registers
   are scan flip-flops of the released kind.
#. New cells are placed beside the cells they connect to, and only they are
   legalized, with every released cell locked in place. Each new flip-flop
   takes its clock from the nearest ungated ``clk_core`` leaf of the tree and
   joins the ``clk_core`` scan chain that holds its neighbours, between two
   neighbouring links.
#. The changed nets are routed incrementally. The routed repair for setup at
   SS and hold at FF is run again on the paths that the change reaches, and
   fill is placed again in the rows where cells were added or removed.
#. Ports, pins, outline, macros, the power grid, the clock trees' cells and
   every cell that the change does not touch keep their places. The
   configuration ``signoff/ire_eco1.toml`` holds the same limits as release
   1.0, freezes these against the release 1.0 database, and sets the
   difference of step 3 as its goals.

As built
~~~~~~~~

The syntheses of step 2 use the released synthesis script with two options,
one that reads another RTL folder and one that keeps a module with its own
ports (``tools/README.rst``). The comparison of step 3
(``scripts/eco_diff.py``) finds 458 registers of ``ire_regs`` whose
next-state cones differ in structure between the two mappings, and proves
450 of them equal with an SMT solver, which leaves the 7 new and 8 changed
registers of the list above. The stage fails if the list differs. The new
logic is the patched mapping's cones of these 15 registers, 197 cells,
whose inputs are taken from the registers, macro pins and inverters that
drive them in the routed layout, through 11 buffers placed beside any
released driver whose new load lies over 20 um away. 76 released cells are
left driving nothing and are removed.

The stage (``flow/eco1.tcl``) starts from ``build/pnr/final.odb``. The seven
new flip-flops take the nearest ungated ``clk_core`` leaf
(``clknet_leaf_62_clk_core``), the nearest ``scan_en`` leaf and the link of
chain 14 between ``u_regs.sent_down_count[9]`` and
``u_regs.accepted_count[10]``. Fill is taken off only where new cells go, and
legalization moves only new cells. The 426 nets that the change touches are
routed again incrementally, and the router moved 29 neighbours as well. The
repair step then gives every end that the change reaches 10 ps of hold
margin at FF, the release's margin, and stops if any of them misses setup
at SS. On this layout the least hold slack of those ends was 12.8 ps, so no
buffer was needed. The release's finishing step then writes the views.

.. image:: layout_eco1.png
   :width: 500
   :alt: placed cells with the cells of ECO 1 in red

``make eco1-check`` holds the result to the released layout (no released
cell moved or resized, outline, pins, grid, rows and blockages unchanged)
and runs three bad inputs that must fail: the released RTL compared with
itself, a DEF with one released cell moved, and the repair with
``clk_core`` at 300 ps. The figures of the change are in run eco1-layout-1
and its sign-off in run signoff-eco1-1.

ECO 2: drop cause in metal (release 1.4)
-----------------------------------------

The change
~~~~~~~~~~

The new read-only engine register ``DROP_CAUSE`` (offset 0x154, reset 0)
keeps the class of the drop that set ``INT_STATUS`` bit 1 in bits 2:0, and
sets bit 3 when a further enabled drop arrives while that bit is set. The
interface document gives the register and its same-cycle rules. The change
is made on the 1 GHz grade alone, as release 1.4, in the metal and via
layers of release 1.3's routed layout, on its spare cells. Releases 1.0 and
1.1 have no spare cells and stay as they are.

The RTL patch (``eco/eco2/``, applied by ``make eco2-sources`` on top of ECO
1's patches into ``build/eco2/src``) changes only ``ire_regs``: four new
registers ``drop_cause[3:0]`` with the engine reset, and the read data
``xrdata[3:0]``, whose multiplexer gains word 0x055. With ``d`` the enabled
drop (``event_drop`` and the mask bit of its class), ``c`` the clear of
``INT_STATUS`` bit 1 and ``s`` that bit, the next state out of reset is:

============ =============================================================
Bits         Next state
============ =============================================================
2:0          the drop's class where ``d`` and (``c`` or not ``s``), 0 where
             ``c`` alone, else held
3            1 where ``d`` and ``s`` and not ``c``, 0 where ``c``, else held
============ =============================================================

Plan
~~~~

The logic is mapped by hand onto 29 spare cells of the registers and
crossing clusters (25 gates and 4 flip-flops), taken near the released
cells that they connect to. The connections are listed, pin by pin, in
``flow/eco2_connections.txt``, which the ECO stage applies and the spare
check holds the layout to. The cause bits are kept in true polarity, so the
scan flip-flops' ``QN`` outputs go through an inverter each. Each next-state
function equals the RTL's for every state, reachable or not, so that the
equivalence proofs compare register by register.

===================== ======== ==================================== ======================
Instance              Cell     Inputs                               Output net
===================== ======== ==================================== ======================
spare_registers_2_14  OAI22x1  ``_10232_``, ``_10237_``,            ``eco2_drop_enabled``
                               ``_10246_`` twice                    (``d``)
spare_registers_2_12  OR2x2    ``_10238_`` (``c``), ``_00077_``     ``eco2_clear_or_idle``
                               (``QN`` of ``int_status[1]``)
spare_registers_2_7   NAND2x1  ``d``, ``eco2_clear_or_idle``        ``eco2_load_n``
spare_registers_1_9   NOR2x1   ``net2916`` (engine reset),          ``eco2_load``
                               ``eco2_load_n``
spare_registers_2_8   NOR2x1   ``net2916``, ``_10238_``             ``eco2_no_clear``
spare_registers_2_6   NAND2x1  ``d``, ``_00077_``                   ``eco2_first_n``
spare_registers_2_10  AND2x2   ``eco2_no_clear``, ``eco2_first_n``  ``eco2_keep``
spare_registers_2_2   INVx1    ``_07263_`` (``QN`` of class bit 2)  ``eco2_class_2``
spare_registers_2_3   INVx3    ``_00077_``                          ``eco2_status`` (``s``)
spare_registers_2_15  AO22x1   load and ``_10233_`` (class bit 0),  ``eco2_next_0``
                               keep and cause bit 0
spare_registers_2_16  AO22x1   load and ``_10235_`` (class bit 1),  ``eco2_next_1``
                               keep and cause bit 1
spare_registers_1_15  AO22x1   load and ``eco2_class_2``, keep and  ``eco2_next_2``
                               cause bit 2
spare_registers_2_17  AO32x1   ``eco2_no_clear``, ``d``, ``s``;     ``eco2_next_3``
                               keep and cause bit 3
spare_registers_1_21  SDFHx1   D ``eco2_next_0``                    ``eco2_cause_n_0``
spare_registers_2_21  SDFHx1   D ``eco2_next_1``                    ``eco2_cause_n_1``
spare_registers_1_20  SDFHx1   D ``eco2_next_2``                    ``eco2_cause_n_2``
spare_registers_2_20  SDFHx1   D ``eco2_next_3``                    ``eco2_cause_n_3``
spare_registers_1_2,  INVx1    ``eco2_cause_n_0`` to ``_3``         ``eco2_cause_0`` to
2_0, 1_0, 2_1                                                       ``_3``
spare_registers_4_6   NAND2x1  ``net2463`` (word bits 9:4 are       ``eco2_select_n_1``
                               0x05), ``_09883_`` (bits 9:8 are 0
                               and 1:0 are 01)
spare_registers_5_11  OR2x2    ``_07339_`` (``QN`` of               ``eco2_select_n_2``
                               ``xaddr[4]``), ``_09887_``
                               (``xaddr[5]``)
spare_registers_5_8   NOR2x1   ``eco2_select_n_1``,                 ``eco2_select`` (word
                               ``eco2_select_n_2``                  0x055)
spare_crossing_0_10   AND2x2   ``eco2_select``, ``_09865_`` (the    ``eco2_read_select``
                               read strobe of ``xrdata``)
spare_crossing_0_15,  AO22x1,  read select and cause bit *i*, the   ``eco2_read_data_0``
crossing_0_17,        AO32x1,  released data input of ``xrdata[i]`` to ``_3``
registers_5_15,       AO22x1,  on both inputs of the other term
crossing_0_16         AO22x1
===================== ======== ==================================== ======================

The read path ORs the new bit into the data input of each ``xrdata[3:0]``
flip-flop while the read strobe is high, since the released multiplexer
reads 0 at word 0x055 and the flip-flop holds its value through the same
input otherwise. Every input of a used spare is named in the list, so no
used spare keeps a tie.

The released nets that the change taps gain loads and keep their drivers.
The four released data nets of ``xrdata[3:0]`` (``_09928_``, ``_09938_``,
``_09950_``, ``_09961_``) are cut from the flip-flops, which take the new
read data nets. ``_00346_``, the scan link from ``u_regs.drop_count[45]`` to
``u_regs.drop_count[44]``, is cut at ``drop_count[44]`` (below). The five
tie nets of the groups used lose the pins that the change takes. Every
tapped net was routed on M1 to M4 in release 1.3, and the taps were chosen
so. The engine reset is taken from ``net2916`` rather than from the buffer
that drives the registers (``net2914``, routed up to M5), and bit 3 of the
word from ``_09887_`` rather than from the flip-flop's ``QN`` (up to M6).

The flip-flops are the spares' own, clocked since release 1.3 from the
leaves ``clknet_leaf_65_clk_core`` and ``clknet_leaf_66_clk_core``, which
also clock the neighbouring ``drop_count`` registers. They have no reset
pin. The engine reset reaches them synchronously through ``eco2_load`` and
``eco2_no_clear``, as it reaches ``int_status``, and ``hresetn`` does not
reach them.

Scan
~~~~

The four flip-flops are linked into chain 16 in metal, between
``u_regs.drop_count[45]`` and ``u_regs.drop_count[44]``, both on leaf 66 and
0.3 um from the straight line through the spares: ``drop_count[45]``,
``spare_registers_2_20``, ``_2_21``, ``_1_21``, ``_1_20``,
``drop_count[44]``. Their scan enables join ``scan_enable_leaf_net_215``,
a level of the enable's tree above the leaves, which drives the inputs of
two leaf buffers in release 1.3 and is routed on M1 to M4. The flip-flops
so take the enable one buffer ahead of their neighbours, which neither mode
times, since both hold ``scan_en`` constant. The chain
grows from 385 to 389 flops, an even number more, so its inversion parity
stays. The link costs no cell and two released nets of the count below, and
the scan shift simulation covers the new flip-flops through the chain list
that the stage writes.

Timing
~~~~~~

``make eco2-plan-timing`` times the joined netlist before routing, with
release 1.3's extraction on every net that the change leaves alone and a
placement estimate on the 54 nets that it touches (run eco2-plan-1). The
least slacks of the new paths, in ps:

========================== ========== ========== ========== =========== ===========
End                        Setup SS   Setup FF   Hold SS    Hold FF     Hold FF
                           (func)     (func)     (both)     (func)      (shift)
========================== ========== ========== ========== =========== ===========
Cause flip-flops, D        525.3      752.8      92.6       37.7        37.7
Cause flip-flops, SI       851.4      907.3      39.0       13.5        13.5
``drop_count[44]``, SI     875.7      921.1      44.0       16.4        16.4
``xrdata[3:0]``, D         303.2      624.6      93.5       41.6        41.6
========================== ========== ========== ========== =========== ===========

Setup at SS in the func mode comes from the register crossing's 1 ns bound
on the ``xaddr`` paths, and shift-mode setup has over 9 ns. The hold
columns of the two modes come from one analysis, since the case value of
``scan_en`` disables neither the D nor the SI checks of a scan flip-flop. The tapped nets
reach released ends with at least 88.7 ps of setup at SS (through
``_07263_``) and 21.2 ps of hold at FF (through ``_00346_``). Each tapped
net is routed again from end to end, so it gains the wire to its new pins.
On the trial layout ``_07263_`` grows from 0.92 to 21.28 um and from 40.4
to 88.0 ps of slew at SS, and ``_00077_`` from 9.43 to 21.50 um and from
60.8 to 124.0 ps, against the limit of 320 ps (review finding D4). The least hold
is the chain links' at FF, 13.5 ps, above the release's internal margin of
10 ps, so no hold buffer is planned. If the routed slack of a link fell
below the margin, a free ``BUFx2`` of the same group would delay it.

Routing and masks
~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco2.tcl``) reads release 1.3's final database, joins
the pins by the list, takes the wires off the touched nets and writes the
joined layout. It then routes the touched nets in a scratch copy of that
layout in which every other routed net is held as fixed special wiring,
since the router otherwise moves neighbouring wires and clock trunks, and
keeps the new wires on M2 to M4. The new wiring is spliced into the joined
layout (``scripts/def_splice.py``), which the release's finishing step then
writes out. No cell is added, removed, moved or resized, fill included.

The change touches 54 nets: 29 new nets, 20 released nets that are tapped or
cut, and 5 tie nets. This is the bound on ``nets_rerouted`` in
``signoff/ire_1g_eco2.toml``, whose ``[frozen]`` table keeps ports, pins,
pin order, outline, base layers and the clock tree against release 1.3's
final layout, with M8, V8 and M9, and no exception. The planned masks are
M1, V1, M2, V2, M3, V3 and M4: the new wires on M2 to M4, the vias down to
the cells' pins, and the M1 landing of those vias. ``scripts/mask_diff.py``
compares the two GDS files layer by layer and fails where the differing
layers are not these.

As built
~~~~~~~~

``make eco2`` runs the stage after release 1.3's layout. The connect step
joins the 110 listed pins and touches 54 nets, and writes chain 16 with the
four new flip-flops (389 long). The scratch routing holds 43,539 nets as
850,520 fixed shapes and routes the 54 nets in a few seconds with no
violation left, on 112 um of M2, 213 um of M3 and 203 um of M4. Splicing and
the release's finishing step leave every other net, every component, the
special nets, pins, blockages and rows of the DEF exactly as in release 1.3.
The routed paths of the change keep at least 13.8 ps of hold at FF (the
chain link from ``spare_registers_2_21`` to ``spare_registers_1_21``, leaf 65
to leaf 66), so no hold buffer was needed, and at least 304.1 ps of setup
at SS. The stage fails if a touched net is left without wires or parasitics,
if the layout misses timing in func mode, or if a path of the change falls
under 10 ps of hold at FF, and ``make eco2-stage-checks`` shows the first
and last failing on bad inputs.

.. image:: layout_eco2.png
   :width: 500
   :alt: the change's region with the used spares in red and the wires of the touched nets in green

``make eco2-checks`` runs the project's own checks on the changed layout:
the skew schedule, the patched bench at 1 ns, the equivalence proof
against the patched RTL (which must fail against release 1.3's), the spare
check held to the connections and to release 1.3's places, the layer
comparison, the clock slew, the scan shift, the SLVT share, the X check and
the floorplan check. The spare flip-flops keep their names, so the
equivalence proof gives each, in its copy of the netlist, the name of the
register that it holds (``flow/eco2_registers.txt``). The figures are in run
eco2-layout-1.
