# First engineering change on the routed layout

source $::env(PNR_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
set pnr_dir $::env(PNR_DIR)
set base_dir $::env(ECO1_BASE)
set step $::env(ECO1_STEP)

# Keep the release's hold margin of 10 ps inside the block on every end that
# the change reaches, so that the chip's flat timing finds the same room there
set hold_margin [expr {[info exists ::env(ECO1_HOLD_MARGIN)] ? $::env(ECO1_HOLD_MARGIN) : 10}]

# Time the layout as the routed repair of release 1.0 does
proc load_timing {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    source $::rc_file
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
    set_global_routing_layer_adjustment $::signal_layers 0.25
}

proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc missing_from {first second} {
    set result {}
    foreach item $first {
        if {[lsearch -exact $second $item] < 0} { lappend result $item }
    }
    return $result
}

proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets that carry the same value through buffers only
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [net_loads [lindex $copies $index]] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0 && [$output getSigType] ne "CLOCK"} {
                lappend copies $output
            }
        }
    }
    return $copies
}

# Distance from a point to the nearest pin of a net
proc net_reach {net point} {
    set best 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set best [expr {min($best, [distance [center $inst] $point])}]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { set best [expr {min($best, [distance [list $x $y] $point])}] }
    }
    return $best
}

