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
# them on a macro tree of their own, far from the registers' latency. A pin
# behind a clock gate of its own, which drives that pin alone, comes off
# with its gate: the gate's clock pin is then the load that the macro's
# buffer drives, and the macro's pin is still where its latency is taken.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_pins {}
set macro_loads {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isClocked]} continue
        lappend macro_pins $iterm
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && \
                [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set load [$gate findITerm CLK]
            lappend macro_gates $gate
            if {[info exists cts_macro_gate]} {
                $gate swapMaster [[ord::get_db] findMaster $cts_macro_gate]
                lassign [$iterm getAvgXY] ok x y
                $gate setLocation $x $y
                $gate setPlacementStatus PLACED
            }
        } else {
            set load $iterm
        }
        lappend macro_loads $load
        $load disconnect
    }
}
puts "cts: took [llength $macro_pins] macro clock pins off the tree"
if {[llength $macro_gates]} {
    puts "cts: [llength $macro_gates] of them behind a clock gate of their own, which came off with them"
}

# Build one tree a clock
set root_buffer BUFx12f_ASAP7_75t_L
if {[info exists cts_root_buffer]} { set root_buffer $cts_root_buffer }
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf $root_buffer -max_skew 40
report_cts

# Give the register tree one more stage at its root where the settings ask.
# A macro behind a clock gate of its own has one more stage than its
# buffer alone, so that the registers' mean moves out by as much and the
# schedule's offsets stay within the trunks' reach.
if {[info exists cts_register_delay]} {
    set root [$block findInst clkbuf_0_clk_core]
    if {$root eq "NULL"} { error "cts: no root buffer clkbuf_0_clk_core" }
    set root_net [[$root findITerm Y] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cts_register_delay] clkbuf_delay_clk_core]
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_delay_clk_core]
    $delay_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $delay_net
    }
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $delay_net
    puts "cts: the register tree of clk_core has one more stage, $cts_register_delay"
}

# Let the estimates follow the extraction rules from here on, where the
# make include names a hook for it. Without it the trunks are tuned on M5
# wires, and the routed macro offsets then land up to 8 ps away from the
# estimate at SS.
if {[info exists ::env(PNR_ESTIMATE_HOOK)] && $::env(PNR_ESTIMATE_HOOK) ne ""} {
    source $::env(PNR_ESTIMATE_HOOK)
}

# Order the scan chains by clock leaf
source flow/scan_order.tcl

# Time the ports from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free scan_en, so that hold repair also covers the shift paths between the
# flops of a chain. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc cluster_latency {pins scene} {
    mean [lmap pin $pins { pin_latency $pin clk_core $scene }]
}

# Targets of a group at both corners, from the register means
proc group_targets {group} {
    global offsets
    set targets [dict create]
    foreach scene {ss ff} {
        dict set targets $scene [expr {[mean [register_latencies clk_core $scene]] - [dict get $offsets $group $scene]}]
    }
    return $targets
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
            if {[string match macro_* [get_full_name $inst]] && [get_full_name $inst] ne "macro_root"} continue
            set out [get_pins -of_objects $inst -filter "direction == output"]
            set tree_net [get_nets -of_objects $out]
            lappend queue $tree_net
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
            lappend found [list $tree_net [pin_latency $out clk_core ss] $x $y]
        }
    }
    return $found
}

