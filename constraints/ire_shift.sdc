# Lyndon-IRE scan shift mode

# Hold scan_en high, since this mode only shifts. Every clock gate is then
# open and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Clocks, each a 100 MHz test clock on its own port
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_pkt -period 10000 [get_ports clk_pkt]
set_clock_uncertainty -setup 300 [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks clk_pkt]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the derate of the
# standard cells.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_core: ingress, egress, time base and scan chains 0 to 17. Chains 0 to
# 17 hold clk_core registers, 18 holds clk_pkt and 19 hclk, and the stitching
# must keep to this assignment.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_header[*] in_payload[*] eg_credit tick_us}]
set core_outputs [get_ports {in_ready eg_valid eg_header[*] eg_payload[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {
    set_input_delay {*}$core_edge -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# clk_pkt: pass-through and scan chain 18
set packet_edge [at_mean_arrival clk_pkt]
set packet_inputs [get_ports {pt_in[*] scan_in[18]}]
set packet_outputs [get_ports {pt_out[*] scan_out[18]}]
set_input_delay {*}$packet_edge -max 4000 $packet_inputs
set_input_delay {*}$packet_edge -min 0 $packet_inputs
set_output_delay {*}$packet_edge -max 4000 $packet_outputs
set_output_delay {*}$packet_edge -min 0 $packet_outputs

# hclk: register port, interrupt and scan chain 19
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[19]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[19]}]
set_input_delay {*}$bus_edge -max 4000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 4000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Register crossing. The test clocks are taken as asynchronous, as the
# functional ones are, and every path between clk_core and hclk ends at a
# synchronizer or in a qualified bundle. Bound each direction to one period
# without clock latency and drop the hold check, which has no meaning
# between unrelated edges.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Reset pins. Each is asserted asynchronously into the first two stages of
# its reset synchronizer and is timed to no clock. Bound it to one period and
# drop the hold check, as for a crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_pkt_n]
set_false_path -hold -from [get_ports rst_pkt_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
