eco-hold-1: routed repair towards 5 ps of hold, not taken
==========================================================

The sign-off's worst hold slack is +2.1 ps at FF, after the 8 ps of hold
uncertainty that the constraints give every clock. The worst paths are
scan-shift links, a flop's QN straight into the next flop's SI, between
branches behind two different clock gates of the merge buffer:

    Startpoint: u_merge.g_entry[0].stored_header[4]$_DFF_P_
    Endpoint: u_merge.g_entry[1].stored_header[4]$_DFF_P_
                              0.0080    0.1494   clock uncertainty
                                        0.0048   slack (MET)

The routed repair stage was tried with a hold target of 5 ps in place of 0,
on a copy of the routed database of the clean rebuild (signoff-4, commit
101e5e0), once with a repair margin of 7 ps and once with 5 ps. Each took
under half a minute and routed clean.

============================ ========= ============ ============
Figure                       routed    margin 7 ps  margin 5 ps
============================ ========= ============ ============
Endpoints under the margin   --        68           11
Hold buffers added           --        983          901
Hold buffers in the layout   6,239     7,222        7,140
Hold (repair's extraction)   +3.2 ps   +8.7 ps      +7.0 ps
Hold-buffer share at FF      8.25%     9.36%        9.29%
Setup (repair's extraction)  +61.5 ps  +61.6 ps     +61.6 ps
============================ ========= ============ ============

The repair strings chains of BUFx2 and BUFx4 onto the shift links, so a few
ps of hold cost about 900 buffers and a point of area, and brought the
hold-buffer share within 0.7 points of its 10% limit. The change was not
kept: the layout stays as routed, and the margin stays +2.1 ps on top of the
uncertainty. Neither trial was judged by the sign-off command.

Correction, from the hold report of signoff-6: the block's worst hold slack
of +2.1 ps is on the pass-through inputs (``pt_in[252]`` into
``u_pass.west_stage[252]``, clock ``clk_pkt``), not on the scan-shift links.
The links quoted above are the worst of ``clk_core``, at +4.8 ps. A margin on
every endpoint was therefore the wrong depth for the fix. Run signoff-7 gives
the input ports alone a margin, with 85 buffers.
