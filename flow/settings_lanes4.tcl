# Layout settings, 4-lane derivative at 900 MHz (release 1.6)
#
# Release 1.0's settings and constraints, with the macro field planned anew
# for the derivative's smaller outline, and the clock-tree and power
# settings of the low-power layout of the 1 GHz grade, whose RTL with the
# macros' clocks gated the derivative shares. The specification's section
# on the derivative gives the reasons at length.

source flow/settings.tcl

set schedule_file flow/skew_schedule_lanes4.txt

# Macro field. The outline is about 119 um high, and three macro rows would
# leave 15 um for the north and south bands. The slot tile therefore stands
# in the field as a fifth tile of two stacks, below the ingress and issue
# logic, and the field is two macro rows high. At 4 lanes lanes 0 and 1
# serve columns 0 and 2, and lanes 2 and 3 columns 1 and 3, so each pair's
# columns stand side by side. The pass-through strips narrow to give the
# five channels 11.08 um each.
set field_column_order {0 2 1 3}
set field_slot_column 2
set west_strip 6.48
set east_strip 6.48
set channel_min 11.0

# RVT views at both corners, so that the repairs can give a cell with slack
# the kit's lowest-leakage flavor. The sign-off's power and timing read all
# three.
foreach {corner tag} $corner_files {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
}

# Clock trees as in the 1 GHz grade: each scheduled macro held to the plan,
# a BUFx24 at each root, a BUFx12f beside each clock pin so that the timing
# models see one cell over a short wire, and a 90 ps slew bound on the
# trunks
set cts_tune_members 1
set schedule_members 1
set cts_member_spread 1
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_macro_root BUFx24_ASAP7_75t_L
set cts_pin_buffer BUFx12f_ASAP7_75t_L
set cts_clock_slew 90

# Each macro clock pin's own gate beside the pin, in the strongest size, and
# one more stage at the root of the register tree for the gate's delay, as
# in release 1.5
set cts_macro_gate ICGx8DC_ASAP7_75t_L
set cts_register_delay BUFx16f_ASAP7_75t_L

# Keep the input ports' buffers on their pins, for the timing models
set place_port_buffers_at_pins 1

# Routed repair: extract before the constraints are read, and ask the input
# ports for 13 ps of hold at FF, as in the 1 GHz grade
set eco_extract_first 1
set port_hold_margin 13

# Recover power in the clock-tree stage and on the routed layout, and
# choose each logic cell's flavor by its slack, with a 15 ps setup margin
set cts_recover_power 100
set eco_recover_power 100
set eco_recover_margin 15
set eco_flavor_margin 15

# Stand the pass-through's two stages beside their edges
set place_stages_at_pins {pt_* u_pass.*}
