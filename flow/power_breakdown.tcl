# Power of each instance on the sign-off's workload, for the breakdown
#
# Reads a final DEF with one corner's Liberty and extraction, takes the
# switching activity that the sign-off's power check simulated on the
# workload (its activity file, which sets each pin's density and duty), and
# writes each instance's internal, switching and leakage power. With
# PB_CLOCK_PINS set, it writes each register's and clock gate's internal
# power a second time with the activity of every pin but the clock set to
# zero: what is left is the power of the clock pin alone.
#
# Runs in OpenROAD, whose timer gives the power of each instance.
#
# Environment: PB_DEF, PB_SPEF, PB_ACTIVITY, PB_PORTS (the sign-off's port
# loads), PB_CORNER (TT, SS or FF), PB_OUT, and PB_CLOCK_PINS (0 or 1).

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PB_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$lef.lef
}
# The kit's Liberty of all three threshold voltages at the corner; the
# macros have one view, which serves every corner
set lib $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib/fakeregfile_128x64.lib
read_liberty $lib/fakeram7_64x28.lib
read_def $::env(PB_DEF)

set divider [lindex [exec grep -m1 DIVIDER $::env(PB_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(PB_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PB_PORTS)

# The activity file holds one line a pin or port: its name, with dots for
# every level, then transitions a second and the share of time at 1
set activity [dict create]
set file [open $::env(PB_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $key]} {
        sta::set_power_pin_activity $pin {*}[dict get $activity $key]
        incr annotated
    }
}
foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $key]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $key]
        incr annotated
    }
}
puts "power_breakdown: [dict size $activity] activities read, $annotated applied"

set scene [sta::cmd_scene]
set out [open $::env(PB_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set instances [sta::network_leaf_instances]
set clocked {}
foreach inst $instances {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    set row($name) [list $name $cell {*}[lrange $power 0 2]]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $cell]} { lappend clocked $inst }
}

# The clock pin alone: every other pin of a register or a clock gate still
if {$::env(PB_CLOCK_PINS)} {
    foreach inst $clocked {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            sta::set_power_pin_activity $pin 0 0
        }
    }
    foreach inst $clocked {
        set name [string map {\\ {}} [get_full_name $inst]]
        set clock_pin($name) [lindex [sta::instance_power $inst $scene] 0]
    }
}
foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    set extra [expr {[info exists clock_pin($name)] ? $clock_pin($name) : "-"}]
    puts $out [join [concat $row($name) [list $extra]] \t]
}
close $out
puts "power_breakdown: [llength $instances] instances at $corner written to $::env(PB_OUT)"
