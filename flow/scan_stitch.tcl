# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Trace a clock net back to its port through clock gates and buffers
proc clock_root {net} {
    global clock_roots
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_roots($name)]} {
            set root $clock_roots($name)
            break
        }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net $name has no driver"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                error "scan: clock net $name comes from logic ([$inst getName])"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    foreach name $seen {
        set clock_roots($name) $root
    }
    return $root
}

# Tell whether a flop samples a register of another domain within a few
# gates, as the first stage of a synchronizer does
proc samples_other_domain {inst domain} {
    global flop_domain
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[info exists flop_domain($name)]} {
                if {$flop_domain($name) ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    set flop_domain([$inst getName]) $domain
    dict lappend flops $domain $inst
}
dict for {domain members} $flops {
    puts "scan: $domain has [llength $members] scan flops"
    if {![dict exists $scan_chains $domain]} {
        error "scan: no chains are planned for clock $domain"
    }
}

# Split each domain into columns by x, one chain a column. Each chain runs
# north along the west half of its column and back south along the east
# half, so that it starts and ends near its ports on the south edge.
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}
set chain_order {}
dict for {domain chains} $scan_chains {
    set members [dict get $flops $domain]
    set count [llength [dict get $flops $domain]]
    if {$count > [llength $chains] * $scan_chain_max} {
        error "scan: $count flops of $domain exceed [llength $chains] chains of $scan_chain_max"
    }
    set ranked {}
    foreach chain $chains {
        set pin [$block findBTerm "scan_in\[$chain\]"]
        lassign [$pin getFirstPinLocation] ok x y
        lappend ranked [list $x $chain]
    }
    set placed {}
    foreach inst $members {
        lappend placed [concat [location $inst] [list $inst]]
    }
    set placed [lsort -integer -index 0 $placed]
    set columns [llength $chains]
    set index 0
    foreach entry [lsort -integer -index 0 $ranked] {
        set chain [lindex $entry 1]
        set first [expr {$index * $count / $columns}]
        set last [expr {($index + 1) * $count / $columns - 1}]
        set column [lrange $placed $first $last]
        set half [expr {[llength $column] / 2}]
        set north [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $column $half end]]
        set order {}
        foreach item [concat $north $south] {
            lappend order [lindex $item 2]
        }

        # Never end a chain on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [samples_other_domain [lindex $order $end] $domain]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$end - 1}]] \
                [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        }
        dict set chain_order $chain [list $domain $order]
        incr index
    }
}

# Remove a driver, and the cells behind it, once nothing reads its output
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [net_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# Connect each chain from its scan_in port through its flops to its
# scan_out port, which the RTL tied low
set report [open $pnr_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_order]] {
    lassign [dict get $chain_order $chain] domain order
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $net
    }
    puts $report "chain $chain $domain [llength $order]"
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $net
        }
        puts $report "  [$inst getName]"
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out_port getNet]
    $out_port disconnect
    if {$tie ne "NULL"} {
        remove_dead_driver $tie
    }
    $out_port connect $net
    puts "scan: chain $chain holds [llength $order] flops of $domain"
}
close $report

# Drive the scan enables through a tree of buffers, one leaf buffer to a
# cluster of nearby pins and one trunk buffer to a cluster of leaves
proc cluster_pins {pins size fanout} {
    set bins {}
    foreach pin $pins {
        lassign [$pin getAvgXY] ok x y
        set key [expr {$x / $size}],[expr {$y / $size}]
        dict lappend bins $key [list $x $pin]
    }
    set clusters {}
    dict for {key members} $bins {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set cluster {}
            foreach item [lrange $members $first [expr {$first + $fanout - 1}]] {
                lappend cluster [lindex $item 1]
            }
            lappend clusters $cluster
        }
    }
    return $clusters
}

proc drive_clusters {clusters master prefix} {
    global block
    set inputs {}
    set index 0
    foreach cluster $clusters {
        set sum_x 0
        set sum_y 0
        foreach pin $cluster {
            lassign [$pin getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm Y] connect $net
        foreach pin $cluster {
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set scan_en [$block findNet scan_en]
set loads {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set leaf_master [[ord::get_db] findMaster $scan_leaf_buffer]
set trunk_master [[ord::get_db] findMaster $scan_trunk_buffer]
set leaves [drive_clusters [cluster_pins $loads [expr {10 * $units}] $scan_leaf_fanout] $leaf_master scan_enable_leaf]
set trunks [drive_clusters [cluster_pins $leaves [expr {40 * $units}] $scan_trunk_fanout] $trunk_master scan_enable_trunk]
foreach pin $trunks {
    $pin connect $scan_en
}
puts "scan: scan_en drives [llength $loads] pins through [llength $leaves] leaf and [llength $trunks] trunk buffers"
