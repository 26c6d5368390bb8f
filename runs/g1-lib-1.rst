g1-lib-1: the cause of release 1.2's timing model misses
=========================================================

Release 1.2's hand-off check of its four timing models failed, with port
arcs up to 3.84 ps from the block's own timing at SS and 3.52 ps at FF
against 3 ps. The worst arc, ``eg_payload[29]`` late rise from ``clk_core``
in func at SS, was timed stage by stage in the block (netlist and SPEF) and
through the model, in the check's own session setup, on the layout of run
signoff-10:

==================================== ============== ================ ==========
Arc (func SS)                        Driver at the  Clock pin to     Difference
                                     clock pin,     output,
                                     block / model  block / model
==================================== ============== ================ ==========
``eg_payload[29]`` (1.2, worst)      17.77 / 21.56  353.70 / 353.76  3.84
``pt_out[113]``, ``clk_pkt`` (1.2)   14.89 / 17.47  297.67 / 297.78  2.69
``hreadyout``, ``hclk`` (1.2)        14.61 / 17.57  --               3.19
``eg_payload[36]`` (1.1, worst)      12.55 / 14.01  391.65 / 391.76  1.56
==================================== ============== ================ ==========

The model's arcs from the clock pin are right within 0.1 ps. The whole
difference is the delay of the BUFx4 that the check puts on every input,
the clock pins too, as the constraints' driving cell. In the grade the two
BUFx24 roots stand in the middle of the tree, about 77 um from the
``clk_core`` pin, whose net holds 9.21 fF of wire and 4.53 fF of pins. In
the block the driver sees that wire through its resistance, and so less than
its whole load. The model can give the net only as one pin load of 13.74 fF,
on which the driver times 3.8 ps later. With no driver, from the check's
constraints without driving cells, block and model agree within 0.4 ps.
``clk_pkt`` and ``hclk`` carry about 8.6 fF of wire each and show the same
effect, and ``hclk`` misses the tolerance too. Release 1.1's pin net holds
6.27 fF of wire, which is why its models pass, with 1.56 ps. A session
that wrote the models again from release 1.0's and 1.2's databases gave
their files byte for byte, so the models' writing is not at fault.

Run g1-layout-5 took both the pin's driver and its slew as ruled out,
because an ideal clock edge in the check's sessions gave the same figures.
Given on top of a driving cell, ``set_input_transition 0`` is ignored with
the warning ``STA-9740``, so that trial never took the driver out. Its
buffer went in ahead of the tree builder and moved the tree.

Fix
---

Once the trunks are tuned, the clock-tree stage of the grade puts a
BUFx12f beside each clock pin, which takes over the pin's loads. Every sink
of the clock moves alike, so the schedule stays as tuned. Two trials, not
signed off:

* The three buffers added to release 1.2's final database as a routing
  change: all four models passed the check, with 1.41 ps at SS and 1.25 ps
  at FF at worst, both on output slews, and every port arc within 0.8 ps.
  ``eg_payload[29]``'s driver read 4.44 ps in the block and 4.52 ps through
  the model. The unchanged model still failed with 3.84 ps, and the copy
  with ``eg_credit`` moved failed on the new model, as it must. The register
  mean latency rose 3.9 ps at SS and 6.5 ps at FF.
* The clock-tree stage with the buffers, from release 1.2's placement, then
  routing, repair and the views: the model check passed all four models
  within 1.45 ps, the schedule and clock slew checks passed (group errors
  3.8 and -2.4 ps, clock slew 88.0 ps), and the pin's model load fell to
  about 2.6 fF.

Release 1.3 is the first layout built with the buffers.