# Tree nets for a trunk to tap: the root buffer's net, and the six whose
# latency at ss, with the trunk's own stage as it hangs now, lands nearest
# the target, with a small charge for distance
proc candidate_taps {trunk pins target} {
    global units
    set input [$trunk findITerm A]
    lassign [$input getAvgXY] ok tx ty
    set candidates [tree_nets]
    if {[$input getNet] eq "NULL"} { $input connect [sta::sta_to_db_net [lindex $candidates 0 0]] }
    set present [$input getNet]
    estimate_parasitics -placement
    set stage [cluster_latency $pins ss]
    foreach candidate $candidates {
        lassign $candidate net latency
        if {[sta::sta_to_db_net $net] eq $present} { set stage [expr {$stage - $latency}] }
    }
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net latency x y
        set distance [expr {hypot($x - $tx, $y - $ty) / $units}]
        lappend ranked [list [expr {abs($latency + $stage - $target) + 0.1 * $distance}] [sta::sta_to_db_net $net]]
    }
    set taps [list [sta::sta_to_db_net [lindex $candidates 0 0]]]
    set macro_root [[ord::get_db_block] findNet macro_root_net]
    if {$macro_root ne "NULL"} { lappend taps $macro_root }
    foreach candidate [lsort -real -index 0 $ranked] {
        if {[llength $taps] == 7} break
        if {[lindex $candidate 1] ni $taps} { lappend taps [lindex $candidate 1] }
    }
    return $taps
}

# Put a trunk or macro buffer on a setting: a tap net, or empty to keep
# the present one, and a size. On global routes a new tap is routed at once.
proc apply_setting {buffer setting {estimate -placement}} {
    lassign $setting net size
    set input [$buffer findITerm A]

    # Reroute a change of size as well, where the settings ask, since the
    # sizes differ in width and a new size moves the buffer's pins off its
    # trial routes
    if {[tune_members] && $estimate eq "-global_routing"} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        set retap [expr {$net ne "" && $net ne [$input getNet]}]
        if {!$retap && $master eq [$buffer getMaster]} return
        global_route -start_incremental
        if {$retap} {
            $input disconnect
            $input connect $net
        }
        $buffer swapMaster $master
        global_route -end_incremental
        return
    }
    if {$net ne "" && $net ne [$input getNet]} {
        if {$estimate eq "-global_routing"} { global_route -start_incremental }
        $input disconnect
        $input connect $net
        if {$estimate eq "-global_routing"} { global_route -end_incremental }
    }
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

# Whether the settings ask to tune each macro of a group, beside its mean
proc tune_members {} {
    expr {[info exists ::cts_tune_members] && $::cts_tune_members}
}

# Pin count and latencies at SS and FF of each macro among some clock pins
proc macro_latencies {pins} {
    set pins_of {}
    foreach pin $pins { dict lappend pins_of [get_full_name [get_cells -of_objects $pin]] $pin }
    set latencies {}
    dict for {macro macro_pins} $pins_of {
        lappend latencies [list [llength $macro_pins] [cluster_latency $macro_pins ss] [cluster_latency $macro_pins ff]]
    }
    return $latencies
}

# Worst slew at a clock buffer's input and at the pins that it drives
proc member_slew {buffer} {
    set input [sta::db_to_sta_pin [$buffer findITerm A]]
    set output [sta::db_to_sta_pin [$buffer findITerm Y]]
    set pins [concat [list $input] [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    tcl::mathfunc::max {*}[lmap pin $pins { expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])} }]
}

# Latencies of a member's pins at SS and FF for each of its settings
proc member_options {buffer pins settings estimate} {
    set present [list [[$buffer findITerm A] getNet] [string map {_ASAP7_75t_L ""} [[$buffer getMaster] getName]]]
    set options {}
    foreach setting $settings {
        apply_setting $buffer $setting $estimate
        estimate_parasitics $estimate
        if {[tune_members]} {
            lappend options [list $setting [macro_latencies $pins] [member_slew $buffer]]
        } else {
            lappend options [list $setting [cluster_latency $pins ss] [cluster_latency $pins ff]]
        }
    }
    if {[lindex $present 0] ne "NULL"} { apply_setting $buffer $present $estimate }
    return $options
}

# Worst distance of a group's mean latency from its targets at SS and FF,
# from each member's pin count and latencies
proc group_error {latencies targets} {
    if {[tune_members]} { return [member_error $latencies $targets] }
    set count 0
    set sum_ss 0.0
    set sum_ff 0.0
    foreach item $latencies {
        lassign $item weight ss ff
        incr count $weight
        set sum_ss [expr {$sum_ss + $weight * $ss}]
        set sum_ff [expr {$sum_ff + $weight * $ff}]
    }
    expr {max(abs($sum_ss / $count - [dict get $targets ss]), abs($sum_ff / $count - [dict get $targets ff]))}
}

