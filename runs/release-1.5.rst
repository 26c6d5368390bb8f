release-1.5: release bars and hand-off of the low-power layout
==============================================================

On run signoff-13's build (a clean clone of commit 2e9b25d),
``signoff run signoff/ire_1g_lp.toml --release`` into a folder of its own
took 25 min 40 s, beside the last sign-off runs of signoff-13, and ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail leakage_power_mw: 2.7425 (at most 1.681) [open: the macros' own leakage, ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ire_1g_lp (not signed off): 30 passed; failed: goals;
                 not applicable: antenna, rebuilt, levels

The release bars allow nothing open, and the leakage goal stands in
``signoff/pending``, since the macros' own leakage of 2.707 mW lies above
the bound of 1.681 mW whatever the layout does (the power document, "What
the bounds ask"). Every other check passed, and every figure lay within
the record. Release 1.5 is therefore not released, and release 1.4 stays
the current 1 GHz grade.

``make -k handoff`` on the same build, started 1 h 10 min into signoff-13
and run beside it for 6 min 57 s, built and checked the hand-off sets of
releases 1.0, 1.1, 1.3 and 1.4, every check passing, each with its
manifest. Of ``build/handoff-1.5``, the
SDC check, the abstract check and the scan table check passed, each also
failing on its bad input. The timing model check failed on one port:

::

    func SS:  check_liberty: FAIL port arcs: 6240 figures compared, largest difference 29.00 ps (in_valid setup_rise);
              1 beyond: in_valid setup_rise 865.89 in the block, 894.89 with the model
    func FF:  check_liberty: FAIL port arcs: 6240 figures compared, largest difference 12.68 ps (in_valid setup_rise);
              2 beyond: in_valid setup_rise 948.33 in the block, 961.01 with the model; in_valid setup_fall ...

The shift models differ alike (29.00 ps at SS, 12.68 ps at FF, on
``in_valid`` alone).

``in_valid``'s worst path runs through a full adder's output CON into its
own output SN. The model writer leaves that arc out: in the block, with the
CON-to-SN arc of the 580 full adders disabled, ``in_valid``'s rising slack
moves from 149.97 to 179.08 ps at SS and from 335.46 to 348.21 ps at FF,
the 29.1 and 12.7 ps by which the models differ. Every other port agrees
within 3 ps. So no manifest of release 1.5 is written; the item stands in
``signoff/pending``, and the integration notes ask for 30 ps of margin on
``in_valid``. A model written by OpenROAD from the same layout (a trial)
differed on 5,626 figures and gave no output limits, so it cannot stand in.
