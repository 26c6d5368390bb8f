# Hand-off constraints

lassign $argv variant sdc_file procedures_file out_file
set references_files [lrange $argv 4 end]
if {$variant ni {handoff zero undriven} || ![llength $references_files]} {
    puts stderr "usage: tclsh handoff_sdc.tcl handoff|zero|undriven SDC SIGNOFF_SDC_TCL OUT REFERENCES..."
    exit 2
}
set zero_ports [expr {$variant ne "handoff"}]

# Read the references that the timing sessions resolved, one line a clock
# and session: CLOCK CORNERS PIN {CORNER MEAN LATENCY ...}. The pin of the
# session with both corners is the one written, and each corner's session
# alone names the pin that the project's constraints take there.
set references {}
set alone {}
foreach file $references_files {
    set chan [open $file]
    foreach line [split [read $chan] \n] {
        if {[string trim $line] eq ""} continue
        if {![string is list $line] || [llength $line] != 4} {
            error "handoff_sdc: unreadable line in $file: $line"
        }
        lassign $line clock corners pin figures
        if {[llength $corners] > 1} {
            dict set references $clock [list $pin $figures]
        } else {
            dict set alone $clock $corners $pin
        }
    }
    close $chan
}
if {![dict size $references]} {
    error "handoff_sdc: no session with both corners in $references_files"
}

# Stop where no register lies near the mean at both corners, since one pin
# then can't stand for both
set offset_limit 1.0
dict for {clock entry} $references {
    foreach {corner mean latency} [lindex $entry 1] {
        if {![dict exists $alone $clock $corner]} {
            error "handoff_sdc: no session of $corner alone for $clock"
        }
        if {abs($latency - $mean) > $offset_limit} {
            error "handoff_sdc: the $clock reference is [format %.2f [expr {$latency - $mean}]] ps off the mean at $corner"
        }
    }
}

set output {}
set used_clocks {}

proc emit {line} { lappend ::output $line }

# Spell an argument as the SDC needs it: objects as written, other words
# braced where Tcl would read them otherwise
proc spell {word} {
    if {[string match {\[*\]} $word]} { return $word }
    if {$word ne "" && [string is list $word] && [llength $word] == 1 && ![regexp {[\[\]$\\;"{}]} $word]} {
        return $word
    }
    return "{$word}"
}

proc write_command {name words} {
    emit [join [concat [list $name] [lmap word $words { spell $word }]] " "]
}

# Take a port delay down to 0 against the clock's edge, for the model's view
proc zero_delay {words} {
    set kept {}
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -reference_pin { incr i }
            -clock { lappend kept $word [lindex $words [incr i]] }
            default {
                if {[string match -* $word]} {
                    lappend kept $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {[llength $positional] != 2} { error "handoff_sdc: unexpected port delay: $words" }
    concat $kept [list 0 [lindex $positional 1]]
}

# Objects
set sandbox [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    interp alias $sandbox $command {} apply {{command args} {
        if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
            error "handoff_sdc: $command with options is not copied: $args"
        }
        return "\[$command {[lindex $args 0]}\]"
    }} $command
}
foreach command {all_inputs all_outputs all_clocks} {
    interp alias $sandbox $command {} apply {{command args} {
        if {[llength $args]} { error "handoff_sdc: $command with options is not copied: $args" }
        return "\[$command\]"
    }} $command
}

# Constraints, written as they are called
foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout
    set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_units
} {
    interp alias $sandbox $command {} apply {{command args} { write_command $command $args }} $command
}
interp alias $sandbox set_driving_cell {} apply {{args} {
    if {$::variant ne "undriven"} { write_command set_driving_cell $args }
}}
foreach command {set_input_delay set_output_delay} {
    interp alias $sandbox $command {} apply {{command args} {
        if {$::zero_ports} { set args [zero_delay $args] }
        write_command $command $args
    }} $command
}

# Port references. The sign-off command's procedures are not read, and
# at_mean_arrival gives the resolved pin instead. They would also propagate
# the clocks, so that is written out where they are sourced.
interp alias $sandbox source {} apply {{file} {
    if {[file normalize $file] ne [file normalize $::procedures_file]} {
        error "handoff_sdc: the constraints source $file, which the hand-off can't copy"
    }
    if {$::zero_ports} {
        emit "# Every port delay counts from its clock's edge at the port, with a"
        emit "# budget of 0, as a timing model of the block counts them."
    } else {
        emit "#"
        emit "# Each clock's budgets count from the register below, the one nearest the"
        emit "# mean at SS and FF together in the routed layout. Latencies are midway"
        emit "# between early and late, in ps. At one corner alone the project's"
        emit "# constraints take the register named last, of nearly the same latency."
        foreach clock [lsort [dict keys $::references]] {
            lassign [dict get $::references $clock] pin figures
            emit "#"
            emit "#   $clock $pin"
            foreach {corner mean latency} $figures {
                emit [format "#     %s mean %.2f, this pin %.2f (%+.2f), alone %s" [string toupper $corner] \
                    $mean $latency [expr {$latency - $mean}] [dict get $::alone $clock $corner]]
            }
        }
    }
    emit ""
    emit "# Clocks are propagated, since the layout has its trees"
    emit "set_propagated_clock \[all_clocks\]"
}}
interp alias $sandbox at_mean_arrival {} apply {{clock} {
    if {![dict exists $::references $clock]} { error "handoff_sdc: no resolved reference for $clock" }
    dict set ::used_clocks $clock 1
    if {$::zero_ports} { return [list -clock $clock] }
    list -clock $clock -reference_pin "\[get_pins {[lindex [dict get $::references $clock] 0]}\]"
}}
interp alias $sandbox mean_clock_arrival {} apply {{args} {
    error "handoff_sdc: mean_clock_arrival gives a number that the hand-off can't resolve"
}}

# Run each command of the project's constraints in the sandbox, where the
# constraint commands write themselves out with their objects spelled as in
# the file, and copy the comments where they stand
set chan [open $sdc_file]
set lines [split [read $chan] \n]
close $chan
set pending ""
set number 0
foreach line $lines {
    incr number
    if {$pending eq ""} {
        if {$number == 1 && [string match #* $line]} {
            emit "$line, hand-off constraints"
            continue
        }
        if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} {
            emit $line
            continue
        }
    }
    append pending $line \n
    if {![info complete $pending]} continue
    if {[catch {interp eval $sandbox $pending} message]} {
        puts stderr "handoff_sdc: $sdc_file line $number: $message"
        exit 1
    }
    set pending ""
}
if {$pending ne ""} {
    puts stderr "handoff_sdc: $sdc_file ends inside a command"
    exit 1
}
foreach clock [dict keys $references] {
    if {![dict exists $used_clocks $clock]} {
        puts stderr "handoff_sdc: $clock has a reference that no port delay uses"
        exit 1
    }
}

while {[llength $output] && [string trim [lindex $output end]] eq ""} {
    set output [lrange $output 0 end-1]
}
set chan [open $out_file w]
puts $chan [join $output \n]
close $chan
puts "handoff_sdc: wrote $out_file from $sdc_file"
