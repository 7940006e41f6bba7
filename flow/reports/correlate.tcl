# Estimated against extracted parasitics on one routed database, slow corner, worst endpoints on extraction.
# OUT_DIR holds CORRELATE_ODB.odb; CORRELATE_SPEF is its extracted slow-corner SPEF.
source flow/common.tcl
source flow/corners.tcl

set endpoint_count 200
set block_name $::env(CORRELATE_ODB)
set spef $::env(CORRELATE_SPEF)
load_corners $block_name
set ::clock_tree_built 1
read_constraints

proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin] || ![sta::Pin_is_driver $pin]} {
            continue
        }
        set net [sta::Pin_net $pin]
        if {$net ne "NULL"} {
            lappend nets [get_full_name $net]
            set ::net_objects([get_full_name $net]) $net
        }
    }
    return $nets
}

proc net_figures {name} {
    set net $::net_objects($name)
    set slow [sta::find_scene slow]
    return [list [sta::Net_capacitance $net $slow max] [sta::Net_wire_capacitance $net $slow max]]
}

proc picofarads {values} {
    return [lmap value $values {expr {$value * 1e12}}]
}

proc endpoint_slack {pin} {
    set paths [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no path to $pin"
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst endpoints and the nets on their paths, on extracted parasitics
read_parasitics $spef slow
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $endpoint_count -endpoint_path_count 1 \
    -sort_by_slack]
set endpoints {}
set nets {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    dict set endpoints $pin extracted [get_property $path slack]
    dict set endpoints $pin nets [path_nets $path]
    foreach net [path_nets $path] {
        dict set nets $net extracted [net_figures $net]
    }
}
puts "Correlation: [dict size $endpoints] endpoints, [dict size $nets] nets"

# The same endpoints and nets on placement and on global-route estimates
foreach source {placement global_routing} {
    if {$source eq "global_routing"} {
        set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
        foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        # Saved databases hold no pin access points (flow/pin_access.tcl): computed here as the global-route
        # stage does, or the router's estimate misses the pins (EST-0026)
        pin_access
        global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    }
    estimate_parasitics -$source
    dict for {pin figures} $endpoints {
        dict set endpoints $pin $source [endpoint_slack $pin]
    }
    dict for {net figures} $nets {
        dict set nets $net $source [net_figures $net]
    }
}

# Global-route lengths by layer of the same nets
set lengths_file $report_dir/correlate_grt_lengths.txt
file delete $lengths_file
foreach net [dict keys $nets] {
    report_wire_length -net $::net_objects($net) -global_route -verbose >> $lengths_file
}

set output [open $report_dir/correlate_endpoints.csv w]
puts $output "endpoint,extracted_ns,placement_ns,global_route_ns,nets"
dict for {pin figures} $endpoints {
    puts $output [format "%s,%.4f,%.4f,%.4f,%s" $pin [dict get $figures extracted] [dict get $figures placement] \
        [dict get $figures global_routing] [join [dict get $figures nets] " "]]
}
close $output

set output [open $report_dir/correlate_nets.csv w]
puts $output "net,driver,fanout,extracted_pf,extracted_wire_pf,placement_pf,placement_wire_pf,global_route_pf,global_route_wire_pf"
dict for {name figures} $nets {
    set net [sta::sta_to_db_net $::net_objects($name)]
    set driver port
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    puts $output [format "%s,%s,%d,%.5f,%.5f,%.5f,%.5f,%.5f,%.5f" $name $driver $fanout \
        {*}[picofarads [dict get $figures extracted]] {*}[picofarads [dict get $figures placement]] \
        {*}[picofarads [dict get $figures global_routing]]]
}
close $output
