# Clock slew check

# Load only the corner that CLOCK_SLEW_CORNER names. A pin's slew property is
# the worst over every loaded corner, so each corner gets a session of its own.
set slew_corner $::env(CLOCK_SLEW_CORNER)
rename define_corners define_corners_of_settings
proc define_corners {args} { define_corners_of_settings $::slew_corner }
rename read_liberty read_liberty_of_settings
proc read_liberty {args} {
    if {[lindex $args [expr {[lsearch $args -corner] + 1}]] eq $::slew_corner} {
        read_liberty_of_settings {*}$args
    }
}
source $::env(PNR_SETTINGS)
set corner $slew_corner
set layout $::env(CLOCK_SLEW_DIR)

# Pick the mode's constraints
set mode $::env(CLOCK_SLEW_MODE)
set functional_sdc $sdc_file
switch -- $mode {
    func { set mode_sdc $sdc_file }
    shift { set mode_sdc constraints/ire_shift.sdc }
    default { error "clock_slew: unknown mode $mode" }
}
set tag "clock_slew: $corner $mode"

# Stop on a time unit other than the kit's picoseconds, which the limits and
# readings are printed in
if {[sta::unit_scale time] != 1e-12} { error "clock_slew: the time unit is not 1 ps" }

# Read the sign-off's extraction where CLOCK_SLEW_PARASITICS names its
# folder, since it reads clock slews some picoseconds above the layout's own
set spef $layout/final_$corner.spef
if {[info exists ::env(CLOCK_SLEW_PARASITICS)] && $::env(CLOCK_SLEW_PARASITICS) ne ""} {
    set spef $::env(CLOCK_SLEW_PARASITICS)/[string toupper $corner].spef
}
if {![file exists $spef]} { error "clock_slew: no parasitics at $spef" }
puts "$tag: reading $layout/final.odb with $mode_sdc and $spef"

# Read the routed layout with its parasitics and propagated clocks
read_db $layout/final.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Limits that an SDC sets by set_max_transition -clock_path, one entry
# {value edges clock_names} a command. A value that is not a plain number
# stops the check rather than being skipped.
proc clock_path_limits {path} {
    set chan [open $path]
    set text [string map [list "\\\n" " "] [read $chan]]
    close $chan
    set limits {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![regexp {^set_max_transition\s+(.*)$} $line -> words]} continue
        if {![regexp {(^|\s)-clock_path(\s|$)} $words]} continue
        set edges {rise fall}
        if {[regexp {(^|\s)-rise(\s|$)} $words]} { set edges rise }
        if {[regexp {(^|\s)-fall(\s|$)} $words]} { set edges fall }
        regsub -all {(^|\s)-(clock_path|data_path|rise|fall)(?=\s|$)} $words " " rest
        if {![regexp {^\s*(\S+)\s+(\S.*?)\s*$} $rest -> value objects] || ![string is double -strict $value]} {
            error "clock_slew: can't read the limit of \"$line\" in $path"
        }
        set names {}
        foreach object [uplevel #0 [list subst $objects]] {
            if {[catch {get_name $object} name]} { set name $object }
            lappend names $name
        }
        if {![llength $names]} { error "clock_slew: \"$line\" in $path names no clock" }
        foreach name $names {
            if {![llength [get_clocks -quiet $name]]} {
                error "clock_slew: \"$line\" in $path names $name, which is no clock of the design"
            }
        }
        lappend limits [list $value $edges $names]
    }
    return $limits
}

