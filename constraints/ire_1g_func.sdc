# Lyndon-IRE functional mode, 1 GHz grade

# Hold scan_en low, since functional mode never shifts. The pin drives the
# test enable of every clock gate and, once the chains are stitched, every
# scan flip-flop.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_pkt -period 952 [get_ports clk_pkt]
set_clock_uncertainty -setup 28.6 [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks clk_pkt]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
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

# clk_core: ingress, north edge
set core_edge [at_mean_arrival clk_core]
set ingress [get_ports {in_valid in_header[*] in_payload[*]}]
set_input_delay {*}$core_edge -max 450 $ingress
set_input_delay {*}$core_edge -min 0 $ingress
set_output_delay {*}$core_edge -max 450 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# clk_core: egress, south edge
set egress [get_ports {eg_valid eg_header[*] eg_payload[*]}]
set_output_delay {*}$core_edge -max 500 $egress
set_output_delay {*}$core_edge -min 0 $egress
set_input_delay {*}$core_edge -max 500 [get_ports eg_credit]
set_input_delay {*}$core_edge -min 0 [get_ports eg_credit]

# clk_core: time base, half a period
set_input_delay {*}$core_edge -max 500 [get_ports tick_us]
set_input_delay {*}$core_edge -min 0 [get_ports tick_us]

# clk_core: scan chains 0 to 17, half a period. Chains 0 to 17 hold clk_core
# registers, 18 holds clk_pkt and 19 hclk, and the stitching must keep to
# this assignment.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {
    set_input_delay {*}$core_edge -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# clk_pkt: pass-through, west in and east out
set packet_edge [at_mean_arrival clk_pkt]
set_input_delay {*}$packet_edge -max 475 [get_ports {pt_in[*]}]
set_input_delay {*}$packet_edge -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$packet_edge -max 475 [get_ports {pt_out[*]}]
set_output_delay {*}$packet_edge -min 0 [get_ports {pt_out[*]}]

# clk_pkt: scan chain 18, half a period
set_input_delay {*}$packet_edge -max 476 [get_ports {scan_in[18]}]
set_input_delay {*}$packet_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$packet_edge -max 476 [get_ports {scan_out[18]}]
set_output_delay {*}$packet_edge -min 0 [get_ports {scan_out[18]}]

# hclk: AHB-Lite register port, east edge
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_edge -max 2000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 2000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# hclk: interrupt, half a period
set_output_delay {*}$bus_edge -max 2000 [get_ports irq]
set_output_delay {*}$bus_edge -min 0 [get_ports irq]

# hclk: scan chain 19, half a period
set_input_delay {*}$bus_edge -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus_edge -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[19]}]

# Register crossing. The clocks are asynchronous, and every path between
# them ends at a two-stage synchronizer or in a bundle that a synchronized
# request or acknowledge qualifies. Bound each direction to one clk_core
# period without clock latency, so that the bundle settles well before its
# qualifier, and drop the hold check, which has no meaning between
# unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Reset pins. Each is asserted asynchronously into the first two stages of
# its reset synchronizer and is timed to no clock. Bound it to its domain's
# period and drop the hold check, as for a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_pkt_n]
set_false_path -hold -from [get_ports rst_pkt_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
