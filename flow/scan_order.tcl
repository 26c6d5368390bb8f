# Scan chain order by clock leaf

# The chains were stitched by place alone, before the tree existed, so a
# link often joins two flops under different clock gates or leaf buffers.
# Such a link sees the skew between the two branches, which at the fast
# corner can exceed the flop's clock-to-output and cost hold buffers. Each
# chain keeps its flops, its two halves and its last flop, but inside each
# half the flops of one leaf net now follow each other, and the leaf groups
# run along the half in the direction of the placed order.

set block [ord::get_db_block]

# Read the placed order
set chain_file [open $pnr_dir/scan_chains.txt]
set chain_order [dict create]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain domain count]} {
        dict set chain_order $chain [list $domain {}]
    } elseif {[string trim $line] ne ""} {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} { error "scan: no instance [string trim $line] in chain $chain" }
        dict set chain_order $chain [list $domain [concat [lindex [dict get $chain_order $chain] 1] [list $inst]]]
    }
}
close $chain_file

proc leaf_net {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_changes {order} {
    set changes 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[leaf_net $previous] ne [leaf_net $next]} { incr changes }
    }
    return $changes
}

# Order one half by leaf groups, each group and the flops in it by y
proc order_half {members direction} {
    set groups [dict create]
    foreach inst $members {
        lassign [$inst getLocation] x y
        dict lappend groups [leaf_net $inst] [list $y $inst]
    }
    set ranked {}
    dict for {leaf items} $groups {
        set total 0.0
        foreach item $items { set total [expr {$total + [lindex $item 0]}] }
        lappend ranked [list [expr {$total / [llength $items]}] [lsort -integer -$direction -index 0 $items]]
    }
    set order {}
    foreach group [lsort -real -$direction -index 0 $ranked] {
        foreach item [lindex $group 1] { lappend order [lindex $item 1] }
    }
    return $order
}

# Remove a buffer or inverter, and those behind it, once nothing reads it
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

# Reconnect each chain in the new order. A link whose predecessor is
# unchanged keeps its wiring and any buffer that the placement put on it.
set report [open $pnr_dir/scan_chains_cts.txt w]
set total_before 0
set total_after 0
foreach chain [lsort -integer [dict keys $chain_order]] {
    lassign [dict get $chain_order $chain] domain order
    set last [lindex $order end]
    set half [expr {[llength $order] / 2}]
    set west [lsearch -all -inline -not -exact [lrange $order 0 [expr {$half - 1}]] $last]
    set east [lsearch -all -inline -not -exact [lrange $order $half end] $last]
    set new [concat [order_half $west increasing] [order_half $east decreasing] [list $last]]
    if {[llength $new] != [llength $order]} { error "scan: chain $chain lost flops in the new order" }

    set previous [dict create]
    foreach before [lrange $order 0 end-1] after [lrange $order 1 end] { dict set previous $after $before }
    set head [[[lindex $order 0] findITerm SI] getNet]
    set loose {}
    set source NULL
    foreach inst $new {
        set input [$inst findITerm SI]
        if {$source eq "NULL"} {
            set wanted $head
            set same [expr {$inst eq [lindex $order 0]}]
        } else {
            set wanted [[$source findITerm QN] getNet]
            set same [expr {[dict exists $previous $inst] && [dict get $previous $inst] eq $source}]
        }
        if {!$same} {
            lappend loose [$input getNet]
            $input disconnect
            $input connect $wanted
        }
        set source $inst
    }
    foreach net $loose { remove_unread $net }

    set before [leaf_changes $order]
    set after [leaf_changes $new]
    incr total_before $before
    incr total_after $after
    puts "scan: chain $chain of $domain, [llength $new] flops, leaf changes $before before and $after after"
    puts $report "chain $chain $domain [llength $new]"
    foreach inst $new { puts $report "  [$inst getName]" }
}
close $report
puts "scan: leaf changes over all chains $total_before before and $total_after after"
