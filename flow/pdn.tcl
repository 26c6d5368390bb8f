# Power grid

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/1_floorplan.odb

# Insert the well taps
tapcell -tapcell_master $tap_cell -distance $tap_distance

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid from the rails up to the M9 block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.192 -pitch $m7_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break
# the kit's via spacing rules at sign-off
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Strap M5 over every macro onto its M4 supply pins. The grid's halo is
# narrower than the rows' cut, so that the core straps still reach the rails
# next to each macro, and the straps start 1.5 um into the grid, so that
# none lies over the pin column at either edge.
set halo [lrepeat 4 $pdn_macro_halo]
define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE -halo $halo
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_macro_pitch -offset 1.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Give the group macro M6 straps of its own, since it is lower than the
# pitch of the core's M6 straps
define_pdn_grid -name group -macro -cells $group_master -voltage_domains CORE -halo $halo
add_pdn_stripe -grid group -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_macro_pitch -offset 1.5
add_pdn_stripe -grid group -layer M6 -width $m6_width -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid group -layers {M4 M5}
add_pdn_connect -grid group -layers {M5 M6}
add_pdn_connect -grid group -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pnr_dir/2_pdn.odb
write_def $pnr_dir/2_pdn.def
