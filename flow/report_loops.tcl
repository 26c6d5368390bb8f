# Critical loops at placement

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
read_db $pnr_dir/3_place.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set accum_macros [get_cells -hierarchical u_accum.g_column*.u_macro]
set slot_macros [get_cells -hierarchical u_slot_table.g_bank*.u_macro]
set results [get_cells -hierarchical u_accum.g_lane*.u_lane.result*]

# Report each leg of the two loops
set legs [list \
    "accumulator read into U" [list -from $accum_macros] \
    "result register into the L2 add" [list -from $results] \
    "lane L3 into the result register" [list -to $results] \
    "accumulator write-back" [list -to $accum_macros] \
    "slot read into U" [list -from $slot_macros] \
    "slot update into the write port" [list -to $slot_macros]]
set summary [open $reports/loops.rpt w]
foreach {name arguments} $legs {
    with_output_to_variable text {
        report_checks -path_delay max -scenes ss {*}$arguments -format end -digits 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[lindex $line end] in {(MET) (VIOLATED)}} {
            set worst [lindex $line end-1]
            break
        }
    }
    puts $summary [format "%-36s %8s ps" $name $worst]
    puts "loops: [format "%-36s %8s ps" $name $worst]"
    report_checks -path_delay max -scenes ss {*}$arguments -fields {slew cap fanout} -digits 1 \
        >> $reports/loops_paths.rpt
}
close $summary
