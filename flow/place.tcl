# Placement

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports
read_db $pnr_dir/2_pdn.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Spread the cells once, for the scan order
set start [clock seconds]
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
puts "place: first global placement took [expr {[clock seconds] - $start}] s"

# Stitch the chains by location and buffer the scan enable
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every port, the stitched scan outputs included, so that each port
# meets one cell of known size
buffer_ports -inputs -outputs

# Tie the new scan-enable and port buffers to the supplies
global_connect

# Place the spare cells, in the layouts whose settings plan them, and fix
# them before the timing-driven placement so that it works around them
if {[info exists spare_clusters]} {
    if {[info exists spare_trial_placement]} {
        global_placement -incremental -timing_driven -density $place_density \
            -pad_left $place_padding -pad_right $place_padding
        puts "place: trial timing-driven placement for the spare clusters' regions"
    }
    source [file join [file dirname [info script]] spares.tcl]
}

# Place again for timing, from the first placement
set start [clock seconds]
global_placement -incremental -timing_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
puts "place: timing-driven global placement took [expr {[clock seconds] - $start}] s"

# Put each input port's buffer back on its pin, where the settings ask. A
# timing model gives the wire from the pin to the buffer only as a lumped
# pin load, so a buffer that the placement pulls inward puts the model's
# arcs of that port some picoseconds off the block's.
if {[info exists place_port_buffers_at_pins]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match input* [$buffer getName]]} continue
        set master [$buffer getMaster]
        lassign [$bterm getFirstPinLocation] ok x y
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        incr moved
    }
    puts "place: $moved input port buffers put back on their pins"
}

# Put each register of the given stage next to its port, with the cells
# between them, where the settings ask. The pass-through's stages stand
# beside their edges, and the timing-driven placement would pull them
# toward the middle of their 150 um wire.
proc next_cell {inst pin pattern} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    set others {}
    set stages {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {$pin eq "A" && [$iterm isOutputSignal]} { return $other }
        lappend others $other
        if {[string match $pattern [$other getName]]} { lappend stages $other }
    }
    if {$pin eq "A"} { return "" }
    if {[llength $others] == 1} { return [lindex $others 0] }
    if {[llength $stages] == 1} { return [lindex $stages 0] }
    return ""
}

if {[info exists place_stages_at_pins]} {
    lassign $place_stages_at_pins port_pattern stage_pattern
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![string match $port_pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set cell [[lindex [$net getITerms] 0] getInst]
        set chain {}
        while {$cell ne "" && [llength $chain] < 4} {
            lappend chain $cell
            if {[string match $stage_pattern [$cell getName]]} break
            set output [expr {[$bterm getIoType] eq "INPUT"}]
            set pin [expr {$output ? "Y" : "A"}]
            set cell [expr {[$cell findITerm $pin] eq "NULL" ? "" : [next_cell $cell $pin $stage_pattern]}]
        }
        if {![string match $stage_pattern [[lindex $chain end] getName]]} continue
        lassign [$bterm getFirstPinLocation] ok x y
        foreach cell $chain {
            set master [$cell getMaster]
            $cell setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        }
        incr moved
    }
    puts "place: $moved stage registers put beside their ports"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

# Report setup at the slow corner, clock by clock
estimate_parasitics -placement
report_design_area
set summary [open $reports/place_timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" "failing"]
foreach clock {clk_core clk_pkt hclk} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $reports/place_setup_$clock.rpt
    with_output_to_variable ends {
        report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -format end -digits 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends \n] {
        set slack [lindex $line end-1]
        if {[lindex $line end] ni {(MET) (VIOLATED)}} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set line [format "%-10s %10s %12.1f %10d" $clock $worst $total $failing]
    puts $summary $line
    puts "place: $line"
}
close $summary
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

global_connect
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# Estimate congestion with a global route that is not kept
set start [clock seconds]
tee -file $reports/place_congestion.rpt {global_route -verbose -allow_congestion}
puts "place: trial global route took [expr {[clock seconds] - $start}] s"
