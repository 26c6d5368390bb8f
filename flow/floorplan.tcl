# Floorplan

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir/reports

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(PNR_NETLIST)
link_design ire
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Derive the outline. The height is a whole number of 2.16 um steps, so
# that rows (0.27) and M4 tracks (0.048) meet at every macro's origin, and
# the width a whole number of 0.432 um steps, so that sites (0.054) and M5
# tracks (0.048) meet.
proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}
proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-9)) * $step}
}
set y_step 2.16
set x_step 0.432
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set exact_height [expr {sqrt($core_area / $aspect_ratio)}]
set exact_width [expr {$aspect_ratio * $exact_height}]
set core_height [snap $exact_height $y_step]
set core_width [snap [expr {$aspect_ratio * $core_height}] $x_step]

# Keep a released outline where the settings give one, so that a new
# netlist drops into the released block's place
if {[info exists core_size]} {
    puts [format "floorplan: the netlist gives a core of %.3f x %.3f um" $core_width $core_height]
    lassign $core_size core_width core_height
    if {abs($core_width - [snap $core_width $x_step]) > 1e-6 || abs($core_height - [snap $core_height $y_step]) > 1e-6} {
        error "floorplan: core_size $core_size is off the $x_step x $y_step um grid"
    }
    puts [format "floorplan: outline held at %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set derivation [open $pnr_dir/reports/outline.txt w]
foreach line [list \
    [format "standard cells    %8d cells  %10.1f um2" $cell_count $cell_area] \
    [format "macros            %8d        %10.1f um2" [expr {[llength [$block getInsts]] - $cell_count}] $macro_area] \
    [format "core at %.0f%%      %8s        %10.1f um2" [expr {100 * $core_utilization}] "" $core_area] \
    [format "height sqrt(A/%.2f) %.3f um, width %.3f um" $aspect_ratio $exact_height $exact_width] \
    [format "core snapped      %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
        $core_width $core_height [expr {$core_width / $core_height}] \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    [format "die               %.3f x %.3f um" $die_width $die_height]] {
    puts "floorplan: $line"
    puts $derivation $line
}
close $derivation

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

# Find the macros by name
set accum {}
set slot {}
set group {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $regfile_master && [regexp $accum_pattern $name -> column bank]} {
        dict set accum $column $bank $inst
    } elseif {$master eq $regfile_master && [regexp $slot_pattern $name -> bank]} {
        dict set slot $bank $inst
    } elseif {$master eq $group_master && [regexp $group_pattern $name]} {
        lappend group $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name is in no group of the plan"
    }
}
if {[dict size $accum] != 4 || [dict size $slot] != 4 || [llength $group] != 1} {
    error "floorplan: expected 4 accumulator columns, 4 slot banks and one group macro"
}

# Size the tiles. The field holds the four accumulator tiles and, where the
# settings put it there, the slot tile as one more column of two stacks.
set regfile [[lindex [dict values [dict get $accum 0]] 0] getMaster]
set macro_width [expr {double([$regfile getWidth]) / $units}]
set macro_height [expr {double([$regfile getHeight]) / $units}]
set slot_in_field [info exists field_slot_column]
set tile_count [expr {$slot_in_field ? 5 : 4}]
set field_span [expr {$core_width - $west_strip - $east_strip}]
set tile_width [snap_down [expr {$field_span / $tile_count}] $x_step]
set channel_width [expr {$tile_width - 2 * $macro_width}]
if {$channel_width < $channel_min} {
    error [format "floorplan: tile channels of %.2f um are under %.2f um" $channel_width $channel_min]
}

# Center the field between the pass-through strips, and split the height
# left over by the macro rows between the south and north bands: two rows
# of accumulator tiles, and the slot tile's row above them unless it stands
# in the field
set field_west [snap [expr {($die_width - $tile_count * $tile_width) / 2}] $x_step]
set macro_pitch [snap $macro_height $y_step]
set macro_rows [expr {$slot_in_field ? 2 : 3}]
set free_height [expr {$core_height - $macro_rows * $macro_pitch}]
set field_south [expr {$core_margin + [snap [expr {$south_share * $free_height}] $y_step]}]
set field_north [expr {$field_south + 2 * $macro_pitch}]
puts [format "floorplan: %d tiles %.3f um wide, field from y %.3f to %.3f" \
    $tile_count $tile_width $field_south $field_north]

# West edge of each accumulator tile, in the order that the settings give
# from west to east, and of the slot tile in the field
proc tile_west {column} {
    global field_west tile_width slot_in_field field_slot_column field_column_order
    set position [expr {[info exists field_column_order] ? [lsearch -exact $field_column_order $column] : $column}]
    if {$slot_in_field && $position >= $field_slot_column} {
        incr position
    }
    expr {$field_west + $position * $tile_width}
}

# Place one macro with its origin on the site and track grid, and return
# its west edge
proc put_macro {inst x y orientation} {
    global x_step
    set x [snap_down $x $x_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $x
}

# Place the accumulator tiles, a stack of two banks on each side of the channel
set channels {}
for {set column 0} {$column < 4} {incr column} {
    set tile_x [tile_west $column]
    set right_x [expr {$tile_x + $tile_width - $macro_width}]
    set left_row 0
    set right_row 0
    foreach bank [lsort -integer [dict keys [dict get $accum $column]]] {
        set inst [dict get $accum $column $bank]
        if {$bank in $accum_left_banks} {
            set west [put_macro $inst $tile_x [expr {$field_south + $left_row * $macro_pitch}] MY]
            set channel_west [expr {$west + $macro_width}]
            incr left_row
        } else {
            set channel_east [put_macro $inst $right_x [expr {$field_south + $right_row * $macro_pitch}] R0]
            incr right_row
        }
    }
    lappend channels [list $channel_west $channel_east]
    puts [format "floorplan: channel %d from x %.3f to %.3f, %.3f um" \
        $column $channel_west $channel_east [expr {$channel_east - $channel_west}]]
}

if {$slot_in_field} {
    # Place the slot tile in the field, a stack of two banks on each side of
    # its channel, and the group macro north of the tile with its pins at the
    # channel's mouth, so that it reaches over the stack back to back with
    # the slot tile's left one
    set slot_x [expr {$field_west + $field_slot_column * $tile_width}]
    set left_row 0
    set right_row 0
    foreach bank [lsort -integer [dict keys $slot]] {
        if {$bank in $slot_left_banks} {
            set west [put_macro [dict get $slot $bank] $slot_x \
                [expr {$field_south + $left_row * $macro_pitch}] MY]
            set slot_channel_west [expr {$west + $macro_width}]
            incr left_row
        } else {
            set slot_channel_east [put_macro [dict get $slot $bank] \
                [expr {$slot_x + $tile_width - $macro_width}] [expr {$field_south + $right_row * $macro_pitch}] R0]
            incr right_row
        }
    }
    puts [format "floorplan: slot channel from x %.3f to %.3f, %.3f um" \
        $slot_channel_west $slot_channel_east [expr {$slot_channel_east - $slot_channel_west}]]
    set group_width [expr {double([[[lindex $group 0] getMaster] getWidth]) / $units}]
    put_macro [lindex $group 0] [expr {$slot_channel_west - $group_width}] $field_north MY
} else {
    # Place the slot tile over tiles 1 and 2, two facing pairs
    foreach bank [lsort -integer [dict keys $slot]] {
        set column [expr {1 + $bank / 2}]
        set tile_x [expr {$field_west + $column * $tile_width}]
        if {$bank in $slot_left_banks} {
            put_macro [dict get $slot $bank] $tile_x $field_north MY
        } else {
            put_macro [dict get $slot $bank] [expr {$tile_x + $tile_width - $macro_width}] $field_north R0
        }
    }

    # Place the group macro over tile 3's left stack, pins toward its channel
    put_macro [lindex $group 0] [expr {$field_west + 3 * $tile_width}] $field_north MY
}

# Keep rows and cells off the macro edges
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [expr {round($macro_halo * $units)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the first global placement out of the channel mouths, where the
# payload bits and the lane buses enter the channels
set slot_north [expr {$field_north + $macro_height}]
for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $channels $column] left right
    set left [expr {$left + $macro_halo}]
    set right [expr {$right - $macro_halo}]
    set north [expr {!$slot_in_field && ($column == 1 || $column == 2) ? $slot_north : $field_north}]
    create_blockage -soft -region [list $left [expr {$field_south - $mouth_depth}] $right $field_south]
    create_blockage -soft -region [list $left $north $right [expr {$north + $mouth_depth}]]
}
if {$slot_in_field} {
    set left [expr {$slot_channel_west + $macro_halo}]
    set right [expr {$slot_channel_east - $macro_halo}]
    create_blockage -soft -region [list $left [expr {$field_south - $mouth_depth}] $right $field_south]
    create_blockage -soft -region [list $left $field_north $right [expr {$field_north + $mouth_depth}]]
}

# Lay out a list of pins evenly along one edge, alternating two layers
proc place_edge_pins {edge pins from to} {
    global pin_layers_vertical pin_layers_horizontal pin_length die_width die_height
    set tech [ord::get_db_tech]
    if {$edge in {north south}} {
        set layers $pin_layers_vertical
    } else {
        set layers $pin_layers_horizontal
    }
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $die_height] ; set size [list $width $pin_length] }
            south { set location [list $along 0] ; set size [list $width $pin_length] }
            west { set location [list 0 $along] ; set size [list $pin_length $width] }
            east { set location [list $die_width $along] ; set size [list $pin_length $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus_bits {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ingress and egress payload over each tile's channel
for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $channels $column] left right
    set low [expr {64 * $column}]
    place_edge_pins north [bus_bits in_payload $low [expr {$low + 63}]] $left $right
    place_edge_pins south [bus_bits eg_payload $low [expr {$low + 63}]] $left $right
}

# Headers and controls over the middle pair of stacks
set ordered [lsort -real -index 0 $channels]
set middle_left [lindex $ordered 1 1]
set middle_right [lindex $ordered 2 0]
place_edge_pins north [concat in_valid in_ready [bus_bits in_header 0 63] tick_us clk_core rst_core_n] \
    $middle_left $middle_right
place_edge_pins south [concat eg_valid [bus_bits eg_header 0 63] eg_credit] $middle_left $middle_right

# Scan ports under the other stacks, each chain's pair side by side
proc chain_pins {chains} {
    set pins {}
    foreach chain $chains {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $pins
}
set core_west $core_margin
set core_east [expr {$core_margin + $core_width}]
place_edge_pins south [concat scan_en "scan_in\[18\]" [chain_pins {0 1 2 3}]] $core_west [lindex $ordered 0 0]
place_edge_pins south [chain_pins {4 5 6 7 8}] [lindex $ordered 0 1] [lindex $ordered 1 0]
place_edge_pins south [chain_pins {9 10 11 12 13}] [lindex $ordered 2 1] [lindex $ordered 3 0]
place_edge_pins south [concat [chain_pins {14 15 16 17}] "scan_out\[18\]" "scan_in\[19\]" "scan_out\[19\]"] \
    [lindex $ordered 3 1] $core_east

# Pass-through west to east, the register port south of it on the east edge
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]
set bus_north [expr {$core_south + $bus_share * $core_height}]
set west_pins [bus_bits pt_in 0 135]
lappend west_pins clk_pkt rst_pkt_n
set west_pins [concat $west_pins [bus_bits pt_in 136 271]]
place_edge_pins west $west_pins $core_south $core_north
place_edge_pins east [bus_bits pt_out 0 271] $bus_north $core_north
set bus_pins [concat hclk hresetn hsel [bus_bits haddr 0 11] [bus_bits htrans 0 1] hwrite \
    [bus_bits hsize 0 2] [bus_bits hwdata 0 31] hready [bus_bits hrdata 0 31] hreadyout hresp irq]
place_edge_pins east $bus_pins $core_south $bus_north

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# Swap every flop for its scan twin. The twin has two more pins, which
# dbInst swapMaster refuses, so each flop is rebuilt under its own name. The
# reset synchronizers' first stages have an asynchronous reset and no twin,
# so they stay as they are.
set scan_en [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_swap $name]} {
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $name]] scan_swap_$swapped]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_en
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        $twin rename $inst_name
        incr swapped
    } elseif {[string match DFFASRHQN* $name]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "floorplan: register [$inst getName] of $name has no scan twin"
    }
}
puts "floorplan: swapped $swapped flops to scan flops, kept [llength $kept] asynchronous ones"
foreach name $kept {
    puts "floorplan:   kept $name"
}

# Report and write
set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
