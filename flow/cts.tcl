# Clock trees

source $::env(PNR_SETTINGS)
source flow/skew_schedule.tcl
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/3_place.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Price clock wires on M5, where the trunks will be routed
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree. The builder would otherwise put
# them on a macro tree of their own, far from the registers' latency.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isClocked]} continue
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "cts: took [llength $macro_pins] macro clock pins off the tree"

# Build one tree a clock
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 40
report_cts

# Time the ports from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free scan_en, so that hold repair also covers the shift paths between the
# flops of a chain. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc cluster_latency {pins} {
    mean [lmap pin $pins { pin_latency $pin clk_core ss }]
}

# Nets of the clk_core tree, with the latency at their drivers at ss and
# their places. Branches behind clock gates and the macros' own buffers are
# left out.
proc tree_nets {} {
    set found {}
    set queue [list [get_nets clk_core]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {![string match BUF* [get_property $inst ref_name]]} continue
            if {[string match macro_* [get_full_name $inst]]} continue
            set out [get_pins -of_objects $inst -filter "direction == output"]
            set tree_net [get_nets -of_objects $out]
            lappend queue $tree_net
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
            lappend found [list $tree_net [pin_latency $out clk_core ss] $x $y]
        }
    }
    return $found
}

# Give a buffer the size that brings its pins nearest the target latency at ss
proc best_size {buffer pins target sizes} {
    set best {}
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set latency [cluster_latency $pins]
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} {
            set best [list $size $latency]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_L]
    return $best
}

# Hang a trunk on the tree net, and give it the size, that bring its pins
# nearest the target latency at ss. The trunk's own stage is read where it
# hangs now, first on the root buffer's net, and the four nets that should
# then land closest are tried.
proc tune_trunk {trunk pins target} {
    global units
    set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    set input [$trunk findITerm A]
    lassign [$input getAvgXY] ok tx ty
    set candidates [tree_nets]
    if {[$input getNet] eq "NULL"} { $input connect [sta::sta_to_db_net [lindex $candidates 0 0]] }
    set present [$input getNet]
    estimate_parasitics -placement
    set stage [cluster_latency $pins]
    foreach candidate $candidates {
        lassign $candidate net latency
        if {[sta::sta_to_db_net $net] eq $present} { set stage [expr {$stage - $latency}] }
    }
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net latency x y
        set distance [expr {hypot($x - $tx, $y - $ty) / $units}]
        lappend ranked [list [expr {abs($latency + $stage - $target) + 0.1 * $distance}] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
        set net [sta::sta_to_db_net [lindex $candidate 1]]
        $input disconnect
        $input connect $net
        lassign [best_size $trunk $pins $target $sizes] size latency
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 2] - $target)} {
            set best [list $net $size $latency]
        }
    }
    lassign $best net size latency
    $input disconnect
    $input connect $net
    $trunk swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    return [list [$net getName] $size $latency]
}

# Place a clock buffer amid the input pins that it drives
proc add_buffer {name loads} {
    set block [ord::get_db_block]
    set sx 0
    set sy 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads { $iterm connect $net }
    return $buffer
}

# Give each scheduled macro its own buffer beside its clock pins. The two
# pins of a macro load 50 fF, which one BUFx12f drives within the slew limit.
set schedule [read_schedule]
foreach entry $schedule {
    lassign $entry group pattern
    set buffers($group) {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match $pattern [get_full_name [sta::db_to_sta_inst $inst]]]} continue
        set iterms {}
        foreach iterm $macro_pins {
            if {[$iterm getInst] eq $inst} { lappend iterms $iterm }
        }
        set buffer [add_buffer macro_clock_[$inst getId] $iterms]
        lappend buffers($group) [list $buffer [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]]
    }
}

# Join the buffers of up to four neighbouring macros of a group under one
# trunk buffer. Each macro then sits two stages below the tree net that its
# trunk taps.
set trunks {}
foreach entry $schedule {
    lassign $entry group pattern offset_ss
    set free $buffers($group)
    while {[llength $free]} {
        lassign [[[lindex $free 0 0] findITerm A] getAvgXY] ok x0 y0
        set members {}
        set rest {}
        foreach item $free {
            lassign [[[lindex $item 0] findITerm A] getAvgXY] ok x y
            if {[llength $members] < 4 && hypot($x - $x0, $y - $y0) < 45 * $units} {
                lappend members $item
            } else {
                lappend rest $item
            }
        }
        set free $rest
        set trunk [add_buffer macro_trunk_[llength $trunks] [lmap item $members { [lindex $item 0] findITerm A }]]
        lappend trunks [list $trunk [concat {*}[lmap item $members { lindex $item 1 }]] $offset_ss $group]
    }
}
global_connect
detailed_placement

# Tune each trunk for its pins, in three rounds, since each tap moves the
# mean a little
foreach round {1 2 3} {
    set mean_ss [mean [register_latencies clk_core ss]]
    puts [format "cts: round %d, registers at %.1f ps mean at ss" $round $mean_ss]
    foreach trunk $trunks {
        lassign $trunk buffer pins offset group
        lassign [tune_trunk $buffer $pins [expr {$mean_ss - $offset}]] net size latency
        puts [format "cts: %s %s (%s, %d pins) on %s at %.1f ps, %.1f ps early" $group \
            [$buffer getName] $size [llength $pins] $net $latency [expr {$mean_ss - $latency}]]
    }
}

# Size each macro's own buffer to bring its pins nearer the target
foreach entry $schedule {
    lassign $entry group pattern offset_ss
    foreach item $buffers($group) {
        lassign $item buffer pins
        set target [expr {$mean_ss - $offset_ss}]
        lassign [best_size $buffer $pins $target {BUFx8 BUFx10 BUFx12f BUFx16f}] size latency
        puts [format "cts: %s %s (%s) at %.1f ps, %.1f ps early" $group [$buffer getName] \
            $size $latency [expr {$mean_ss - $latency}]]
    }
}

# Keep the macros' branch as tuned through every later repair
foreach inst [$block getInsts] {
    if {[string match macro_* [$inst getName]]} { set_dont_touch [sta::db_to_sta_inst $inst] }
}

# Report the tree before repair
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup and hold at both corners, and count the hold buffers
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
puts [format "cts: hold buffers take %.1f um2, %.2f%% of standard-cell area" \
    [expr {$hold_area / $units / $units}] [expr {100.0 * $hold_area / $cell_area}]]

# Legalize
detailed_placement
check_placement

# Report the schedule and the timing
estimate_parasitics -placement
foreach scene {ss ff} {
    set mean_latency [mean [register_latencies clk_core $scene]]
    foreach entry [read_schedule] {
        lassign $entry group pattern
        set early [expr {$mean_latency - [mean [lmap pin [macro_clock_pins $pattern] { pin_latency $pin clk_core $scene }]]}]
        puts [format "cts: %s %s %.1f ps early" $scene $group $early]
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area

write_db $pnr_dir/4_cts.odb
