# Skew schedule

# Read the plan, one group a line: name, macro pattern, offsets at ss and ff
proc read_schedule {} {
    set path flow/skew_schedule.txt
    if {[info exists ::schedule_file]} { set path $::schedule_file }
    set schedule {}
    set chan [open $path]
    foreach line [split [read $chan] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend schedule $line
    }
    close $chan
    return $schedule
}

# Latency of a rising clock edge at a pin, midway between early and late
proc pin_latency {pin clock {scene ""}} {
    set options [list -digits 3]
    if {$scene ne ""} { lappend options -scene $scene }
    with_output_to_variable text [list report_arrival {*}$options $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "schedule: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Latencies of a clock's registers, leaving out macros and clock gates
proc register_latencies {clock {scene ""}} {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        lappend latencies [pin_latency $pin $clock $scene]
    }
    return $latencies
}

# Clock pins of the macros whose names match a pattern
proc macro_clock_pins {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [sta::db_to_sta_inst $inst]
        if {![string match $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The check runs on the database that SCHEDULE_DB names, at the corner that
# SCHEDULE_CORNER names
if {![info exists ::env(SCHEDULE_DB)]} return

source $::env(PNR_SETTINGS)
set corner $::env(SCHEDULE_CORNER)
set database $::env(SCHEDULE_DB)
puts "schedule: reading $database at $corner"
read_db $database
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Extract a routed layout, and estimate a placed one as the tree was built
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Measure the registers of each clock
set failed 0
foreach clock {clk_core clk_pkt hclk} {
    set latencies [register_latencies $clock $corner]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set means($clock) [mean $latencies]
    puts [format "schedule: %-8s %5d registers, latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" \
        $clock [llength $latencies] $low $high $means($clock) [expr {$high - $low}]]
    if {$clock ne "hclk" && $high > 350} {
        puts "schedule: FAIL $clock insertion delay [format %.1f $high] ps is over 350"
        set failed 1
    }
    if {$clock eq "clk_core" && $high - $low > 80} {
        puts "schedule: FAIL clk_core skew [format %.1f [expr {$high - $low}]] ps is over 80"
        set failed 1
    }
}

# Compare each group's mean offset with the plan at this corner
puts [format "schedule: %-12s %5s %8s %8s %8s %8s %8s" group pins first last early planned error]
foreach entry [read_schedule] {
    lassign $entry group pattern offset_ss offset_ff
    set planned [expr {$corner eq "ss" ? $offset_ss : $offset_ff}]
    set latencies {}
    foreach pin [macro_clock_pins $pattern] { lappend latencies [pin_latency $pin clk_core $corner] }
    if {![llength $latencies]} {
        puts "schedule: FAIL $group matches no macro clock pin"
        set failed 1
        continue
    }
    set early [expr {$means(clk_core) - [mean $latencies]}]
    set error [expr {$early - $planned}]
    set verdict ok
    if {abs($error) > 15 || $early > 100} {
        set verdict FAIL
        set failed 1
    }
    puts [format "schedule: %-12s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %s" $group [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $early $planned $error $verdict]

    # Hold each macro of the group to the plan too, where the settings ask
    if {![info exists schedule_members] || !$schedule_members} continue
    set pins_of {}
    foreach pin [macro_clock_pins $pattern] {
        dict lappend pins_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set worst {}
    dict for {macro pins} $pins_of {
        set member_error [expr {$means(clk_core) - [mean [lmap pin $pins { pin_latency $pin clk_core $corner }]] - $planned}]
        if {$worst eq "" || abs($member_error) > abs([lindex $worst 1])} { set worst [list $macro $member_error] }
    }
    set verdict ok
    if {abs([lindex $worst 1]) > 15} {
        set verdict FAIL
        set failed 1
    }
    puts [format "schedule: %-12s worst macro %s %.1f ps from the plan %s" $group {*}$worst $verdict]
}

# Hold the hold buffers, which the early macros are meant to save, to a
# tenth of the standard-cell area
set cell_area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "schedule: hold buffers take %.2f%% of standard-cell area" $share]
if {$share >= 10} {
    puts "schedule: FAIL hold buffers take 10% or more"
    set failed 1
}

if {$failed} {
    puts "schedule: FAIL at $corner"
    exit 1
}
puts "schedule: PASS at $corner"
