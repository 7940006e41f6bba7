# Load and insertion delay of the clk and pclk pins of a final layout, at each corner, from its Liberty views
# and from timing sessions on its database and SPEF. CLOCK_PINS_BASE names the figures.txt of an earlier
# layout to judge this one against.
#
# Usage: CLOCK_PINS_LAYOUT=DIR CLOCK_PINS_OUT=DIR [CLOCK_PINS_BASE=FILE] \
#            openroad -exit -no_init -no_splash tests/clock_pins.tcl
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set clocks {clk pclk}
set load_limit 0.030

proc library_files {corner} {
    set name [string toupper $corner]_LIBS
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return [exec make -s --no-print-directory -C $::root -f flow/settings.mk \
        --eval "show_libraries: ; @echo \$($name)" show_libraries]
}

proc pin_buffer {clock} {
    set inst [[ord::get_db_block] findInst clkbuf_pin_$clock]
    if {$inst eq "NULL"} {
        return ""
    }
    return clkbuf_pin_$clock
}

# Late rise of the buffer, X less A, as a clock path's line gives it
proc buffer_delay {buffer} {
    return [expr {[get_property [get_pins $buffer/X] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
}

proc sink_arrivals {clock} {
    set low Inf
    set high -Inf
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    if {$high < $low} {
        error "clock $clock reaches no register"
    }
    return [list $low $high]
}

proc port_net {clock} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $clock or no net on it"
    }
    return [[$bterm getNet] getName]
}

proc net_capacitance {net} {
    sta::redirect_string_begin
    set failed [catch {report_net -digits 5 $net} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance in report_net of $net"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Earliest and latest arrival at the inputs on the port's net: the SDC's driving cell and the wire
proc driver_arrivals {net} {
    set early Inf
    set late -Inf
    foreach pin [get_pins -of_objects [get_nets $net]] {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    if {$late < $early} {
        error "net $net has no input on it"
    }
    return [list $early $late]
}

proc spread_figures {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^sinks (\d+), SRAM clock pins (\d+)$} $text -> sinks macros]
        || ![regexp -line {^min ([0-9.]+)\s+mean [0-9.]+\s+max ([0-9.]+)\s+spread} $text -> low high]} {
        error "$file: no sink count or spread line"
    }
    return [list $sinks $macros $low $high]
}

# One corner in one session: the func SDC as it stands (sdc), or as the timing model reads it (view)
proc measure_session {layout out corner mode} {
    source $::root/flow/corners.tcl
    source $::root/flow/reports/clock_spread.tcl
    foreach lib [library_files $corner] {
        read_liberty $lib
    }
    read_db $layout/final.odb
    set ::clock_tree_built 1

    # The timing model's conditions, as in flow/views.tcl, and without the derates that write_timing_model
    # sets aside itself
    if {$mode eq "view"} {
        proc ::set_driving_cell {args} {}
    }
    read_sdc $::root/flow/diopside.sdc
    set_propagated_clock [all_clocks]
    read_parasitics $layout/parasitics/$corner.spef
    if {$mode eq "view"} {
        set_input_transition 0 [all_inputs]
        unset_timing_derate
    }

    set figures [open $out/${corner}_$mode.txt w]
    foreach clock $::clocks {
        set buffer [pin_buffer $clock]
        if {$mode eq "sdc"} {
            set net [port_net $clock]
            puts $figures "$clock net_capacitance [net_capacitance $net]"
            puts $figures "$clock mean_latency [mean_clock_arrival $clock]"
            report_clock_spread $clock $out/${corner}_${clock}_spread.rpt
            lassign [spread_figures $out/${corner}_${clock}_spread.rpt] sinks macros low high
            puts $figures "$clock sinks $sinks"
            puts $figures "$clock sram_sinks $macros"
            puts $figures "$clock late_min $low"
            puts $figures "$clock late_max $high"
            lassign [driver_arrivals $net] early late
            puts $figures "$clock driver_early $early"
            puts $figures "$clock driver_late $late"
            if {$buffer ne ""} {
                puts $figures "$clock buffer_with_driver [buffer_delay $buffer]"
            }
        } else {
            lassign [sink_arrivals $clock] low high
            puts $figures "$clock session_tree_min $low"
            puts $figures "$clock session_tree_max $high"
            if {$buffer ne ""} {
                puts $figures "$clock buffer_from_pin [buffer_delay $buffer]"
            }
        }
    }
    close $figures
}

# The block of a pin in a Liberty view, up to its closing brace
proc liberty_pin_block {text pin file} {
    if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text found]} {
        error "$file: no pin $pin"
    }
    set depth 0
    for {set index [lindex $found 1]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [lindex $found 0] $index]
                }
            }
        }
    }
    error "$file: pin $pin is not closed"
}

