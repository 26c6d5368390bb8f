# Hand-off views

# Load one corner alone when PNR_CORNER names one. A timing view written with
# both corners loaded takes the slow clock-to-output at the fast corner too,
# so the settings' libraries of the other corner are skipped.
if {[info exists ::env(PNR_CORNER)]} {
    set view_corner $::env(PNR_CORNER)
    rename define_corners define_corners_of_settings
    proc define_corners {args} { define_corners_of_settings $::view_corner }
    rename read_liberty read_liberty_of_settings
    proc read_liberty {args} {
        if {[lindex $args [expr {[lsearch $args -corner] + 1}]] eq $::view_corner} {
            read_liberty_of_settings {*}$args
        }
    }
}
source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)

if {[info exists ::env(PNR_PICTURE)]} {
    # Draw the routed block from its DEF, without fill, supplies and the
    # lowest and highest layers
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $pnr_dir/final.def
    set options {}
    foreach layer {M1 M2 M3 M8 M9} {
        lappend options -display_option [list Layers/$layer false]
    }
    foreach {control visible} {
        Instances/Physical/Fill\ cell false
        Nets/Power false
        Nets/Ground false
        Misc/Scale\ bar true
    } {
        lappend options -display_option [list $control $visible]
    }
    save_image -width 640 {*}$options $::env(PNR_PICTURE)
} elseif {![info exists view_corner]} {
    # Write the database, DEF, netlist and abstract from the repaired layout
    read_db $pnr_dir/6_eco.odb

    # Take off the via bars over the macro pins, which only steered the router
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_db $pnr_dir/final.odb
    write_def $pnr_dir/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $pnr_dir/final.v
    write_abstract_lef -bloat_occupied_layers $pnr_dir/ire.lef

    # List the views that streaming needs, as the settings give them
    set chan [open $pnr_dir/final_lefs.txt w]
    puts $chan [join [concat $tech_lef $cell_lefs $macro_lefs] \n]
    close $chan
    set chan [open $pnr_dir/final_cells.txt w]
    puts $chan [join [lsort [glob $platform/gds/*.gds]] \n]
    close $chan
    puts "finish: wrote final.odb, final.def, final.v and ire.lef"
} elseif {![info exists ::env(PNR_MODE)]} {
    # Extract one corner's parasitics
    read_db $pnr_dir/final.odb
    source $rc_file
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $pnr_dir/final_$view_corner.spef
    puts "finish: wrote final_$view_corner.spef"
} else {
    # Write one mode's timing view at one corner from its parasitics and the
    # constraints without the driving cells
    set view ire_$::env(PNR_MODE)_$view_corner
    read_db $pnr_dir/final.odb
    set ::clock_tree_built 1
    read_sdc $::env(PNR_MODEL_SDC)
    set_propagated_clock [all_clocks]
    source $rc_file
    read_spef $pnr_dir/final_$view_corner.spef
    write_timing_model -library_name $view -cell_name ire $pnr_dir/$view.lib

    # Report the corner as the view sees it, with ideal input edges
    report_worst_slack -max
    report_worst_slack -min
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "finish: wrote $view.lib"
}
