# Second engineering change in metal

source $::env(PNR_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
set pnr_dir $::env(PNR_DIR)
set base_dir $::env(ECO2_BASE)
set step $::env(ECO2_STEP)

proc plain {name} {
    string map {\\ {}} $name
}

proc read_lines {path} {
    set chan [open $path]
    set lines [split [string trim [read $chan]] \n]
    close $chan
    return $lines
}

proc read_views {def} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def
}

if {$step eq "connect"} {
    read_db $base_dir/final.odb
    set block [ord::get_db_block]

    # Join each listed pin to its net, creating the change's own nets
    set touched [dict create]
    set count 0
    foreach line [read_lines $::env(ECO2_CONNECTIONS)] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco2: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "eco2: no pin $pin_name on $inst_name" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco2_* $net_name]} { error "eco2: no released net $net_name" }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        # Spares and their ties are kept from the optimizer, so free them
        # for the edit alone
        set old [$iterm getNet]
        set kept {}
        foreach object [list $inst $old $net] {
            if {$object ne "NULL"} {
                lappend kept $object [$object isDoNotTouch]
                $object setDoNotTouch 0
            }
        }
        if {$old ne "NULL"} {
            if {[$old isSpecial]} { error "eco2: $inst_name/$pin_name is on supply net [$old getName]" }
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        foreach {object flag} $kept { $object setDoNotTouch $flag }
        dict set touched $net_name $net
        incr count
    }
    puts "eco2: joined $count pins, touching [dict size $touched] nets"

    # Every net that the change touches must still have one driver and a load
    foreach net [dict values $touched] {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
        }
        if {$drivers != 1 || $loads == 0} {
            error "eco2: net [$net getName] has $drivers drivers and $loads loads"
        }
    }

    # Link the cause flops into the chain whose link they now take, in
    # the order of their scan inputs
    set chains {}
    foreach line [read_lines $base_dir/scan_chains_cts.txt] {
        if {[lindex $line 0] eq "chain"} {
            lappend chains [list [lindex $line 1] [lindex $line 2] {}]
        } else {
            lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
        }
    }
    set linked 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set members [lindex $chains $index 2]
        for {set link 0} {$link < [llength $members] - 1} {incr link} {
            set from [$block findInst [plain [lindex $members $link]]]
            set to [$block findInst [plain [lindex $members [expr {$link + 1}]]]]
            set net [[$from findITerm QN] getNet]
            set inserted {}
            while {[llength $inserted] < 8} {
                set next ""
                foreach iterm [$net getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI" && [string match spare_* [[$iterm getInst] getName]]} {
                        set next [$iterm getInst]
                    }
                }
                if {$next eq ""} break
                lappend inserted [$next getName]
                set net [[$next findITerm QN] getNet]
            }
            if {[llength $inserted] == 0} continue
            if {[[$to findITerm SI] getNet] ne $net} {
                error "eco2: the flops after [$from getName] do not lead to [$to getName]"
            }
            set members [linsert $members [expr {$link + 1}] {*}$inserted]
            lset chains $index 2 $members
            incr linked [llength $inserted]
            puts [format "eco2: chain %d gains %s between %s and %s, %d long" [lindex $chains $index 0] \
                [join $inserted {, }] [$from getName] [$to getName] [llength $members]]
            break
        }
    }
    set chan [open $pnr_dir/scan_chains_cts.txt w]
    foreach chain $chains {
        lassign $chain number domain names
        puts $chan "chain $number $domain [llength $names]"
        foreach name $names { puts $chan "  $name" }
    }
    close $chan
    puts "eco2: $linked flops linked into the scan chains"

    # Take the wires off the touched nets, which the router draws again
    remove_wires [dict values $touched]
    set chan [open $pnr_dir/touched_nets.txt w]
    puts $chan [join [lsort [dict keys $touched]] \n]
    close $chan
    write_db $pnr_dir/6a_netlist.odb
    write_def $pnr_dir/6a_netlist.def

} elseif {$step eq "route"} {

    # Route the touched nets in a scratch copy in which every other net is
    # held as fixed special wiring, since the router otherwise moves
    # neighbouring wires and the clock trunks
    read_views $pnr_dir/6a_netlist.def
    set block [ord::get_db_block]
    set touched [dict create]
    foreach name [read_lines $pnr_dir/touched_nets.txt] { dict set touched $name 1 }
    set held 0
    set shapes 0
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net FIXED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        $net setWireType FIXED
        incr held
    }
    puts "eco2: holding $held nets as $shapes fixed shapes"

    # Keep the change's wires on M2 to M4, so that it costs the masks of
    # V1 to M4 alone
    set_routing_layers -signal M2-M4
    set_global_routing_layer_adjustment M2-M4 0.25
    global_route -congestion_report_file $pnr_dir/reports/6b_congestion.rpt -verbose
    detailed_route -output_drc $pnr_dir/reports/6b_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
    write_def $pnr_dir/6b_scratch.def

} elseif {$step eq "paths"} {

    # Time the change's paths in one mode. On the joined netlist, the
    # released nets carry release 1.3's extraction and the touched ones a
    # placement estimate; on the routed layout, everything is extracted.
    set mode $::env(ECO2_MODE)
    if {[string match *.odb $::env(ECO2_LAYOUT)]} {
        read_db $::env(ECO2_LAYOUT)
    } else {
        read_views $::env(ECO2_LAYOUT)
    }
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $sdc_file : "constraints/ire_shift.sdc"}]
    set_propagated_clock [all_clocks]
    source $rc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::env(ECO2_SPEF_SS)]} {
        estimate_parasitics -placement
        read_spef -corner ss $::env(ECO2_SPEF_SS)
        read_spef -corner ff $::env(ECO2_SPEF_FF)
        report_parasitic_annotation -report_unannotated
    } else {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }

    # Ends of the new paths: the cause flops, the read data bits and the
    # flop after the new chain link, then the released ends of the nets
    # that the change taps
    set ends {}
    set taps {}
    foreach line [read_lines $::env(ECO2_CONNECTIONS)] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $pin_name in {D SI}} {
            lappend ends "$inst_name/$pin_name"
        }
        if {![string match eco2_* $net_name]} { dict set taps $net_name 1 }
    }
    set margin [expr {[info exists ::env(ECO2_HOLD_MARGIN)] ? $::env(ECO2_HOLD_MARGIN) : ""}]
    set short {}
    set chan [open $::env(ECO2_PATHS) w]
    foreach corner {ss ff} {
        foreach kind {max min} {
            foreach end $ends {
                set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to [get_pins [string map {[ \\[ ] \\]} $end]]] 0]
                if {$path eq ""} {
                    puts $chan [format "%-42s %-5s %s %s untimed" $end $mode $corner $kind]
                    continue
                }
                set slack [get_property $path slack]
                puts $chan [format "%-42s %-5s %s %s %8.1f from %s" $end $mode $corner $kind \
                    $slack [get_full_name [get_property $path startpoint]]]
                if {$margin ne "" && ($slack < 0 || ($kind eq "min" && $corner eq "ff" && $slack < $margin))} {
                    lappend short [format "%s %s %s %.1f ps" $end $corner $kind $slack]
                }
            }
            foreach net [lsort [dict keys $taps]] {
                set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through [get_nets [string map {[ \\[ ] \\]} $net]]] 0]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                puts $chan [format "%-42s %-5s %s %s %8.1f at %s" "through $net" $mode $corner $kind \
                    $slack [get_full_name [get_property $path endpoint]]]
                if {$margin ne "" && $slack < 0} {
                    lappend short [format "through %s %s %s %.1f ps" $net $corner $kind $slack]
                }
            }
        }
    }
    close $chan
    puts "eco2: wrote $::env(ECO2_PATHS)"
    if {[llength $short]} {
        error "eco2: FAIL [llength $short] paths of the change under 0 ps, or under $margin ps of hold at FF: [lrange $short 0 4]"
    }
    if {$margin ne ""} {
        puts "eco2: PASS every path of the change in $mode mode meets setup and hold, with $margin ps of hold at FF"
    }

} elseif {$step eq "check"} {

    # Read the spliced layout, time it in the functional mode on its
    # extraction, and keep it as the change's database
    read_views [expr {[info exists ::env(ECO2_ROUTED)] ? $::env(ECO2_ROUTED) : "$pnr_dir/6c_routed.def"}]
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    source $rc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

    # Every touched net must be routed and carry the extraction
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach name [read_lines $pnr_dir/touched_nets.txt] {
        set net [$block findNet $name]
        set driver [net_driver $net]
        set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {[$net getWire] eq "NULL" || [string first " $pin\n" "$text\n"] >= 0} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "eco2: FAIL [llength $missing] touched nets without wires or parasitics: [lrange $missing 0 4]"
    }
    report_repair
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco2: func mode, worst setup %.1f ps and hold %.1f ps over both corners" $setup $hold]
    if {$setup < 0 || $hold < 0} { error "eco2: FAIL the changed layout misses timing in func mode" }
    write_db $pnr_dir/6_eco.odb
} else {
    error "eco2: unknown step $step"
}
