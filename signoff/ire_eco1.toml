include = "signoff/ire.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/synth/ire.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ire_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["eg_header[19]", "eg_header[20]", "eg_header[21]", "eg_header[22]", "eg_header[23]", "eg_header[30]", "eg_header[31]", "eg_header[48]", "eg_header[49]", "eg_header[50]", "eg_header[51]", "eg_header[52]", "eg_header[53]", "eg_header[54]", "eg_header[55]", "eg_header[56]", "eg_header[57]", "eg_header[58]", "eg_header[59]", "eg_header[60]", "eg_header[61]", "eg_header[62]", "eg_header[63]"]
reason = "the egress header layout defines these bits as zero"

[[allow]]
what = "unread_input"
names = ["in_header[23]", "in_header[24]", "in_header[25]", "in_header[26]", "in_header[27]", "in_header[28]", "in_header[29]", "in_header[30]", "in_header[31]", "in_header[32]", "in_header[33]", "in_header[34]", "in_header[35]", "in_header[36]", "in_header[37]", "in_header[38]", "in_header[39]", "in_header[40]", "in_header[41]", "in_header[42]", "in_header[43]", "in_header[44]", "in_header[45]", "in_header[46]", "in_header[47]", "in_header[48]", "in_header[49]", "in_header[50]", "in_header[51]", "in_header[52]", "in_header[53]", "in_header[54]", "in_header[55]", "in_header[56]", "in_header[57]", "in_header[58]", "in_header[59]", "in_header[60]", "in_header[61]", "in_header[62]", "in_header[63]", "htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the ingress header ignores bits 63:23, the slave treats BUSY as IDLE, and no register holds write data bits 31:28"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync1_n", "u_core_reset.sync2_n"]
reason = "engine reset pin, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n"]
to = ["u_pkt_reset.sync1_n", "u_pkt_reset.sync2_n"]
reason = "pass-through reset pin, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset.sync1_n", "u_bus_reset.sync2_n"]
reason = "AHB reset pin, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq", "u_regs.core_busy", "u_regs.core_irq", "u_regs.xack"]
reason = "four-phase request and acknowledge of the register crossing, and the engine's busy and interrupt levels"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xaddr", "u_ahb.xwrite", "u_ahb.xstrb", "u_ahb.xwdata"]
reason = "request bundle, held while xreq is high and read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata"]
reason = "read data, held while xack is high and loaded only once the synchronized acknowledge is seen"

[[retimed]]
registers = ["u_accum.stage_write*", "u_accum.g_column*.held_word*"]
reason = "synthesis merges stage_write[4] with an equal register, which the held words load through; the equivalence proof of the final netlist covers them"

[[fault]]
patch = "tests/faults/scan_rewind_bank3.patch"
build = "make eco-sources"
fails = "bench:run/test=core_reset"

# The change on the routed layout of release 1.0
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
    # New clock sinks on clknet_leaf_62_clk_core
    "u_regs.drop_mask*",
    # Released read multiplexer of bits 6:0 and set logic of int_status[1]
    "_35327_", "_35328_", "_35333_", "_35345_", "_35346_", "_35347_", "_35348_", "_35351_",
    "_35359_", "_35360_", "_35507_", "_35508_", "_35509_", "_35510_", "_35511_", "_35512_",
    "_35513_", "_35514_", "_35515_", "_35520_", "_35521_", "_35522_", "_35523_", "_35524_",
    "_35525_", "_35526_", "_35528_", "_35529_", "_35530_", "_35531_", "_35533_", "_35534_",
    "_35535_", "_35536_", "_35537_", "_35538_", "_35539_", "_35540_", "_35541_", "_35542_",
    "_35543_", "_35544_", "_35545_", "_35546_", "_35547_", "_35548_", "_35549_", "_35550_",
    "_35551_", "_35552_", "_35553_", "_35554_", "_35555_", "_35556_", "_35557_", "_35558_",
    "_35559_", "_35560_", "_35561_", "_35562_", "_35563_", "_35564_", "_35565_", "_35566_",
    "_35567_", "_35568_", "_35569_", "_35570_", "_35571_", "_35572_", "_35573_", "_35574_",
    "_35575_", "_35576_", "_35798_", "_35799_",
]
reason = "the seven drop_mask flops are new clock sinks, and the 76 released cells of the old read multiplexer and interrupt set logic drive nothing once the changed registers take their new data inputs, so the change removes them"

# Netlist difference of the change: 197 cells of the new logic and 11
# buffers beside released drivers, 76 cells removed, nothing released moved
# or resized, and the nets that the change rewires
[[goal]]
figure = "cells_added"
max = 208

[[goal]]
figure = "cells_removed"
max = 76

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 531
