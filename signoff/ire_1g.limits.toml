# Lyndon-IRE limits, 1 GHz speed grade

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static drop, scaled from 900 MHz to 1 GHz
[power]
macro_mw = { fakeregfile_128x64 = 3.34, fakeram7_64x28 = 1.12 }

# Functional clocks: clk_core at 1 GHz, the others as in the 900 MHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.0286]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift, every root at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ingress, north edge: the packet pipeline keeps its 450 ps
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Egress, south edge: the packet pipeline keeps its 500 ps
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Pass-through, west in and east out
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite register port, east edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Other functional ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# One 256-bit beat per cycle, as the bench states it at 900 MHz
# (256 Gb/s at 1 GHz)
[[goal]]
figure = "bench_ingress_gbps"
min = 230.0

# Last child's arrival to the partial's first beat
[[goal]]
figure = "bench_max_partial_latency_cycles"
max = 9

# Twenty 128x64 two-port macros and one 64x28
[[goal]]
figure = "macro_area_um2"
min = 5705.0

# The outline of the 900 MHz grade, so that either grade fits the
# quadrant's place: a die of 167.184 by 129.600 um
[[goal]]
figure = "die_area_um2"
min = 21666.0
max = 21668.0
