# Skew schedule by macro

# Run the schedule check itself first, so that its verdicts and figures stay
# exactly those of make schedule. It exits on a failure.
if {![info exists ::env(SCHEDULE_DB)]} {
    puts "members: FAIL SCHEDULE_DB names no database"
    exit 1
}
source flow/skew_schedule.tcl

# Report each macro's offset against the register mean at this corner
puts [format "members: %-12s %-44s %5s %8s %8s %8s %8s" group macro pins latency early planned error]
set listed 0
foreach entry [read_schedule] {
    lassign $entry group pattern offset_ss offset_ff
    set planned [expr {$corner eq "ss" ? $offset_ss : $offset_ff}]
    set pins_of {}
    foreach pin [macro_clock_pins $pattern] {
        dict lappend pins_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
    if {![dict size $pins_of]} {
        puts "members: FAIL $group matches no macro"
        exit 1
    }
    set worst {}
    foreach macro [lsort -dictionary [dict keys $pins_of]] {
        set pins [dict get $pins_of $macro]
        set latency [mean [lmap pin $pins { pin_latency $pin clk_core $corner }]]
        set early [expr {$means(clk_core) - $latency}]
        set error [expr {$early - $planned}]
        set note ""
        if {abs($error) > 15} { set note "over 15 ps from the plan" }
        puts [format "members: %-12s %-44s %5d %8.1f %8.1f %8.1f %8.1f %s" $group $macro [llength $pins] \
            $latency $early $planned $error $note]
        if {$worst eq "" || abs($error) > abs([lindex $worst 1])} { set worst [list $macro $error] }
        incr listed
    }
    puts [format "members: %s worst member %s, %.1f ps from the plan at %s" $group {*}$worst $corner]
}
puts "members: $listed macros at $corner"
