# Hand-off timing facts

# Load only the corners that HANDOFF_CORNERS names. The port references are
# resolved one corner a session, as sign-off times them, and at both corners
# together for the pin that the hand-off constraints name.
set corners $::env(HANDOFF_CORNERS)
rename define_corners define_corners_of_settings
proc define_corners {args} { define_corners_of_settings {*}$::corners }
rename read_liberty read_liberty_of_settings
proc read_liberty {args} {
    if {[lindex $args [expr {[lsearch $args -corner] + 1}]] in $::corners} {
        read_liberty_of_settings {*}$args
    }
}
source $::env(PNR_SETTINGS)
set job $::env(HANDOFF_JOB)
set out_file $::env(HANDOFF_OUT)

# Read the routed netlist with its parasitics, or a top that holds the block
# as its timing model
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(HANDOFF_MODEL)]} {
    read_lef $::env(HANDOFF_LEF)
    read_liberty_of_settings $::env(HANDOFF_MODEL)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {[info exists ::env(HANDOFF_SPEF)]} {
    foreach corner $corners spef $::env(HANDOFF_SPEF) {
        read_spef -corner $corner $spef
    }
}
puts "handoff: $job on $::env(HANDOFF_NETLIST) at $corners with $::env(HANDOFF_SDC)"
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}

set chan [open $out_file w]
fconfigure $chan -translation lf

# Rising clock latency at a pin, midway between early and late
proc pin_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

if {$job eq "references"} {
    # Resolve each clock's port reference as the sign-off command's procedures do,
    # and give its latency and the clock's mean at each corner
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch $words -reference_pin]
        if {$at < 0} { error "handoff: $name resolves to no reference pin" }
        set pin [lindex $words $at+1]
        set figures {}
        foreach corner $corners {
            lappend figures $corner [mean_clock_arrival $name $corner] [pin_latency $pin $name $corner]
        }
        puts $chan [list $name $corners [get_full_name $pin] $figures]
        puts "handoff: $name at $corners resolves to [get_full_name $pin]"
    }
} else {
    # Worst slacks of the design
    puts $chan "worst\tsetup\t[sta::worst_slack -max]"
    puts $chan "worst\thold\t[sta::worst_slack -min]"
    puts "handoff: worst setup [format %.2f [sta::worst_slack -max]], hold [format %.2f [sta::worst_slack -min]]"

    # The same without the removal of clock reconvergence pessimism, which
    # a port path gains against its reference pin and not against the mean
    sta::set_crpr_enabled 0
    puts $chan "worst\tsetup_bare\t[sta::worst_slack -max]"
    puts $chan "worst\thold_bare\t[sta::worst_slack -min]"
    sta::set_crpr_enabled 1

    # Endpoints without a check. An input that drives nothing is listed too,
    # although no path ends there, so it is kept apart.
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set count 0
    set listed {}
    foreach line [split $text \n] {
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} continue
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend listed $name }
    }
    if {[llength $listed] != $count} {
        error "handoff: check_setup named [llength $listed] of $count unconstrained endpoints"
    }
    foreach name $listed {
        set port [get_ports -quiet $name]
        set kind unconstrained
        if {[llength $port] && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]} {
            set kind unread
        }
        puts $chan "$kind\t$name"
    }
    puts "handoff: $count endpoints listed unconstrained"

    # Slack, arrival and slew of every port
    set properties {
        slack_max_rise slack_max_fall slack_min_rise slack_min_fall
        arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
        slew_max_rise slew_max_fall
    }
    set ports [get_ports *]
    foreach port $ports {
        set values [lmap property $properties { get_property $port $property }]
        puts $chan [join [concat port [get_full_name $port] [get_property $port direction] $values] \t]
    }

    # The same without the removal of clock reconvergence pessimism, so that
    # a port's slack moves only with its reference's arrival
    sta::set_crpr_enabled 0
    foreach port $ports {
        set values [lmap property $properties { get_property $port $property }]
        puts $chan [join [concat bare [get_full_name $port] [get_property $port direction] $values] \t]
    }
    sta::set_crpr_enabled 1

    # Transition and load limits on each port's net, as the worst pin of the net
    # meets them
    foreach port $ports {
        set net [get_nets -quiet -of_objects $port]
        if {![llength $net]} continue
        with_output_to_variable text [list report_check_types -max_slew -max_capacitance -verbose -net $net]
        foreach {-> kind limit value slack} [regexp -all -inline \
                {max (slew|capacitance)\s+([-0-9.]+)\s+(?:slew|capacitance)\s+([-0-9.]+)\s+-+\s+Slack\s+([-0-9.]+)} $text] {
            puts $chan [join [list limit [get_full_name $port] $kind $limit $value $slack] \t]
        }
    }

    # Rising clock latency at the registers, or inside the model
    foreach clock [get_clocks *] {
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
        if {![regexp {\-+\s+([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
            error "handoff: no latency of [get_name $clock] in: $text"
        }
        puts $chan [join [list latency [get_name $clock] $early $late] \t]
    }
}
close $chan
puts "handoff: wrote $out_file"
