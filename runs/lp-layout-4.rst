lp-layout-4: timing models, root buffer and spare reach
=======================================================

``make lp-final`` and ``make -k handoff-1.5`` in the working tree, four
trial layouts of release 1.5, the last at commit a04fd38. Release 1.5's
first build (run signoff-13) left three things open in its hand-off set and
clock tree: the timing models put ``in_valid``'s setup 29.1 ps (SS) and
12.7 ps (FF) later than the block, the ``macro_root`` buffer beside the
tree's root drove nothing, and nothing checked that.

Cause of the model error
------------------------

``in_valid``'s worst setup path at SS, in the first build's routed netlist
with its extraction:

::

    in_valid (in)                 3.1
    input329/Y (BUFx2_ASAP7_75t_R)   32.5
    _36065_/Y (NAND2x1_ASAP7_75t_R)  56.9
    _60361_/CON (FAx1_ASAP7_75t_R)  121.7
    _60361_/SN (FAx1_ASAP7_75t_R)   160.6
    _60362_/Y (XOR2x2_ASAP7_75t_R)  224.2
    ...
    u_ingress.spare_valid$_SDFF_PP0_/D  298.1    slack 865.9

Synthesis uses the full adder as a complex gate here, outside any adder.
Its sum output SN is timed from its own carry output CON, and the model
writer leaves out an arc whose related pin is an output, so the model takes
the next path (894.9 ps of slack against the block's 865.9). A search of
the kit's 88 standard-cell Liberty files for arcs related to an output pin
finds only FAx1 and HAxp5, and synthesis bars every ``*xp*`` cell already. Release 1.5's
synthesis now also bars ``FAx1`` (``LP_SYNTH_OPTIONS`` in ``flow/lp.mk``):
33,590 cells and 10,401.5 um2 become 33,809 and 10,449.5 um2, and the
estimate's margin at the synthesis clock of 952 ps falls from 21 ps to
3 ps. No FAx1 is left in the netlist.

Trials
------

============ ============================================ ======================================
Trial        Change                                       Result
============ ============================================ ======================================
1            full adder barred, root buffer removed when  ``in_valid`` within the tolerance; the
             no trunk taps it                             merge cluster's spares up to 22.2 um
                                                          from a register (limit 15), so no
                                                          hand-off set
2            spare clusters anchored by the 12 nearest    merge 16.7 um; models off by up to
             registers of their region                    4.66 ps (SS) and 3.80 ps (FF) on
                                                          ``pt_in[24]``, ``[25]``, ``[31]``
3            regions found on a trial timing-driven       merge anchor unchanged, 12.4 um from
             placement                                    its nearest registers; stopped
4            anchor by the farthest group's reach, input  every check below passes
             port buffers kept on their pins
============ ============================================ ======================================

The pass-through inputs of trial 2 had their buffers 61.5 um from the pins
(9.4 to 11.4 um in the first build). A timing model shows the wire from the
pin to the buffer as a lumped pin load, so the check's driver times those
arcs a few picoseconds apart from the block. The placement now puts each
input port's buffer back on its pin after the timing-driven placement
(``place_port_buffers_at_pins``), and the three ports' wires are 2.0 um.

The merge region's registers stand in groups up to 90 um apart, and its
egress registers moved 12 um between the first and the timing-driven
placement into the accumulator's tile-channel mouths, where no spare may
stand. Release 1.5 now finds the regions on a trial timing-driven placement
(``spare_trial_placement``) and puts each cluster where its farthest group
lies nearest to a register of its region (``spare_anchor_reach``). The merge
cluster then stands beside the credit registers. Releases 1.3 and 1.4 set
neither, so their anchors are as before.

Trial 4
-------

::

    cts: no trunk taps macro_root, which is removed
    eco: power recovery gave 5041 cells another flavor and 3077 another size
    eco: 1161 SL cells took L, setup 12.9 ps
    eco: 2188 L cells took R, setup 13.5 ps
    eco: setup 13.5 ps, hold 9.4 ps, 0 limit violations
    check_slvt: PASS SLVT share 3.58% of 42484 standard cells, limit 6%
    check_spares: PASS reach merge: 96 spares within 5.2 um of the region's 72 registers
    check_spares: PASS reach crossing: 48 spares within 11.0 um of the region's 85 registers
    check_liberty: PASS port arcs: 6240 figures compared, largest difference 1.10 ps (pt_out[76] slew_fall)
    check_liberty: PASS port arcs: 6240 figures compared, largest difference 0.99 ps (pt_out[76] slew_rise)
    handoff: build/handoff-1.5 holds every view, and every check passed

The models agree with the block within 1.10 ps at SS and 0.99 ps at FF on
every port, in both modes. The copy with ``eg_credit``'s setup moved still
fails the check (9.90 ps). The floorplan check finds every clock buffer,
inverter and gate reaching a pin (497 of them on 500 clock nets), and fails
on a copy with an unloaded buffer beside the root. Trial 4's layout is
release 1.5's, signed off in run signoff-lp-2.

Not done
--------

The input port buffers were not tried on releases 1.3 and 1.4, whose models
pass. The setting moves only buffers that the placement gave a port, so a
port that drives logic with no buffer of its own is not covered.