proc liberty_figures {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $text]} {
        error "$file: units other than ns and pF"
    }
    set found {}
    foreach clock $::clocks {
        set block [liberty_pin_block $text $clock $file]
        if {![regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $block -> capacitance]} {
            error "$file: pin $clock has no capacitance"
        }
        dict set found $clock liberty_capacitance $capacitance
        set starts [lmap arc [regexp -all -inline -indices {timing\s*\(\s*\)} $block] {lindex $arc 0}]
        foreach start $starts end [concat [lrange $starts 1 end] end] {
            set arc [string range $block $start $end]
            if {![regexp {timing_type\s*:\s*(\w+)\s*;} $arc -> type]} continue
            if {$type ni {min_clock_tree_path max_clock_tree_path}} continue
            if {![regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"\s*\)} $arc -> value]} {
                error "$file: $type of pin $clock has no scalar cell_rise"
            }
            dict set found $clock [dict get {min_clock_tree_path liberty_tree_min max_clock_tree_path liberty_tree_max} $type] $value
        }
        foreach {name type} {liberty_tree_min min_clock_tree_path liberty_tree_max max_clock_tree_path} {
            if {![dict exists $found $clock $name]} {
                error "$file: pin $clock has no $type"
            }
        }
    }
    return $found
}

proc read_figures {file} {
    if {![file exists $file]} {
        error "no figures in $file"
    }
    set handle [open $file]
    set found {}
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            close $handle
            error "$file: cannot read '$line'"
        }
        dict set found {*}$line
    }
    close $handle
    return $found
}

proc figure {figures corner clock name} {
    if {![dict exists $figures $corner $clock $name]} {
        return "-"
    }
    set value [dict get $figures $corner $clock $name]
    if {[string is integer -strict $value]} {
        return $value
    }
    return [format %.3f $value]
}

proc write_table {file figures corners} {
    set rows {
        liberty_capacitance pF net_capacitance pF liberty_tree_min ns liberty_tree_max ns
        session_tree_min ns session_tree_max ns mean_latency ns late_min ns late_max ns
        sinks "" sram_sinks "" driver_early ns driver_late ns buffer_with_driver ns buffer_from_pin ns
    }
    set handle [open $file w]
    set line [format "%-20s %-4s" Figure Unit]
    foreach corner $corners {
        foreach clock $::clocks {
            append line [format " %10s" "$corner $clock"]
        }
    }
    puts $handle $line
    foreach {name unit} $rows {
        set line [format "%-20s %-4s" $name $unit]
        foreach corner $corners {
            foreach clock $::clocks {
                append line [format " %10s" [figure $figures $corner $clock $name]]
            }
        }
        puts $handle $line
    }
    close $handle
}

proc number {value {sign ""}} {
    if {$value eq ""} {
        return -
    }
    return [format %${sign}.3f $value]
}

# Verdicts against an earlier layout. The pin may add no more than its own buffer to the tree, the
# figure with the SDC's driving cell must drop, and the pin's load must stay within load_limit.
proc judge {base figures corners file} {
    set handle [open $file w]
    puts $handle [format "%-6s %-5s %-20s %8s %8s %8s  %-12s %s" Corner Clock Figure Old New Change Allowed Verdict]
    set failed 0
    foreach corner $corners {
        foreach clock $::clocks {
            set buffer ""
            if {[dict exists $figures $corner $clock buffer_from_pin]} {
                set buffer [dict get $figures $corner $clock buffer_from_pin]
            }
            set rows [list liberty_tree_min increase $buffer liberty_tree_max increase $buffer \
                mean_latency decrease 0 late_min decrease 0 late_max decrease 0 \
                liberty_capacitance value $::load_limit net_capacitance value $::load_limit]
            foreach {name rule limit} $rows {
                set old ""
                set new ""
                if {[dict exists $base $corner $clock $name]} {
                    set old [dict get $base $corner $clock $name]
                }
                if {[dict exists $figures $corner $clock $name]} {
                    set new [dict get $figures $corner $clock $name]
                }
                set change ""
                if {$old ne "" && $new ne ""} {
                    set change [expr {$new - $old}]
                }
                switch -- $rule {
                    increase {
                        set allowed "up to [number $limit +]"
                        set measured [expr {$change ne "" && $limit ne ""}]
                        set pass [expr {$measured && $change <= $limit}]
                    }
                    decrease {
                        set allowed "below old"
                        set measured [expr {$change ne ""}]
                        set pass [expr {$measured && $change < 0}]
                    }
                    value {
                        set allowed "up to [number $limit]"
                        set measured [expr {$new ne ""}]
                        set pass [expr {$measured && $new <= $limit}]
                    }
                }
                if {!$measured} {
                    set verdict "FAIL, not measured"
                } elseif {$pass} {
                    set verdict pass
                } else {
                    set verdict FAIL
                }
                incr failed [expr {!$pass}]
                puts $handle [format "%-6s %-5s %-20s %8s %8s %8s  %-12s %s" $corner $clock $name \
                    [number $old] [number $new] [number $change +] $allowed $verdict]
            }
        }
    }
    close $handle
    return $failed
}

