# Timing and utilization report of the loaded design: report_stage NAME writes reports/NAME_*.rpt
proc report_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set die [$block getDieArea]
    set lines {}
    lappend lines [format "die            %9.2f x %7.2f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    lappend lines [format "core           %9.2f x %7.2f um, %.0f um2" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
    lappend lines [format "cells          %9d, %.0f um2" $cells $cell_area]
    lappend lines [format "SRAMs          %9.0f um2" $macro_area]
    lappend lines [format "utilization    %9.1f %% (cells and SRAMs over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    lappend lines [format "cell density   %9.1f %% (cells over the core outside the SRAMs)" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
    return [join $lines "\n"]
}

proc report_stage {name} {
    set prefix $::report_dir/$name
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    check_setup -verbose > ${prefix}_check_setup.rpt
    set summary [open ${prefix}_summary.rpt w]
    puts $summary "Stage $name, slow corner (1.08 V, 125 C), func constraints"
    puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $summary [format "hold  WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
    foreach group {clk pclk} {
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $group]]
        if {[llength $paths] > 0} {
            set path [lindex $paths 0]
            puts $summary [format "worst setup into %-4s %.3f ns from %s to %s" $group [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $summary [report_utilization]
    close $summary
    puts [exec cat ${prefix}_summary.rpt]
}
