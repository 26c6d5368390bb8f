# Lyndon-IRE limits, 4-lane derivative at 900 MHz

kind = "block"
kit = "asap7"

# Twice the 4-lane estimate of 30,000 placed cells: 42,000 at 8 lanes less
# four lanes of about 3,000
cells = 60000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static drop
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x28 = 1.0 }

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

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

# Ingress, north edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Egress, south edge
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

# One 256-bit beat every second cycle at 900 MHz, half the 8-lane rate
[[goal]]
figure = "bench_ingress_gbps"
min = 115.0

# The 9-cycle latency from the last child's arrival holds for a beat that
# issues at once, which the bench asserts at 4 lanes. Its worst-case figure
# also counts beats queued behind the issue interval, so it carries no goal.

# The same twenty 128x64 two-port macros and one 64x28
[[goal]]
figure = "macro_area_um2"
min = 5705.0

# The outline follows from the 4-lane netlist at 52% utilization and an
# aspect ratio of 1.3, so its die area is a goal of the level's own
# configuration, fixed at its first synthesis.
