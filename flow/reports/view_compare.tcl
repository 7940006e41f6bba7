# Timing model of the hand-off views against flat timing of the final layout at one corner (VIEW_CORNER), func mode:
# the worst input and output of each interface, by flat setup slack
source flow/common.tcl
source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
load_final $corner
read_constraints
read_parasitics $view_dir/$corner.spef

set interfaces {
    memory    {{mem_rdata[*] mem_rcheck[*]} {mem_wdata[*] mem_wcheck[*] mem_wstrb[*]}}
    torus     {{tor_rx_data[*] tor_rx_valid tor_tx_ready} {tor_tx_data[*] tor_tx_valid tor_rx_ready}}
    sequencer {{seq_cw[*]} {seq_flags[*]}}
    apb       {{apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}}
    scan      {{scan_in[*]} {scan_out[*]}}
}
# The SDC's load on every output (pF)
set load 0.020

# Liberty reader, enough for write_timing_model's output: {port {timing_type {rise|fall value_or_table}}}
proc read_model {file} {
    set model {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $line -> port]} {
            continue
        } elseif {[regexp {^timing_type : (\S+);} $line -> type]} {
            continue
        } elseif {[regexp {^(rise|fall)_constraint\(} $line -> edge] || [regexp {^cell_(rise|fall)\(} $line -> edge]} {
            set index {}
            continue
        } elseif {[regexp {^index_1\("([^"]+)"\)} $line -> text]} {
            set index [split [string map {" " ""} $text] ,]
        } elseif {[regexp {^values\("([^"]+)"\)} $line -> text] && [info exists edge]} {
            set values [split [string map {" " ""} $text] ,]
            dict set model $port $type $edge [expr {[llength $index] ? [list $index $values] : [lindex $values 0]}]
            unset edge
        }
    }
    close $handle
    return $model
}

# Table value at a load, linear between the index points and beyond the ends
proc at_load {table load} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Figures of the worst path from or to a port for one edge of the data, taken at once since the next search
# frees the path: slack, capture edge, arrival at the first point and at the last, or empty
proc port_path {side direction port edge} {
    set from_to [expr {$direction eq "in" ? "-${edge}_from" : "-${edge}_to"}]
    set path [lindex [find_timing_paths -path_delay $side $from_to $port -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return {}
    }
    set points [get_property $path points]
    return [dict create slack [get_property $path slack] \
        edge [get_property [get_property $path endpoint_clock] period] \
        start [get_property [lindex $points 0] arrival] arrival [get_property [lindex $points end] arrival]]
}

set model [read_model $view_dir/diopside_$corner.lib]
set report [open $report_dir/view_compare_$corner.rpt w]
puts $report "# $corner corner, func mode, flat on $corner.spef against diopside_$corner.lib; ns, load $load pF"
puts $report [format "%-9s %-3s %-16s %-4s %-10s %8s %8s %8s %8s %8s %8s %8s" \
    interface dir port edge arc lib flat diff flat_slk lib_hold flat_hold diff]

foreach {interface ports} $interfaces {
    foreach direction {in out} patterns $ports {
        # Worst port by flat setup slack
        set worst {}
        foreach port [get_ports $patterns] {
            foreach edge {rise fall} {
                set path [port_path max $direction $port $edge]
                if {$path eq ""} continue
                set slack [dict get $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name $port] $edge $path]
                }
            }
        }
        if {$worst eq ""} {
            error "$interface $direction: no timed port"
        }
        lassign $worst slack name edge path
        if {![dict exists $model $name]} {
            error "$name is not in diopside_$corner.lib"
        }

        if {$direction eq "in"} {
            # Constraint at the port: the latest (setup) or earliest (hold) data edge that meets the check, against
            # the capture edge at the clock port
            set setup [expr {[dict get $path edge] - [dict get $path start] - $slack}]
            set lib_setup [dict get $model $name setup_rising $edge]
            set hold_path [port_path min in $name $edge]
            set hold [expr {[dict get $hold_path start] - [dict get $hold_path slack]}]
            set lib_hold [dict get $model $name hold_rising $edge]
            puts $report [format "%-9s %-3s %-16s %-4s %-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
                $interface in $name $edge setup $lib_setup $setup [expr {$lib_setup - $setup}] $slack \
                $lib_hold $hold [expr {$lib_hold - $hold}]]
        } else {
            # Clock to output: the latest arrival at the port; the model has no early arc, so min is flat only
            set arrival [dict get $path arrival]
            set lib_delay [at_load [dict get $model $name rising_edge $edge] $load]
            set early [dict get [port_path min out $name $edge] arrival]
            puts $report [format "%-9s %-3s %-16s %-4s %-10s %8.3f %8.3f %8.3f %8.3f %8s %8.3f %8s" \
                $interface out $name $edge clk_to_out $lib_delay $arrival [expr {$lib_delay - $arrival}] $slack \
                - $early -]
        }
    }
}

# Abstract against the layout, read back with the LEF reader: size, every pin shape and its layer, and the
# obstructions. A pin or size that differs stops the script.
read_lef $view_dir/diopside.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster diopside]
set die [$block getDieArea]
set misses {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend misses "size [micron [$master getWidth]] x [micron [$master getHeight]] against [micron [$die dx]] x [micron [$die dy]]"
}
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend misses "$name has no pin in the abstract"
        continue
    }
    set layout {}
    foreach bpin [$bterm getBPins] {
        lappend layout {*}[shapes [$bpin getBoxes]]
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        lappend abstract {*}[shapes [$mpin getGeometry]]
    }
    if {[lsort $layout] ne [lsort $abstract]} {
        lappend misses "$name: layout $layout, abstract $abstract"
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend misses "$name: direction [$mterm getIoType] against [$bterm getIoType]"
    }
    foreach shape $layout {
        dict incr layers "[string tolower [$bterm getSigType]] [lindex $shape 0]"
    }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend misses "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
}

puts $report "\n# Abstract diopside.lef against final.odb"
puts $report [format "size %.3f x %.3f um, die %.3f x %.3f um" [micron [$master getWidth]] [micron [$master getHeight]] \
    [micron [$die dx]] [micron [$die dy]]]
dict for {layer count} $layers {
    puts $report "pins $layer: $count shapes"
}
foreach shape [shapes [$master getObstructions]] {
    lassign $shape layer x0 y0 x1 y1
    set covered 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0
                        && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    incr covered
                }
            }
        }
    }
    puts $report [format "obstruction %s %.3f %.3f %.3f %.3f um, over %d pin shapes" $layer \
        [micron $x0] [micron $y0] [micron $x1] [micron $y1] $covered]
}
foreach miss $misses {
    puts $report "MISMATCH $miss"
}
close $report
puts [exec cat $report_dir/view_compare_$corner.rpt]
if {[llength $misses]} {
    error "[llength $misses] differences between diopside.lef and final.odb"
}