proc nearest_net {nets point} {
    set best NULL
    set best_reach 1e18
    foreach net $nets {
        set reach [net_reach $net $point]
        if {$reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    return $best
}


# Free the fill around the given cells, legalize them with every cell of the
# list of cells locked, and put back the fill that they do not overlap
proc legalize {new_insts cells} {
    set block $::block
    set units [$block getDbUnitsPerMicron]
    set reach_x [expr {6 * $units}]
    set reach_y [expr {5 * 270}]
    set windows [dict create]
    foreach inst $new_insts {
        lassign [center $inst] x y
        for {set gx [expr {($x - $reach_x) / $reach_x}]} {$gx <= ($x + $reach_x) / $reach_x} {incr gx} {
            for {set gy [expr {($y - $reach_y) / $reach_y}]} {$gy <= ($y + $reach_y) / $reach_y} {incr gy} {
                dict lappend windows $gx,$gy [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] \
                    [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
            }
        }
    }
    set freed {}
    foreach filler [$block getInsts] {
        if {![string match FILLER* [[$filler getMaster] getName]]} continue
        set box [$filler getBBox]
        set key [expr {[$box xMin] / $reach_x}],[expr {[$box yMin] / $reach_y}]
        if {![dict exists $windows $key]} continue
        foreach window [dict get $windows $key] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend freed [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient]]
                odb::dbInst_destroy $filler
                break
            }
        }
    }
    puts "eco1: freed [llength $freed] fill cells around [llength $new_insts] new cells"

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set restored 0
    foreach item $freed {
        lassign $item name master_name location orient
        set inst [odb::dbInst_create $block [$::db findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        set box [$inst getBBox]
        set clear 1
        foreach other $new_insts {
            set other_box [$other getBBox]
            if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
                [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $inst setPlacementStatus PLACED
            incr restored
        } else {
            odb::dbInst_destroy $inst
        }
    }
    puts "eco1: put back $restored of [llength $freed] fill cells"
}

# Start from the released layout, or from the routed change for the repair
set start [expr {$step eq "layout" ? "$base_dir/final.odb" : "$pnr_dir/6c_routed.odb"}]
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
load_timing

# Note every cell's master and place, and open an incremental global route
# ahead of the edits
proc cell_places {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}
set released [cell_places]
puts "eco1: read $start, [dict size $released] cells"

if {$step eq "layout"} {
    global_route -start_incremental

    # Read the edits
    set cells {}
    set pins {}
    set reconnects {}
    set removals {}
    set counts {}
    set chan [open $::env(ECO1_PATCH)]
    while {[gets $chan line] >= 0} {
        set fields [split $line]
        switch -- [lindex $fields 0] {
            cell { lappend cells [lrange $fields 1 2] }
            pin { lappend pins [lrange $fields 1 end] }
            reconnect { lappend reconnects [lrange $fields 1 end] }
            remove { lappend removals [lindex $fields 1] }
            end { set counts [lrange $fields 1 3] }
            default { error "eco1: unknown line in the edits: $line" }
        }
    }
    close $chan
    if {$counts ne [list [llength $cells] [llength $reconnects] [llength $removals]]} {
        error "eco1: the edits are cut short ($counts)"
    }
    puts "eco1: [llength $cells] cells to add, [llength $reconnects] data pins to reconnect, [llength $removals] cells to remove"

    # Index the released cells and nets by their plain names
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [plain [$inst getName]] $inst
    }
    proc find_inst {name} {
        if {![dict exists $::insts $name]} { error "eco1: no cell $name in the layout" }
        dict get $::insts $name
    }
    proc find_net {name} {
        set net [$::block findNet [escaped $name]]
        if {$net eq "NULL"} { set net [$::block findNet $name] }
        if {$net eq "NULL"} { error "eco1: no net $name in the layout" }
        return $net
    }

    # Create the new nets, and find the released nets that the new cones read
    set new_nets [dict create]
    proc source_net {fields} {
        lassign $fields kind name pin
        switch -- $kind {
            net {
                if {![dict exists $::new_nets $name]} {
                    dict set ::new_nets $name [odb::dbNet_create $::block $name]
                }
                return [dict get $::new_nets $name]
            }
            register {
                set net [[[find_inst $name] findITerm $pin] getNet]
                if {$net eq "NULL"} { error "eco1: $name/$pin drives no net" }
                return $net
            }
            port {
                set net [[$::block findBTerm [escaped $name]] getNet]
                if {$net eq "NULL"} { error "eco1: port $name has no net" }
                return $net
            }
            routed { return [find_net $name] }
            clock { return clock }
        }
        error "eco1: unknown source $kind"
    }

    # Place each new cell first at the centroid of what it connects to, with
    # the released nets at their nearest buffered copy
    set changed_center {0 0}
    foreach item $reconnects {
        set point [center [find_inst [lindex $item 0]]]
        set changed_center [list [expr {[lindex $changed_center 0] + [lindex $point 0] / [llength $reconnects]}] \
            [expr {[lindex $changed_center 1] + [lindex $point 1] / [llength $reconnects]}]]
    }
    set spot [dict create]
    foreach item $cells {
        dict set spot [lindex $item 0] $changed_center
    }
    set links [dict create]
    set copies [dict create]
    foreach item $pins {
        lassign $item name pin
        set net [source_net [lrange $item 2 end]]
        dict lappend links $name [list $pin $net]
        if {$net ne "clock" && ![dict exists $new_nets [$net getName]] && ![dict exists $copies $net]} {
            dict set copies $net [buffered_copies $net]
        }
    }
    set anchors [dict create]
    foreach item $reconnects {
        lassign $item name pin
        set net [source_net [lrange $item 2 end]]
        dict lappend anchors [$net getName] [center [find_inst $name]]
    }
    set cell_nets [dict create]
    dict for {name items} $links {
        foreach item $items {
            lassign $item pin net
            if {$net ne "clock" && [dict exists $new_nets [$net getName]]} {
                dict lappend cell_nets [$net getName] $name
            }
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        dict for {name items} $links {
            set points {}
            foreach item $items {
                lassign $item pin net
                if {$net eq "clock"} continue
                set net_name [$net getName]
                if {[dict exists $new_nets $net_name]} {
                    foreach other [dict get $cell_nets $net_name] {
                        if {$other ne $name} { lappend points [dict get $spot $other] }
                    }
                    if {[dict exists $anchors $net_name]} {
                        lappend points {*}[dict get $anchors $net_name]
                    }
                } else {
                    set copy [nearest_net [dict get $copies $net] [dict get $spot $name]]
                    set driver [net_driver $copy]
                    if {$driver ne "NULL"} {
                        lappend points [center [$driver getInst]]
                    } else {
                        lassign [[lindex [$copy getBTerms] 0] getFirstPinLocation] ok x y
                        lappend points [list $x $y]
                    }
                }
            }
            if {[llength $points] == 0} { set points [list [dict get $spot $name]] }
            set sum_x 0
            set sum_y 0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
        set spot $next
    }

    # Find the ungated clk_core leaves: nets driven by a tree buffer that
    # clock flops, with only buffers up to the port
    proc ungated_root {net} {
        for {set depth 0} {$depth < 30} {incr depth} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} { return "" }
        }
        return ""
    }
    set clock_leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set flops 0
        foreach iterm [net_loads $net] {
            if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
        }
        if {$flops == 0} continue
        if {[ungated_root $net] eq "clk_core"} { lappend clock_leaves $net }
    }
    puts "eco1: [llength $clock_leaves] ungated clk_core leaves"
    set enable_leaves {}
    foreach net [$block getNets] {
        if {[string match scan_enable_leaf_net_* [$net getName]]} { lappend enable_leaves $net }
    }

    # Create the new cells at their spots and connect them
    foreach item $cells {
        lassign $item name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco1: no master $master_name" }
        set inst [odb::dbInst_create $block $master [escaped $name]]
        lassign [dict get $spot $name] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set insts $name $inst
    }
    set touched [dict create]
    set far_loads [dict create]
    set new_flops {}
    dict for {name items} $links {
        set inst [dict get $insts $name]
        foreach item $items {
            lassign $item pin net
            if {$net eq "clock"} {
                set net [nearest_net $clock_leaves [center $inst]]
                puts "eco1: $name takes its clock from [$net getName]"
                lappend new_flops $inst
            } elseif {![dict exists $new_nets [$net getName]]} {
                set net [nearest_net [dict get $copies $net] [center $inst]]
                dict lappend far_loads [$net getName] [$inst findITerm $pin]
            }
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] $net
        }
    }

    # Drive the new loads that lie far from a released net's driver through
    # a buffer beside that driver. A long new branch on a register's output
    # would otherwise slow the released paths that start there.
    set far_reach [expr {20 * $units}]
    set leaf_buffer [$db findMaster BUFx2_ASAP7_75t_L]
    set index 0
    dict for {name iterms} $far_loads {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set origin [center [$driver getInst]]
        set far {}
        foreach iterm $iterms {
            if {[distance [center [$iterm getInst]] $origin] > $far_reach} { lappend far $iterm }
        }
        if {[llength $far] == 0} continue
        set buffer [odb::dbInst_create $block $leaf_buffer eco1_leaf_$index]
        set output [odb::dbNet_create $block eco1_leaf_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        lassign $origin x y
        $buffer setLocation [expr {$x - [$leaf_buffer getWidth] / 2}] [expr {$y - [$leaf_buffer getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set insts eco1_leaf_$index $buffer
        lappend cells [list eco1_leaf_$index BUFx2_ASAP7_75t_L]
        dict set touched [$output getName] $output
        incr index
    }
    puts "eco1: $index buffers drive new loads far from released drivers"

    # Give each new flop the nearest scan enable leaf
    foreach inst $new_flops {
        set net [nearest_net $enable_leaves [center $inst]]
        [$inst findITerm SE] connect $net
        dict set touched [$net getName] $net
    }

    # Reconnect the changed registers' data pins
    set dead {}
    foreach item $reconnects {
        lassign $item name pin
        set iterm [[find_inst $name] findITerm $pin]
        lappend dead [[$iterm getNet] getName]
        $iterm disconnect
        set net [source_net [lrange $item 2 end]]
        $iterm connect $net
        dict set touched [$net getName] $net
    }

    # Sweep the cells that drive nothing any more. Registers, clock gates,
    # macros, taps and clock-tree cells are never swept.
    set swept {}
    while {[llength $dead]} {
        set dead [lassign $dead net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [net_loads $net]]} {
            dict set touched [$net getName] $net
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} { set busy 1 }
        }
        if {$busy} continue
        if {[is_flop $inst] || [$net getSigType] eq "CLOCK" || [$inst getPlacementStatus] ne "PLACED" ||
                [regexp {^(ICG|TAPCELL|fake)} [[$inst getMaster] getName]]} {
            error "eco1: [$inst getName] would be swept"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        lappend swept [plain [$inst getName]]
        dict unset insts [plain [$inst getName]]
        odb::dbInst_destroy $inst
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        lappend dead {*}$inputs
    }
    if {[lsort $swept] ne [lsort $removals]} {
        puts "eco1: swept only: [lsort [missing_from $swept $removals]]"
        puts "eco1: listed only: [lsort [missing_from $removals $swept]]"
        error "eco1: the sweep removed [llength $swept] cells, the difference lists [llength $removals]"
    }
    puts "eco1: swept [llength $swept] cells, as the difference lists"

    # Insert the new flops into the clk_core chain link that passes
    # nearest to them, in their order along that link
    set sum_x 0
    set sum_y 0
    foreach inst $new_flops {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
    set chains {}
    set chan [open $base_dir/scan_chains_cts.txt]
    while {[gets $chan line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            lappend chains [list [lindex $line 1] [lindex $line 2] {}]
        } else {
            lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
        }
    }
    close $chan
    set best {}
    set best_cost 1e18
    foreach chain $chains {
        lassign $chain number domain members
        if {$domain ne "clk_core"} continue
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set a [center [find_inst [plain [lindex $members $index]]]]
            set b [center [find_inst [plain [lindex $members [expr {$index + 1}]]]]]
            set cost [expr {[distance $a $middle] + [distance $middle $b] - [distance $a $b]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $number $index]
            }
        }
    }
    lassign $best chain_number link
    set chain_index [lsearch -index 0 $chains $chain_number]
    set members [lindex $chains $chain_index 2]
    set from [find_inst [plain [lindex $members $link]]]
    set to [find_inst [plain [lindex $members [expr {$link + 1}]]]]
    lassign [center $from] ax ay
    lassign [center $to] bx by
    set ordered {}
    foreach inst $new_flops {
        lassign [center $inst] x y
        lappend ordered [list [expr {($x - $ax) * ($bx - $ax) + ($y - $ay) * ($by - $ay)}] $inst]
    }
    set ordered [lsort -real -index 0 $ordered]
    set scan_in [$to findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    dict set touched [$net getName] $net
    set inserted {}
    foreach item $ordered {
        set inst [lindex $item 1]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend inserted [$inst getName]
    }
    $scan_in connect $net
    set members [linsert $members [expr {$link + 1}] {*}$inserted]
    lset chains $chain_index 2 $members
    set chan [open $pnr_dir/scan_chains_cts.txt w]
    foreach chain $chains {
        lassign $chain number domain names
        puts $chan "chain $number $domain [llength $names]"
        foreach name $names { puts $chan "  $name" }
    }
    close $chan
    set inverters 0
    puts [format "eco1: chain %d gains %d flops between %s and %s, %d long, parity %s" $chain_number \
        [llength $inserted] [$from getName] [$to getName] [llength $members] \
        [expr {[llength $members] % 2 ? "odd (inverting)" : "even (not inverting)"}]]
    write_db $pnr_dir/6a_netlist.odb

    # Free the fill around each new cell, legalize the new cells with every
    # released cell locked, and put back the fill that nothing overlaps
    set new_insts {}
    foreach item $cells { lappend new_insts [dict get $insts [lindex $item 0]] }
    legalize $new_insts $released

    # No released cell may have moved
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released $name] && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
            puts "eco1: FAIL $name moved"
            incr moved
        }
    }
    if {$moved} { error "eco1: $moved released cells moved" }
    foreach inst $new_insts {
        lassign [$inst getLocation] x y
        puts [format "eco1: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    write_db $pnr_dir/6b_placed.odb

    # Route the touched nets again
    set touched [add_signal_nets $touched $new_insts]
    remove_wires [dict values $touched]
    set chan [open $pnr_dir/touched_nets.txt w]
    puts $chan [join [lsort [dict keys $touched]] \n]
    close $chan
    puts "eco1: routing [dict size $touched] nets again"
    global_route -end_incremental
    if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global"} {
        estimate_parasitics -global_routing
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 3 -format end
        report_checks -path_delay min -corner ff -group_path_count 3 -format end
        set ends {}
        foreach item $reconnects { lappend ends [get_pins [escaped [lindex $item 0]]/D] }
        foreach inst $new_flops { lappend ends [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI] }
        report_checks -path_delay max -to $ends -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -corner ff -to $ends -group_path_count 20 -endpoint_path_count 1 -format end
        puts "eco1: stopped after the global route"
        exit 0
    }
    detailed_route -output_drc $pnr_dir/reports/6c_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    write_db $pnr_dir/6c_routed.odb
} else {

    # Note the worst setup at SS, hold at FF and the limit violations on the
    # extracted layout
    proc misses {} {
        extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        set limits [regexp -all -line {VIOLATED} $text]
        puts [format "eco1: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
        list $setup $hold $limits
    }

    # The ends that the change reaches: the changed and new registers, the
    # flop behind the new chain links and the pins of new cells
    set reached [dict create]
    set chan [open $pnr_dir/touched_nets.txt]
    set touched [split [string trim [read $chan]] \n]
    close $chan
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_flop $inst] || [string match fake* [[$inst getMaster] getName]]} {
                dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    puts "eco1: the change reaches [dict size $reached] register pins"

    # Give each end that the change reaches the hold margin, and each other
    # end that now misses hold a buffer too, in up to three rounds
    for {set round 1} {$round <= 3} {incr round} {
        lassign [misses] setup hold limits
        set short {}
        foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {$slack < 0 || [dict exists $reached [escaped [plain $name]]] || [dict exists $reached $name]} {
                lappend short $pin
                puts [format "eco1: hold round %d, %s at %.1f ps" $round $name $slack]
            }
        }
        if {[llength $short] == 0} break
        set cells [cell_places]
        global_route -start_incremental
        set index 0
        foreach pin $short {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -buffer_name hold_eco1_${round}_$index -net_name hold_eco1_${round}_$index
            incr index
        }
        set buffers {}
        foreach inst [$block getInsts] {
            if {![dict exists $cells [$inst getName]]} { lappend buffers $inst }
        }
        legalize $buffers $cells
        set nets [add_signal_nets [dict create] $buffers]
        remove_wires [dict values $nets]
        puts "eco1: hold round $round adds [llength $buffers] buffers, routing [dict size $nets] nets again"
        global_route -end_incremental
        detailed_route -output_drc $pnr_dir/reports/6_eco1_drc_hold_$round.rpt \
            -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    }
    lassign [misses] setup hold limits

    # Report the least hold slack at FF over the ends that the change reaches
    set least ""
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 50] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $reached [escaped [plain $name]]] && ![dict exists $reached $name]} continue
        set slack [get_property $path slack]
        if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $name] }
    }
    if {$least eq ""} {
        puts "eco1: every end that the change reaches has over 50 ps of hold slack at FF"
    } else {
        puts [format "eco1: least hold slack at FF over the reached ends %.1f ps, at %s" {*}$least]
    }

    # Stop where a path that the change reaches misses setup at SS, since a
    # setup repair would resize released cells
    set late {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $reached [escaped [plain $name]]] || [dict exists $reached $name]} { lappend late $name }
    }
    if {[llength $late]} { error "eco1: [llength $late] ends that the change reaches miss setup: [lrange $late 0 4]" }
    if {$limits > 0} { error "eco1: $limits slew, capacitance or fanout violations" }

    # Fill the empty sites, which the layout checks expect
    filler_placement -prefix eco1_fill_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement

    # Report
    report_repair
    report_design_area
    write_db $pnr_dir/6_eco.odb
}
