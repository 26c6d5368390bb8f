include = "signoff/ire.limits.toml"
design = "build/order/src/design.json"
patience = 3

[files]
synth = "build/order/synth/ire.v"
def = "build/order/pnr/final.def"
gds = "build/order/pnr/final.gds"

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
build = "make order-sources"
fails = "bench:run/test=core_reset"

# The chip's view of the block, as release 1.0 placed it and release 1.1
# kept it
[frozen]
start = "build/pnr/3_place.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.7 drops into release 1.1's place in the quadrant, so its ports, pins, outline and the supply straps on M8 and M9, where the quadrant's grid lands, stay as release 1.0 placed them and release 1.1 kept them"
