# Clock latency spread: late rising arrival at every register and SRAM clock pin of one clock, max minus min
proc report_clock_spread {clock file} {
    set rows {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock pin [get_full_name $pin] has no arrival"
        }
        set macro [expr {[regexp {/(A_CLK|B_CLK)$} [get_full_name $pin]]}]
        lappend rows [list $arrival [get_full_name $pin] $macro]
    }
    if {[llength $rows] == 0} {
        error "clock $clock reaches no register"
    }
    set rows [lsort -real -index 0 $rows]
    set sum 0.0
    set macro_rows {}
    foreach row $rows {
        set sum [expr {$sum + [lindex $row 0]}]
        if {[lindex $row 2]} {
            lappend macro_rows $row
        }
    }
    set low [lindex $rows 0 0]
    set high [lindex $rows end 0]
    set out [open $file w]
    puts $out "Clock $clock, late rising arrival at each sink (ns), at the corner loaded"
    puts $out [format "sinks %d, SRAM clock pins %d" [llength $rows] [llength $macro_rows]]
    puts $out [format "min %.3f  mean %.3f  max %.3f  spread %.3f" $low [expr {$sum / [llength $rows]}] $high [expr {$high - $low}]]
    if {[llength $macro_rows] > 0} {
        puts $out [format "SRAM clock pins: min %.3f  max %.3f" [lindex $macro_rows 0 0] [lindex $macro_rows end 0]]
    }
    puts $out "\nEarliest sinks"
    foreach row [lrange $rows 0 9] {
        puts $out [format "  %.3f  %s" [lindex $row 0] [lindex $row 1]]
    }
    puts $out "Latest sinks"
    foreach row [lrange $rows end-9 end] {
        puts $out [format "  %.3f  %s" [lindex $row 0] [lindex $row 1]]
    }
    puts $out "SRAM clock pins"
    foreach row $macro_rows {
        puts $out [format "  %.3f  %s" [lindex $row 0] [lindex $row 1]]
    }
    close $out
    puts [exec head -4 $file]
}
