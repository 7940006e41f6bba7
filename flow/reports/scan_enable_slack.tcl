# Worst setup and hold slack of the paths from scan_en in the shift SDC on a final layout, one corner a
# session, split by endpoint: clk flip-flops, pclk flip-flops and clock-gate test enables. A report for the
# documents; sign-off's slack check judges these paths with all others.
#
# Usage: SCAN_ENABLE_SLACK_LAYOUT=DIR openroad -exit -no_init -no_splash flow/reports/scan_enable_slack.tcl
# DIR holds final.odb and parasitics/CORNER.spef. Fails on an endpoint class with no timed path.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/reports/corner_sessions.tcl

proc session {layout corner} {
    load_layout $::root $layout $corner flow/diopside_shift.sdc

    set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"]
    set classes [list clk_flops [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "lib_pin_name == SCE"] \
        pclk_flops [get_pins -of_objects [all_registers -clock [get_clocks pclk] -edge_triggered] -filter "lib_pin_name == SCE"] \
        clock_gates $gates]
    foreach {name pins} $classes {
        if {[llength $pins] == 0} {
            error "no $name pins"
        }
        set line "$corner $name [llength $pins]"
        foreach delay {max min} {
            set path [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 1]
            if {[llength $path] == 0} {
                error "no $delay path from scan_en to $name at $corner"
            }
            set path [lindex $path 0]
            append line [format " %s %.3f %s %s" $delay [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint_clock]]]
        }
        puts $line
    }
}

corner_sessions scan_enable_slack {slow typ fast} [info script]
