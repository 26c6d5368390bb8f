lp-mutants-1: the macro clock rule in release 1.5's bench
=========================================================

Run signoff-lp-1 left one mutant of release 1.5's draw alive, number 9:
``ire_group_table.sv:30: 'sweep_write | table_request' stuck at 1``. It
holds the group table's enable high in every cycle, so the gate opens in
idle cycles and the macro reads there too. The gate's enable and the
macro's ``ce_in`` are the same net in the mutated netlist, so a comparison
of the gate with the macro's own enable cannot see it, and nothing that the
bench compares at the ports changes.

The specification now states the rule (section Macro clocks): a gated port
is clocked only in a cycle that reads or writes it, and in every cycle of
shift mode, and the group table's port is used only by the sweep, by served
``GROUP_CMD`` writes and by up beats that A issues. The bench patch set of
release 1.5 checks both in every run. The bench may not reach inside the
design, so the checks stand in the bench's own models of the two macros,
which replace the released models in the bench's file list. Each model
counts the edges of each of its clock pins between two falls of
``clk_core`` and compares them with the pin's enable. The group table's
model also takes one use for each up beat accepted at the ingress and each
``GROUP_CMD`` write on the bus, outside the sweep, and stops the run on a
use that nothing asked for.

Runs
----

All runs are on release 1.5's sources as ``make lp-sources`` patches them,
with the sign-off command's own thread settings.

=============================================== ========== =============
Run                                             Before     After
=============================================== ========== =============
``--only lock,design,bench``, bench check       237 s      275 s
Simulation of the 12 bench runs                 1.87 s     3.88 s
``--only mutants``, all                         29 of 30   30 of 30
``--only mutants``, control                     20 of 20   20 of 20
=============================================== ========== =============

The bench check before the change ran alone, and the one after it ran
beside the mutants check, so part of the difference in time is the load.
Most of the bench check is the build, and the 12 runs stay far below the
bench's 40 seconds. The mutants check took 344 s (5 min 45 s in all).
Mutant 9 is now caught in run ``test=credits``::

    [274.172 ns] ERROR macro clock: ire_tb.dut.u_group_table.u_macro.u_macro.clk
                 read with no beat, command or sweep that asks for it

No other mutant of the draw reached the rule before a functional check
failed.

Broken copies
-------------

``make lp-gate-rule`` patches three broken copies of the sources from
``tests/gate_rule`` and runs the workload on each in the simulator. It
passes only if the copy without a break passes and each broken copy stops
with the rule's message as its first error:

=========================== =============================================== ===========
Copy                        First error                                     Time
=========================== =============================================== ===========
``group_enable_stuck_on``   ``u_group_table.u_macro.u_macro.clk`` read with 258.811 ns
(mutant 9)                  no beat, command or sweep that asks for it
``read_gate_held_open``     ``u_slot_table.g_bank[0].u_bank.u_macro.rclk``  258.811 ns
                            clocked without a use
``write_gate_shut_on_read`` ``u_slot_table.g_bank[1].u_bank.u_macro.wclk``  1094.811 ns
                            used without a clock edge
=========================== =============================================== ===========

A copy with the group table's enable reordered, which changes nothing, was
added once and failed the target as a copy that passed.

Not checked
-----------

The shift-mode half of the rule is not exercised, since the bench holds
``scan_en`` low. The sign-off's gate-level simulation was not run, and it
uses the released macro models, which have no checks. In the simulator,
the ``resets`` run fails on its pass-through compare with or without the
patch set, so only the other 11 runs were seen to pass there. The target
runs the bench in the simulator's two-state start, which ``SIM_BENCH_FLAGS``
in the tools' make include gives.
