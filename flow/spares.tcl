# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Keep-outs: the macros with their halos, the accumulator's tile channels
# from mouth to mouth, where its buses and the payload bits run, the soft
# blockages at those mouths, and the pass-through strips
set keepouts {}
set halo [expr {round($macro_halo * $units)}]
set mouth [expr {round($mouth_depth * $units)}]
set columns [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[regexp $accum_pattern [$inst getName] -> column bank]} {
        dict lappend columns $column [list $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {column macros} $columns {
    set left_edge {}
    set right_edge {}
    set bottom {}
    foreach macro $macros {
        lassign $macro bank x0 y0 x1 y1
        if {$bank in $accum_left_banks} { lappend left_edge $x1 } else { lappend right_edge $x0 }
        lappend bottom $y0
    }
    set left [tcl::mathfunc::max {*}$left_edge]
    set right [tcl::mathfunc::min {*}$right_edge]
    set top 0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 == $left || $x0 == $right} { set top [expr {max($top, $y1)}] }
    }
    lappend keepouts [list $left [expr {[tcl::mathfunc::min {*}$bottom] - $mouth}] $right [expr {$top + $mouth}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keepouts [list $core_x0 $core_y0 [expr {$core_x0 + round($west_strip * $units)}] $core_y1]
lappend keepouts [list [expr {$core_x1 - round($east_strip * $units)}] $core_y0 $core_x1 $core_y1]

proc in_keepout {x y margin} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Free spans of the rows, without the fixed cells and the keep-outs
proc take {spans a b} {
    set result {}
    foreach span $spans {
        lassign $span s0 s1
        if {$b <= $s0 || $a >= $s1} {
            lappend result $span
            continue
        }
        if {$a > $s0} { lappend result [list $s0 $a] }
        if {$b < $s1} { lappend result [list $b $s1] }
    }
    return $result
}

set free [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {y spans} $free {
        if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
        dict set free $y [take $spans [$box xMin] [$box xMax]]
    }
}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    dict for {y spans} $free {
        if {$y >= $y1 || $y + $row_height <= $y0} continue
        dict set free $y [take $spans $x0 $x1]
    }
}

# Put a cell of the given width on the free site nearest to a point, keeping
# one site clear on either side
proc nearest_site {ax ay width} {
    set best {}
    set padding $::site_width
    dict for {y spans} $::free {
        set dy [expr {abs($y + $::row_height / 2.0 - $ay)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach span $spans {
            lassign $span s0 s1
            set lo [expr {$s0 + $padding}]
            set hi [expr {$s1 - $padding - $width}]
            if {$hi < $lo} continue
            set x [expr {round($ax - $width / 2.0)}]
            set x [expr {min(max($x, $lo), $hi)}]
            set x [expr {$x - ($x - $::core_x0) % $::site_width}]
            if {$x < $lo} { incr x $::site_width }
            if {$x > $hi} continue
            set distance [expr {hypot($x + $width / 2.0 - $ax, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site near [expr {$ax / $::units}] [expr {$ay / $::units}]"
    }
    lassign $best distance x y
    dict set ::free $y [take [dict get $::free $y] [expr {$x - $padding}] [expr {$x + $width + $padding}]]
    return [list $x $y]
}

# Points of the free area on a 3 um grid
set step [expr {round(3.0 * $units)}]
set margin [expr {round(3.0 * $units)}]
set candidates {}
for {set x [expr {$core_x0 + $margin}]} {$x < $core_x1 - $margin} {incr x $step} {
    for {set y [expr {$core_y0 + $margin}]} {$y < $core_y1 - $margin} {incr y $step} {
        if {![in_keepout $x $y $margin]} { lappend candidates [list $x $y] }
    }
}

# Find each region's logic by its registers, and put its cluster at the
# free point nearest to them on average, clear of the clusters before it
set anchors {}
set separation [expr {2.5 * $spare_group_radius * $units}]
foreach {region patterns groups} $spare_clusters {
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $points] == 0} { error "spares: no register of region $region matches $patterns" }
    set best {}
    foreach candidate $candidates {
        lassign $candidate x y
        set clear 1
        foreach anchor $anchors {
            if {hypot($x - [lindex $anchor 1], $y - [lindex $anchor 2]) < $separation} { set clear 0 }
        }
        if {!$clear} continue
        set total 0.0
        foreach point $points {
            set total [expr {$total + hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        }

        # Judge the point by the group farthest from a register, where the
        # settings ask, the mean distance breaking ties
        set reach 0.0
        if {[info exists spare_anchor_reach]} {
            set radius [expr {$groups > 1 ? $spare_group_radius * $units : 0.0}]
            for {set group 0} {$group < $groups} {incr group} {
                set angle [expr {2 * acos(-1) * $group / $groups + acos(-1) / 4}]
                set gx [expr {$x + $radius * cos($angle)}]
                set gy [expr {$y + $radius * sin($angle)}]
                set nearest Inf
                foreach point $points {
                    set nearest [expr {min($nearest, hypot($gx - [lindex $point 0], $gy - [lindex $point 1]))}]
                }
                set reach [expr {max($reach, $nearest)}]
            }
        }
        if {$best eq "" || $reach < [lindex $best 3] || ($reach == [lindex $best 3] && $total < [lindex $best 0])} {
            set best [list $total $x $y $reach]
        }
    }
    lassign $best total x y reach
    puts [format "spares: region %s, %d registers, %.1f um from them on average, at %.1f %.1f um" \
        $region [llength $points] [expr {$total / [llength $points] / $units}] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    if {[info exists spare_anchor_reach]} {
        puts [format "spares: region %s, farthest group %.1f um from a register" $region [expr {$reach / $units}]]
    }
    lappend anchors [list $region $x $y $groups]
}

# Spread the other groups over the core, each as far from the others as the
# free area allows
set taken [lmap anchor $anchors { lrange $anchor 1 2 }]
set nearest {}
foreach candidate $candidates {
    lassign $candidate x y
    set least Inf
    foreach point $taken {
        set least [expr {min($least, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    lappend nearest $least
}
for {set index 0} {$index < $spare_spread} {incr index} {
    set far -1
    set pick -1
    for {set i 0} {$i < [llength $candidates]} {incr i} {
        if {[lindex $nearest $i] > $far} {
            set far [lindex $nearest $i]
            set pick $i
        }
    }
    lassign [lindex $candidates $pick] px py
    lappend anchors [list spread $px $py 1]
    for {set i 0} {$i < [llength $candidates]} {incr i} {
        lassign [lindex $candidates $i] x y
        lset nearest $i [expr {min([lindex $nearest $i], hypot($x - $px, $y - $py))}]
    }
}

# Create each group around its point, its inputs on a tie cell of its own
# and its flip-flops on clk_core
set clock_net [[$block findBTerm clk_core] getNet]
set radius [expr {round($spare_group_radius * $units)}]
set spread_index 0
set group_count 0
set count 0
set area 0
foreach anchor $anchors {
    lassign $anchor region ax ay groups
    for {set group 0} {$group < $groups} {incr group} {
        if {$region eq "spread"} {
            set name spare_spread_$spread_index
            incr spread_index
            set gx $ax
            set gy $ay
        } else {
            set name spare_${region}_$group
            set angle [expr {2 * acos(-1) * $group / $groups + acos(-1) / 4}]
            set gx [expr {$groups > 1 ? round($ax + $radius * cos($angle)) : $ax}]
            set gy [expr {$groups > 1 ? round($ay + $radius * sin($angle)) : $ay}]
        }
        set zero [odb::dbNet_create $block ${name}_zero]
        $zero setSigType SIGNAL
        set cells [list tie $spare_tie]
        set index 0
        foreach {master number} $spare_group {
            for {set i 0} {$i < $number} {incr i} {
                lappend cells $index $master
                incr index
            }
        }
        foreach {suffix master_name} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            lassign [nearest_site $gx $gy [$master getWidth]] x y
            $inst setOrient $row_orient($y)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {$suffix eq "tie"} {
                    $iterm connect $zero
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" ? $clock_net : $zero}]
                }
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
        $zero setDoNotTouch 1
        incr group_count
    }
}
global_connect
puts [format "spares: %d cells in %d groups, %.1f um2" $count $group_count [expr {$area / double($units * $units)}]]
