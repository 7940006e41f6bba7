# Timing estimate of the sky130 reference netlist at the slow corner, ideal clocks and no wires
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Libraries and netlist
foreach lib [list $::env(SKY130_SYNTH_LIB) $::env(SKY130_SYNTH_MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design diopside

# A cell missing from the libraries would be timed as an empty box, so stop on any
set unlinked {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [get_lib_cells -quiet [get_property $inst ref_name]] eq ""} {
        lappend unlinked [get_full_name $inst]:[get_property $inst ref_name]
    }
}
if {[llength $unlinked] > 0} {
    error "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]"
}

read_sdc flow/diopside_sky130.sdc

# Reports
set prefix $report_dir/sta_sky130
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_electrical.rpt

# Constraint checks, unconstrained endpoints among them
with_output_to_variable setup_checks {check_setup -verbose}
set checks_file [open ${prefix}_check_setup.rpt w]
puts -nonewline $checks_file $setup_checks
close $checks_file
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_checks -> unconstrained
set check_warnings [regexp -all -inline -line {^Warning: .*$} $setup_checks]

# Failing endpoints and the nets that drive them
set failing_drivers {}
set driver_fanout {}
foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < 0} {
        set net [get_nets -of_objects $pin]
        set driver [get_full_name [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net]]]
        dict incr failing_drivers $driver
        dict set driver_fanout $driver [llength [get_pins -of_objects $net -filter "direction == input"]]
    }
}
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {[tcl::mathop::+ 0 {*}[dict values $failing_drivers]] != $setup_failing} {
    error "failing setup endpoints: [sta::endpoint_violation_count max] counted by the tool, [dict values $failing_drivers] by net"
}

proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    set path [lindex $paths 0]
    return [format "%.3f ns from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Summary
set summary [open ${prefix}_summary.rpt w]
puts $summary "sky130 reference, synthesized netlist, [file tail $::env(SKY130_SYNTH_LIB)], diopside_sky130.sdc (func)"
puts $summary "Ideal clocks and no wire parasitics. The SRAM is timed on its only view, [file tail $::env(SKY130_SYNTH_MACRO_LIB)],"
puts $summary "with the SDC's cell delay derate of 0.90 early and 1.10 late and no derate on its setup and hold checks."
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, failing endpoints %d" [sta::worst_slack -max] [sta::total_negative_slack -max] $setup_failing]
puts $summary [format "hold  WNS %.3f ns, TNS %.3f ns, failing endpoints %d" [sta::worst_slack -min] [sta::total_negative_slack -min] $hold_failing]
puts $summary "endpoints [sta::endpoint_count], unconstrained $unconstrained"
foreach line $check_warnings {
    puts $summary "check_setup: $line"
}
set paths [list \
    "worst setup" [worst_path max] \
    "worst hold" [worst_path min]]
foreach group {clk pclk asynchronous {path delay}} {
    lappend paths "setup $group" [worst_path max -path_group [list $group]]
}
lappend paths \
    "setup flop to flop" [worst_path max -path_group clk -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "setup from SRAM" [worst_path max -through [get_pins -hierarchical */dout*]] \
    "setup into SRAM" [worst_path max -to [get_pins -hierarchical {*/din0* */addr* */wmask0* */csb* */web0}]]
foreach {label path} $paths {
    puts $summary [format "%-20s %s" $label $path]
}
dict for {driver count} $failing_drivers {
    puts $summary "failing setup endpoints on the net of $driver: $count (fanout [dict get $driver_fanout $driver])"
}
puts $summary [format "electrical violations without wires: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary
puts [exec cat ${prefix}_summary.rpt]
