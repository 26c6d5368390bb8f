lp-equiv-1: macro clock gates below the RTL
===========================================

A trial of whether the macros' clocks could be gated by the layout alone,
with the RTL left as release 1.4's. Forty-one ICGx1 cells were put into a
copy of release 1.4's final DEF (run signoff-12's layout) by an OpenROAD
script outside the repository, one in front of each register file's
``rclk`` and ``wclk`` and the group table's ``clk``, each enabled by the
macro's own ``ren_in``, ``wen_in`` or ``ce_in`` net. The sign-off's
``equiv`` and ``rtl`` checks were then run on that copy with release 1.4's
design description and synthesized netlist (``--only equiv,rtl``).

::

    FAIL  equiv        5 of 6 items passed, 138 s
            fail macros: 41 of 2957 macro inputs differ from the synthesised netlist:
                u_slot_table.g_bank[3].u_bank.u_macro/rclk, u_slot_table.g_bank[3].u_bank.u_macro/wclk, ...
            note: 41 registers of the final netlist have no partner: lp_gate_0, lp_gate_1, ...

The check compares a macro's clock pins as inputs, so a gated macro clock
differs from the ungated one however the gate is enabled. The ``rtl`` check
was stopped after ``equiv`` had failed. The gates therefore go into the
RTL, as the patch set ``eco/lp/rtl.patch``, and release 1.5 is signed off
against that RTL (see the power document, "Equivalence across the gates").