# Worst distance of any macro of a group from its targets, a tenth of the
# mean's, and half the root mean square of every macro's, from each member's
# list of macros. The last term lets a member whose macros are not the worst
# still choose for its own macros. Without it such a member chose by the
# mean alone and could be sized far off its own target (run g1-spares-1).
proc member_error {latencies targets} {
    set count 0
    set sum_ss 0.0
    set sum_ff 0.0
    set squares 0.0
    set macros 0
    foreach item [concat {*}$latencies] {
        lassign $item weight ss ff
        incr count $weight
        set sum_ss [expr {$sum_ss + $weight * $ss}]
        set sum_ff [expr {$sum_ff + $weight * $ff}]
        set error_ss [expr {$ss - [dict get $targets ss]}]
        set error_ff [expr {$ff - [dict get $targets ff]}]
        set squares [expr {$squares + $error_ss * $error_ss + $error_ff * $error_ff}]
        incr macros
    }
    set worst [worst_macro $latencies $targets]
    set mean [expr {max(abs($sum_ss / $count - [dict get $targets ss]), abs($sum_ff / $count - [dict get $targets ff]))}]
    if {![info exists ::cts_member_spread] || !$::cts_member_spread} {
        return [expr {$worst + 0.1 * $mean}]
    }
    expr {$worst + 0.1 * $mean + 0.5 * sqrt($squares / (2 * $macros))}
}

# Worst distance of any macro from its targets at SS and FF
proc worst_macro {latencies targets} {
    set worst 0.0
    foreach item [concat {*}$latencies] {
        lassign $item weight ss ff
        set worst [expr {max($worst, abs($ss - [dict get $targets ss]), abs($ff - [dict get $targets ff]))}]
    }
    return $worst
}

proc present_latencies {members} {
    lmap member $members {
        lassign $member buffer pins
        if {[tune_members]} {
            macro_latencies $pins
        } else {
            list [llength $pins] [cluster_latency $pins ss] [cluster_latency $pins ff]
        }
    }
}

# Choose a setting for each member of a group in turn, for the group's mean,
# in two passes. Each choice is made against the others' latencies as they
# stand, read again after it. A group's members differ in their share of
# wire and cell delay, so a mix of taps and sizes can meet SS and FF
# together where one setting for all cannot.
proc settle_group {members targets estimate} {
    estimate_parasitics $estimate
    set latencies [present_latencies $members]
    for {set pass 0} {$pass < 2} {incr pass} {
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [lindex $members $index] buffer pins settings
            set best {}
            foreach option [member_options $buffer $pins $settings $estimate] {
                lassign $option setting ss ff
                if {[tune_members]} {
                    set trial [lreplace $latencies $index $index $ss]
                } else {
                    set trial [lreplace $latencies $index $index [list [llength $pins] $ss $ff]]
                }
                set error [group_error $trial $targets]

                # Rule out a setting that breaks the clock slew bound
                if {[tune_members] && $ff > $::cts_clock_slew} { set error [expr {$error + 1000 + $ff}] }
                if {$best eq "" || $error < [lindex $best 1]} { set best [list $setting $error] }
            }
            apply_setting $buffer [lindex $best 0] $estimate
            estimate_parasitics $estimate
            set latencies [present_latencies $members]
        }
    }
    group_error $latencies $targets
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

