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
