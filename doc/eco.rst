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
