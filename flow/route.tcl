# Routing

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir/reports
read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free scan_en, so that hold repair also covers the shift paths between the
# flops of a chain. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
source $rc_file

# Keep signals and clocks on M2 to M7, since M8 and M9 carry only power
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally and stop on any overflow
global_route -congestion_report_file $pnr_dir/reports/5_global_congestion.rpt
puts "route: global route has no overflow"

# Repair on the global routes, with the clock-tree stage's hold margin,
# then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Check antennas. The kit's LEF has no antenna rules and no diode, so the
# check is expected to find nothing, and bridges are the only repair.
set antennas [check_antennas -report_file $pnr_dir/reports/5_global_antennas.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
}

# Bar vias onto the macros' signal pins. Their M4 pins sit 24 nm from the
# macros' own M4 supply rails, and a via's landing there breaks the spacing
# rules, so the router must reach each pin along M4 from outside.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round(0.06 * $units)}]
set cut [[[ord::get_db] getTech] findLayer V4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set boxes [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        $iterm getBBox
    }]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    odb::dbObstruction_create $block $cut [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Route in detail
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $pnr_dir/reports/5_route_antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"

write_db $pnr_dir/5_route.odb