# A session a corner and mode, each with a figures file of its own
proc run_sessions {layout out corners} {
    set threads [expr {[info exists ::env(CLOCK_PINS_THREADS)] ? $::env(CLOCK_PINS_THREADS) : 2}]
    foreach corner $corners {
        foreach mode {sdc view} {
            file delete $out/${corner}_$mode.txt
            set log $out/${corner}_$mode.log
            puts "clock_pins: $corner corner, $mode session"
            if {[catch {exec env "CLOCK_PINS_SESSION=$corner $mode" openroad -exit -no_init -no_splash \
                    -threads $threads $::script > $log 2>@1}]} {
                error "$corner $mode session failed, see $log"
            }
            if {![file exists $out/${corner}_$mode.txt]} {
                error "$corner $mode session wrote no figures, see $log"
            }
        }
    }
}

proc main {} {
    foreach name {CLOCK_PINS_LAYOUT CLOCK_PINS_OUT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set layout [file normalize $::env(CLOCK_PINS_LAYOUT)]
    set out [file normalize $::env(CLOCK_PINS_OUT)]
    set corners [expr {[info exists ::env(CLOCK_PINS_CORNERS)] ? $::env(CLOCK_PINS_CORNERS) : {slow typ fast}}]

    if {[info exists ::env(CLOCK_PINS_SESSION)]} {
        measure_session $layout $out {*}$::env(CLOCK_PINS_SESSION)
        return
    }

    foreach corner $corners {
        foreach file [list final.odb parasitics/$corner.spef views/diopside_$corner.lib] {
            if {![file exists $layout/$file]} {
                error "no $layout/$file"
            }
        }
    }
    file mkdir $out
    run_sessions $layout $out $corners

    # Figures of every corner, in one file
    set figures [open $out/figures.txt w]
    foreach corner $corners {
        dict for {clock values} [liberty_figures $layout/views/diopside_$corner.lib] {
            dict for {name value} $values {
                puts $figures "$corner $clock $name $value"
            }
        }
        foreach mode {sdc view} {
            set handle [open $out/${corner}_$mode.txt]
            while {[gets $handle line] >= 0} {
                puts $figures "$corner $line"
            }
            close $handle
        }
    }
    close $figures
    set figures [read_figures $out/figures.txt]

    # Views written from another database or SPEF than the one measured would pass their figures off as this layout's
    foreach corner $corners {
        foreach clock $::clocks {
            foreach side {min max} {
                set stated [dict get $figures $corner $clock liberty_tree_$side]
                set found [dict get $figures $corner $clock session_tree_$side]
                if {abs($stated - $found) > 0.001} {
                    error "$corner $clock: the view states $side insertion delay $stated ns, the layout gives $found ns"
                }
            }
        }
    }
    write_table $out/clock_pins.rpt $figures $corners
    puts "clock_pins: $layout"
    puts [exec cat $out/clock_pins.rpt]

    if {[info exists ::env(CLOCK_PINS_BASE)]} {
        set failed [judge [read_figures $::env(CLOCK_PINS_BASE)] $figures $corners $out/verdicts.rpt]
        puts "clock_pins: against $::env(CLOCK_PINS_BASE)"
        puts [exec cat $out/verdicts.rpt]
        puts "clock_pins: [expr {$failed ? "FAIL, $failed figures" : "PASS"}]"
        if {$failed} {
            exit 1
        }
    }
}

if {[catch main message]} {
    puts "clock_pins: FAIL ($message)"
    exit 1
}
