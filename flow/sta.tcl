# Timing of the final layout at one corner (STA_CORNER), on parasitics extracted with the platform's rules.
# STA_SDC replaces the flow's functional constraints, and STA_NAME names the reports (final by default).
source flow/common.tcl
source flow/corners.tcl
source flow/reports/timing.tcl
source flow/reports/clock_spread.tcl

set corner $::env(STA_CORNER)
load_final $corner
if {[info exists ::env(STA_SDC)]} {
    read_sdc $::env(STA_SDC)
} else {
    read_constraints
}
read_parasitics $::env(STA_SPEF_DIR)/$corner.spef

set name [expr {[info exists ::env(STA_NAME)] ? $::env(STA_NAME) : "final"}]
set prefix $report_dir/${name}_$corner
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_spread clk ${prefix}_clock_spread.rpt
set summary [open ${prefix}_summary.rpt w]
puts $summary "Final layout, $corner corner, extracted parasitics, func constraints [expr {[info exists ::env(STA_SDC)] ? "of $::env(STA_SDC)" : ""}]"
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold  WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "electrical violations: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary
puts [exec cat ${prefix}_summary.rpt]