# Give the macros' trunks a root buffer of their own beside the tree's, on
# the clock pin's net, where the settings ask. The tree's root net also
# drives the first level of the register tree, and a trunk that taps it over
# a long wire can read 100 ps of slew at SS.
if {[info exists cts_macro_root]} {
    set tree_root [$block findInst clkbuf_0_clk_core]
    if {$tree_root eq "NULL"} { error "cts: no root buffer clkbuf_0_clk_core" }
    set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_root] macro_root]
    $macro_root setLocation {*}[$tree_root getLocation]
    $macro_root setPlacementStatus PLACED
    [$macro_root findITerm A] connect [[$tree_root findITerm A] getNet]
    set net [odb::dbNet_create $block macro_root_net]
    $net setSigType CLOCK
    [$macro_root findITerm Y] connect $net
    puts "cts: macro trunks may tap the $cts_macro_root root buffer macro_root"
}

# Give each scheduled macro its own buffer beside its clock pins. The two
# pins of a macro load 50 fF, which one BUFx12f drives within the slew limit.
set schedule [read_schedule]
set offsets [dict create]
foreach entry $schedule {
    lassign $entry group pattern offset_ss offset_ff
    dict set offsets $group [dict create ss $offset_ss ff $offset_ff]
    set buffers($group) {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match $pattern [get_full_name [sta::db_to_sta_inst $inst]]]} continue
        set iterms {}
        set loads {}
        foreach iterm $macro_pins load $macro_loads {
            if {[$iterm getInst] eq $inst} {
                lappend iterms $iterm
                lappend loads $load
            }
        }
        set buffer [add_buffer macro_clock_[$inst getId] $loads]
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

