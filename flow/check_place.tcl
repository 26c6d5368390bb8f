# Placement gate

source $::env(PNR_SETTINGS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports
read_db $pnr_dir/3_place.odb

set block [ord::get_db_block]
set faults 0

proc fault {message} {
    global faults
    incr faults
    puts "check_place: FAIL $message"
}

# Read the constraints into a log of their own, so that a name matching nothing shows
log_begin $reports/check_place_sdc.log
read_sdc $sdc_file
log_end
set sdc_log [open $reports/check_place_sdc.log]
foreach line [split [read $sdc_log] \n] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        fault "constraints: $line"
    }
}
close $sdc_log

# Find unconstrained endpoints and unclocked registers
source $rc_file
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} {
        fault "timing setup: $line"
    }
}

# Hold every macro inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    set location [$inst getLocation]
    if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
        fault "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_place: [llength $macros] macros checked"

# Hold every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
puts "check_place: $supply_pins supply pins checked"

# Write the placed netlist for the equivalence proof
write_verilog $pnr_dir/3_place.v

if {$faults > 0} {
    puts "check_place: $faults faults"
    exit 1
}
puts "check_place: PASS"
