# Lyndon-IRE synthesis with gatesyn

# Take the options, the output folder, the thread count and parameters of
# the top. -rtl names another RTL folder, -sdc other functional
# constraints, -keep a module to keep as it is, -dont_use a pattern of
# library cells to bar besides those barred below.
set root [file normalize [file join [file dirname [info script]] ..]]
set rtl_dir $root/rtl
set sdc_file $root/constraints/ire_func.sdc
set kept {}
set barred {}
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -rtl { set rtl_dir [file normalize $value] }
        -sdc { set sdc_file [file normalize $value] }
        -keep { lappend kept $value }
        -dont_use { lappend barred $value }
        default { error "synth: unknown option $option" }
    }
}
lassign $argv out threads
set parameters [lrange $argv 2 end]
file mkdir $out
puts "synth: writing to $out with $threads threads"

# Read the slow corner, LVT first so that it gives the units and the flops
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {LVT SLVT} {
    lappend liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read the macros last, since their views are in ns and pF
lappend liberty $kit/fakeregfile_128x64.lib $kit/fakeram7_64x28.lib
read_liberty $liberty
set chan [open $out/liberty.txt w]
puts $chan [join $liberty \n]
close $chan

# Bar the platform's tiny cells, and the scan flops that layout swaps in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Bar flip-flops without a scan twin, and latches. Every register but the
# reset synchronizers is swapped to SDFH after the floorplan, and SDFH has
# only QN, so the Q flop DFFHQx4 can't be swapped. DFFASRHQNx1 stays allowed
# for the synchronizers' asynchronous stages, which are not on a chain.
set_dont_use {DFFHQx4* DFFLQx4* DHLx* DLLx*}

# Bar the cells that the caller names
if {[llength $barred]} {
    puts "synth: barring $barred"
    set_dont_use $barred
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_pkt_n hresetn}
set_thread_count $threads

# Keep the named modules with the ports of their text, so that nothing
# crosses their borders
foreach module $kept {
    puts "synth: keeping module $module"
    set_keep_hierarchy -ports $module
}

# Read the RTL, one module a file, with the kit's cells and macros from Liberty
set sources [lsort [glob $rtl_dir/*.sv]]
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top ire -ignore_assertions {*}$options $sources
link_design ire

# Read the functional constraints, which source signoff's port helper
read_sdc -read_dir /opt/signoff $sdc_file

# Raise the late derates by 5% for synthesis alone. gatesyn spends all spare
# time on area, and this keeps some of it for what placement and routing lose.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# Keep the instantiated clock gates, those that are always open included
set gates [get_cells -hierarchical *.u_icg]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build, and keep the stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/ire.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv
puts "synth: done"
