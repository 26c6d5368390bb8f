# Layout settings, low-power layout of the 1 GHz grade
#
# The grade's settings, with the recovery of power that the breakdown in
# the power document calls for.

source flow/settings_1g.tcl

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

# Find the spare clusters' regions on a trial timing-driven placement, and
# anchor each cluster where its farthest group lies nearest to a register
# of its region, since the spares are held to their nearest register. The
# merge's registers lie in groups up to 90 um apart, and at their mean its
# cluster stood 22 um from the nearest one.
set spare_trial_placement 1
set spare_anchor_reach 1

# Keep the input ports' buffers on their pins. Buffers of pt_in placed
# 62 um inward put the timing models up to 4.7 ps off the block.
set place_port_buffers_at_pins 1

# Each macro clock pin's own gate goes beside the pin, in the strongest
# size, so that its wire and delay stay short: the gate drives the pin's
# 25 fF where the macro's buffer drove both pins' 50 fF, and an ICGx2 placed
# by its enable's logic came 80 ps late against the skew schedule.
set cts_macro_gate ICGx8DC_ASAP7_75t_L

# The gate is a stage more on each macro's branch, 14 to 19 ps at SS on
# the placement estimate, beyond the trunks' reach with the root net as
# their earliest tap. One more stage at the root of the register tree moves
# the registers' mean out by as much.
set cts_register_delay BUFx16f_ASAP7_75t_L

# Recover power in the clock-tree stage after its setup repair, whatever
# that repair finds, with the stage's setup margin kept
set cts_recover_power 100

# Recover power on the routed, extracted layout too, by threshold voltage
# alone, which keeps every cell's footprint and wires, with this setup
# margin in ps kept at the slow corner
set eco_recover_power 100
set eco_recover_margin 15

# Then choose each logic cell's flavor by its slack, with the same margin,
# since the recovery weighs dynamic power too and leaves SLVT cells that
# have slack to spare
set eco_flavor_margin 15
