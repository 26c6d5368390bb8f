# Routed timing repair

source $::env(PNR_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/5_route.odb
set ::clock_tree_built 1

# Extract ahead of the constraints where the settings ask for it. Their port
# budgets count from the register nearest the mean clock arrival, and
# without wires that choice can fall several picoseconds from the mean that
# sign-off measures on the extracted layout.
if {[info exists eco_extract_first] && $eco_extract_first} {
    source $rc_file
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free scan_en, so that hold repair also covers the shift paths between the
# flops of a chain. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# Extract the routed layout, and note its worst setup and hold slack and
# its count of slew, capacitance and fanout violations
proc misses {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limits [regexp -all -line {VIOLATED} $text]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
    list $setup $hold $limits
}

# Note every cell's master and place, take the fillers off and open an
# incremental global route, ahead of the edits of a round
proc open_round {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    return $cells
}

# Legalize and route again what the edits of a round changed
proc close_round {cells label} {
    set block $::block

    # Legalize with the unchanged cells locked, so that only new and resized
    # cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Take the wires off every net that reaches a new, resized or moved cell
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        lappend changed $inst
    }
    set touched [add_signal_nets [dict create] $changed]
    remove_wires [dict values $touched]
    puts "eco: routing [dict size $touched] nets again"
    global_route -end_incremental
    detailed_route -output_drc $::pnr_dir/reports/6_eco_drc_$label.rpt \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Hold margin at the input ports. A port's data comes from a neighbour
# whose clock and wires this block's timing does not see, so each path from
# an input port keeps port_hold_margin ps of hold slack at the fast corner
# on top of the constraints' uncertainty; the paths inside the block keep
# the repair's margin. One buffer goes in front of each endpoint under the
# margin, in up to three rounds. Their names begin with hold, as the
# repair's do, so that the hold-buffer share counts them.
if {![info exists port_hold_margin]} { set port_hold_margin 12 }
set port_buffer BUFx2_ASAP7_75t_L
for {set port_round 1} {$port_round <= 3} {incr port_round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set short [find_timing_paths -path_delay min -from [all_inputs] -corner ff \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_hold_margin]
    puts [format "eco: port round %d, %d endpoints under %d ps of hold" \
        $port_round [llength $short] $port_hold_margin]
    if {[llength $short] == 0} break
    set cells [open_round]
    set index 0
    foreach path $short {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_property $path endpoint] \
            -buffer_name hold_port_${port_round}_$index -net_name hold_port_${port_round}_$index
        incr index
    }
    close_round $cells port_$port_round
}

# Recover power on the extracted layout where the settings ask: cells with
# setup slack to spare take a flavor of lower leakage or a smaller size,
# keeping the setup margin at the slow corner. No buffer goes in or out, so
# the hold buffers stay; hold only gains where a data path slows, the clock
# tree stays as built, and the rounds below repair any miss. The changed
# cells are legalized and routed again as a round's edits.
if {[info exists eco_recover_power]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set cells [open_round]

    # Give the SLVT cells the slack first, with every other cell held, since
    # an SLVT cell leaks most and the pass over all cells spends the slack
    # on whatever it meets first
    set held {}
    foreach inst [$block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        lappend held $inst
        $inst setDoNotTouch 1
    }
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin \
        -skip_cell_moves -skip_buffering -skip_buffer_removal -skip_gate_cloning
    foreach inst $held { $inst setDoNotTouch 0 }

    repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin \
        -skip_cell_moves -skip_buffering -skip_buffer_removal -skip_gate_cloning
    set flavors 0
    set sizes 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        set before [lindex [dict get $cells $name] 0]
        set after [[$inst getMaster] getName]
        if {$after eq $before} continue
        if {[regsub {_ASAP7_75t_.*} $after {}] eq [regsub {_ASAP7_75t_.*} $before {}]} { incr flavors } else { incr sizes }
    }
    puts "eco: power recovery gave $flavors cells another flavor and $sizes another size"
    close_round $cells power
}

# Choose each logic cell's threshold voltage by its slack where the
# settings ask: SLVT cells take LVT, then LVT cells take RVT, wherever the
# setup margin at the slow corner holds. Only the implant layers differ
# between flavors, so places and wires stay. Registers, clock gates and the
# clock tree keep theirs, so hold can only gain. A step swaps the cells
# above a slack threshold, then swaps back those of its own that the margin
# no longer covers, until the worst slack is above the margin again.
proc flavor_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_flavors {from to margin} {
    set candidates {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master] || [$inst isDoNotTouch]} continue
        if {[regexp {^(SDF|DFF|ICG|ASYNC|DHL|DLL|TIE|FILLER|TAPCELL|DECAP)} $master]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        lappend candidates [list $inst [regsub "_$from\$" $master "_$to"]]
    }
    set swapped 0
    foreach threshold {80 50 35 25 18 12 8} {
        set step {}
        foreach item $candidates {
            lassign $item inst target
            if {[string match *_$to [[$inst getMaster] getName]]} continue
            if {[flavor_slack $inst] < $margin + $threshold} continue
            lappend step [list $inst [[$inst getMaster] getName]]
            $inst swapMaster [[ord::get_db] findMaster $target]
        }
        set undone 0
        while {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
            set back 0
            foreach item $step {
                lassign $item inst master
                if {[string match *_$from [[$inst getMaster] getName]]} continue
                if {[flavor_slack $inst] < $margin} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    incr back
                }
            }
            incr undone $back
            if {$back == 0} break
        }
        incr swapped [expr {[llength $step] - $undone}]
    }
    puts [format "eco: %d %s cells took %s, setup %.1f ps" $swapped $from $to \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

if {[info exists eco_flavor_margin]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    swap_flavors SL L $eco_flavor_margin
    swap_flavors L R $eco_flavor_margin
}

# Repair in rounds until the extracted layout misses nothing, three at most,
# with only the repairs that a miss calls for
set round 0
lassign [misses] setup hold limits
while {($setup < 0 || $hold < 0 || $limits > 0) && $round < 3} {
    incr round
    puts "eco: round $round"
    set cells [open_round]
    if {$limits > 0} { repair_design }
    if {$setup < 0} { repair_timing -setup -setup_margin 2 -few_cells }
    if {$hold < 0} { repair_timing -hold -hold_margin 2 }
    close_round $cells $round
    lassign [misses] setup hold limits
}

# Fill the rows, which the layout checks expect
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Report
report_repair
report_clock_skew
report_design_area

write_db $pnr_dir/6_eco.odb