# Tune the trunks of each group, taps and sizes, for the group's mean on
# the estimate named
set trunk_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set macro_sizes {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc tune_trunks {group estimate} {
    global trunks trunk_sizes
    set targets [group_targets $group]
    set members {}
    foreach trunk $trunks {
        lassign $trunk buffer pins offset trunk_group
        if {$trunk_group ne $group} continue
        set settings {}
        foreach net [candidate_taps $buffer $pins [dict get $targets ss]] {
            foreach size $trunk_sizes { lappend settings [list $net $size] }
        }
        lappend members [list $buffer $pins $settings]
    }
    settle_group $members $targets $estimate
}

# Size each macro's own buffer for the group's mean
proc size_macro_buffers {group estimate} {
    global buffers macro_sizes
    set targets [group_targets $group]
    set members {}
    foreach item $buffers($group) {
        lassign $item buffer pins
        lappend members [list $buffer $pins [lmap size $macro_sizes { list "" $size }]]
    }
    settle_group $members $targets $estimate
}

# Tune first on the placement estimate, in two rounds, since each tap moves
# the register means a little
foreach round {1 2} {
    foreach entry $schedule {
        set group [lindex $entry 0]
        puts [format "cts: round %d, %s trunks on the placement estimate, %.1f ps off at worst" \
            $round $group [tune_trunks $group -placement]]
    }
}

# Tune again on a trial global route. Its wires come within about 2 ps of
# the routed extraction, where the placement estimate missed the group
# macro's long trunk wire by 5 ps.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route
foreach entry $schedule {
    set group [lindex $entry 0]
    puts [format "cts: %s trunks on the trial route, %.1f ps off at worst" $group \
        [tune_trunks $group -global_routing]]
    puts [format "cts: %s macro buffers on the trial route, %.1f ps off at worst" $group \
        [size_macro_buffers $group -global_routing]]
}

# Size the macro buffers once more on a new global route, where each macro
# is tuned. A route built up by incremental sessions reads some picoseconds
# away from a new one, which is nearer the routed layout (run cts-grt-1).
if {[tune_members]} {
    global_route
    foreach entry $schedule {
        set group [lindex $entry 0]
        puts [format "cts: %s macro buffers on a new trial route, %.1f ps off by the tuning's measure" $group \
            [size_macro_buffers $group -global_routing]]
    }

    # Where the settings ask, tune the trunks again on that route, and the
    # macro buffers on one more new route. The first tuning on an
    # incremental route can leave a trunk on a tap whose routed latency is
    # far from the plan, which the macro buffers alone cannot make up.
    if {[info exists ::cts_retune_trunks] && $::cts_retune_trunks} {
        foreach entry $schedule {
            set group [lindex $entry 0]
            puts [format "cts: %s trunks tuned again on the new route, %.1f ps off by the tuning's measure" \
                $group [tune_trunks $group -global_routing]]
        }
        global_route
        foreach entry $schedule {
            set group [lindex $entry 0]
            puts [format "cts: %s macro buffers on a second new route, %.1f ps off by the tuning's measure" \
                $group [size_macro_buffers $group -global_routing]]
        }
        global_route
    }

    # Stop where a macro lies over 15 ps from its plan on the trial route,
    # since the routed layout would then fail its schedule
    estimate_parasitics -global_routing
    foreach entry $schedule {
        set group [lindex $entry 0]
        set latencies [lmap item $buffers($group) { macro_latencies [lindex $item 1] }]
        set worst [worst_macro $latencies [group_targets $group]]
        puts [format "cts: %s worst macro %.1f ps from its plan on the trial route" $group $worst]
        if {$worst > 15} { error "cts: $group has a macro [format %.1f $worst] ps from its plan" }
    }
}
foreach entry $schedule {
    lassign $entry group pattern offset_ss offset_ff
    set pins [macro_clock_pins $pattern]
    set targets [group_targets $group]
    puts [format "cts: %s on the trial route, %.1f ps early at ss and %.1f at ff" $group \
        [expr {[dict get $targets ss] + $offset_ss - [cluster_latency $pins ss]}] \
        [expr {[dict get $targets ff] + $offset_ff - [cluster_latency $pins ff]}]]
}
foreach trunk $trunks {
    lassign $trunk buffer pins offset group
    puts "cts: $group [$buffer getName] [[$buffer getMaster] getName] on [[[$buffer findITerm A] getNet] getName]"
}
foreach entry $schedule {
    set group [lindex $entry 0]
    foreach item $buffers($group) {
        set buffer [lindex $item 0]
        puts "cts: $group [$buffer getName] [[$buffer getMaster] getName]"
    }
}

# Remove the macros' root buffer where no trunk taps it, so that no clock
# cell is left driving nothing
if {[info exists cts_macro_root] && [llength [[$block findNet macro_root_net] getITerms]] == 1} {
    odb::dbNet_destroy [$block findNet macro_root_net]
    odb::dbInst_destroy $macro_root
    puts "cts: no trunk taps macro_root, which is removed"
}

# Buffer each clock pin, where the settings ask. The roots stand at the
# middle of their trees, and a timing model can give the long wire from the
# pin only as a lumped pin load, on which the chip's driver times some
# picoseconds later than on the wire itself. The buffer goes in after the
# tuning, so that every sink of its clock moves alike.
if {[info exists cts_pin_buffer]} {
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $cts_pin_buffer]
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        lassign [$bterm getFirstPinLocation] ok x y
        set buffer [odb::dbInst_create $block $master clkbuf_pin_$port]
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block ${port}_pin_net]
        $pin_net setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $pin_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        set_dont_touch [sta::db_to_sta_inst $buffer]
        puts "cts: $port drives [$buffer getName] ($cts_pin_buffer), which drives the roots"
    }
}

# Keep the macros' branch as tuned through every later repair, their own
# clock gates too
foreach inst [$block getInsts] {
    if {[string match macro_* [$inst getName]]} { set_dont_touch [sta::db_to_sta_inst $inst] }
}
foreach gate $macro_gates { set_dont_touch [sta::db_to_sta_inst $gate] }

# Report the tree before repair
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup and hold at both corners, and count the hold buffers. The
# hold margin of 10 ps leaves room for the chip level's flat timing, which
# can read a block's inner hold some picoseconds worse than the block alone.
repair_design
repair_timing -setup -setup_margin 10
if {[info exists cts_recover_power]} {
    repair_timing -recover_power $cts_recover_power -setup_margin 10
}
repair_timing -hold -hold_margin 10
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
