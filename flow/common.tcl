# Shared layout procedures

# Find the pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Add the signal nets of the given cells to a dict of nets by name
proc add_signal_nets {nets insts} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

# Take the routed wires off the given nets
proc remove_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Report the worst and total slack and the limit violations
proc report_repair {} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