# Take the limit from CLOCK_SLEW_LIMIT, else the mode's constraints, else the
# functional ones
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set value $::env(CLOCK_SLEW_LIMIT)
    if {![string is double -strict $value]} { error "clock_slew: CLOCK_SLEW_LIMIT=$value is not a number" }
    set limits [list [list $value {rise fall} [lmap clock [all_clocks] { get_name $clock }]]]
    set origin CLOCK_SLEW_LIMIT
} else {
    set limits [clock_path_limits $mode_sdc]
    set origin $mode_sdc
    if {![llength $limits] && $mode_sdc ne $functional_sdc} {
        set limits [clock_path_limits $functional_sdc]
        set origin $functional_sdc
    }
}
if {![llength $limits]} {
    puts "$tag: no set_max_transition -clock_path in [join [lsort -unique [list $mode_sdc $functional_sdc]] { or }], FAIL"
    exit 1
}
set limit_of {}
foreach entry $limits {
    lassign $entry value edges names
    foreach name $names {
        foreach edge $edges {
            if {![dict exists $limit_of $name $edge] || $value < [dict get $limit_of $name $edge]} {
                dict set limit_of $name $edge $value
            }
        }
    }
}
puts "$tag: limits in ps from $origin: $limit_of"

# Gather each clock's network, from its port through the tree buffers and
# gates to the register and macro clock pins
set network {}
foreach clock [all_clocks] {
    dict set network [get_name $clock] [get_property $clock sources]
}
set orphans 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts "$tag: clock network pin [get_full_name $pin] carries no clock"
        incr orphans
    }
    foreach clock $clocks {
        dict lappend network [get_name $clock] $pin
    }
}

# Check that the extraction covers every net of the network
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
}
set bare 0
dict for {name pins} $network {
    foreach pin $pins {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            # A driver whose net reaches no pin has no wire to extract
            set net [get_nets -quiet -of_objects $pin]
            if {[get_property $pin direction] eq "output" && $net ne "" && \
                    ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                puts "$tag: clock net of [get_full_name $pin] drives no pin, and has no slew to read"
                continue
            }
            puts "$tag: clock net of [get_full_name $pin] has no parasitics"
            incr bare
        }
    }
}

# Read the worst late slew of each pin and compare it with its clock's limit
set total 0
set unread 0
set unlimited 0
set over {}
set worst {}
dict for {name pins} $network {
    set clock_worst {}
    foreach pin $pins {
        incr total
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew] || $slew <= 0} {
                puts "$tag: no $edge slew at [get_full_name $pin] ($slew)"
                incr unread
                continue
            }
            if {![dict exists $limit_of $name $edge]} {
                incr unlimited
                continue
            }
            set limit [dict get $limit_of $name $edge]
            set reading [list [expr {$limit - $slew}] $slew $limit [get_full_name $pin] $name $edge]
            if {$slew > $limit} { lappend over $reading }
            if {![llength $clock_worst] || [lindex $reading 0] < [lindex $clock_worst 0]} { set clock_worst $reading }
        }
    }
    if {![llength $clock_worst]} {
        puts [format "%s: %-8s %6d pins, none limited" $tag $name [llength $pins]]
        continue
    }
    lassign $clock_worst -> slew limit pin
    puts [format "%s: %-8s %6d pins, worst %.1f ps at %s, limit %g ps" $tag $name [llength $pins] $slew $pin $limit]
    if {![llength $worst] || [lindex $clock_worst 0] < [lindex $worst 0]} { set worst $clock_worst }
}

# List the pins over their limit, the worst first
foreach reading [lrange [lsort -real -index 0 $over] 0 19] {
    lassign $reading -> slew limit pin name edge
    puts [format "%s: %s %s slew %.1f ps at %s is over %g ps" $tag $name $edge $slew $pin $limit]
}
if {[llength $over] > 20} { puts "$tag: [expr {[llength $over] - 20}] more over the limit" }

# Give the verdict
set verdict PASS
if {$total == 0 || ![llength $worst] || $unread || $orphans || $bare || [llength $over]} { set verdict FAIL }
if {[llength $worst]} {
    lassign $worst -> slew limit pin name edge
    set summary [format "worst %.1f ps (%s %s) at %s, limit %g ps" $slew $name $edge $pin $limit]
} else {
    set summary "no pin limited"
}
set over_pins [llength [lsort -unique [lmap reading $over { lindex $reading 3 }]]]
puts "$tag: $total pins read, $summary, $over_pins over, $unread slews unread, $unlimited unlimited, $verdict"
if {$verdict ne "PASS"} { exit 1 }
