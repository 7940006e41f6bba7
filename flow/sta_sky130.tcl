# Timing estimate of the sky130 reference netlist at the slow corner, ideal clocks and no wires, high-fanout nets buffered
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set prefix $report_dir/sta_sky130
set max_fanout $::env(MAX_FANOUT)

# Libraries and netlist
foreach lef $::env(SKY130_LEFS) {
    read_lef $lef
}
foreach lib [list $::env(SKY130_SYNTH_LIB) $::env(SKY130_SYNTH_MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design diopside

# A cell missing from the libraries would be timed as an empty box, so stop on any
set unlinked {}
set original_cells [dict create]
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [get_lib_cells -quiet [get_property $inst ref_name]] eq ""} {
        lappend unlinked [get_full_name $inst]:[get_property $inst ref_name]
    }
    dict set original_cells [get_full_name $inst] [get_property $inst ref_name]
}
if {[llength $unlinked] > 0} {
    error "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]"
}

read_sdc flow/diopside_sky130.sdc

# The reference SDC sets no fanout limit, so the IHP flow's limit is applied in this session only
set_max_fanout $max_fanout [current_design]

proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    set path [lindex $paths 0]
    return [format "%.3f ns from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc net_driver {net} {
    return [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
}

# Driver that a pin had before buffering, its net, and the buffers in between
set added [dict create]
proc tree_root {pin} {
    global added
    set depth 0
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq "" || ![dict exists $added [get_full_name [get_cells -of_objects $driver]]]} {
            return [list [get_full_name [net_driver $net]] $net $depth]
        }
        incr depth
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

# Loads of a net that were there before buffering
proc original_loads {net} {
    global added
    set count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $added [get_full_name [get_cells -of_objects $pin]]]} {
            incr count
        }
    }
    return $count
}

# Worst slack, endpoints and failures of the data checks and of the reset checks (recovery and removal),
# one path an endpoint, and the same for each reset net by its driver before buffering
proc slack_by_check {side} {
    global reset_nets
    set result [dict create resets {}]
    foreach kind {data reset} {
        dict set result $kind [dict create slack "" path none endpoints 0 failing 0]
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_property $path_end endpoint]
        if {[$path_end check_role] in {recovery removal}} {
            set kind reset
            lassign [tree_root $endpoint] root net
            dict set reset_nets $root $net
            if {![dict exists $result resets $root] || $slack < [dict get $result resets $root]} {
                dict set result resets $root $slack
            }
        } else {
            set kind data
        }
        dict update result $kind entry {
            dict incr entry endpoints
            if {$slack < 0} {
                dict incr entry failing
            }
            if {[dict get $entry slack] eq "" || $slack < [dict get $entry slack]} {
                dict set entry slack $slack
                dict set entry path [format "from %s to %s" [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name $endpoint]]
            }
        }
    }
    return $result
}

proc check_lines {stage} {
    global reset_slack
    set lines [list \
        [format "setup WNS %.3f ns, TNS %.3f ns, failing endpoints %d" \
            [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]] \
        [format "hold  WNS %.3f ns, TNS %.3f ns, failing endpoints %d" \
            [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]]
    foreach side {max min} data_check {setup hold} reset_check {recovery removal} {
        set result [slack_by_check $side]
        foreach kind {data reset} check [list $data_check $reset_check] {
            set entry [dict get $result $kind]
            lappend lines [format "%-14s %8.3f ns, failing %d of %d, %s" "$kind $check" [dict get $entry slack] \
                [dict get $entry failing] [dict get $entry endpoints] [dict get $entry path]]
        }
        dict for {root slack} [dict get $result resets] {
            dict set reset_slack $root $reset_check $stage $slack
        }
    }
    return $lines
}

proc electrical_line {} {
    return [format "electrical violations without wires: slew %d, capacitance %d, fanout %d over %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
        $::max_fanout]
}

# Before buffering
set reset_slack [dict create]
set reset_nets [dict create]
set before_lines [check_lines before]
# The violation counts need the report first, since called alone they crashed this OpenROAD build
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_electrical_before.rpt
lappend before_lines [electrical_line]

# Canvas for the buffer trees
# Placement only tells repair which loads lie near one another. No parasitics are estimated, so every net is
# still timed on its pin capacitance alone.
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space {10.88 10.88 10.12 10.12} -site unithd
global_placement -skip_io -density 0.6

# Buffering by fanout
# Without wires, repair took clock delay cells as its smallest buffers, at 0.5 ns a stage, so delay cells
# are kept out of it.
set_dont_use [concat $::env(SKY130_DONT_USE) sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]
# The SRAM's address and mask pins allow a 0.04 ns transition, the edge of its tables, which no buffer meets.
# Repair stops on such a net (RSZ-0090), so these nets are left as synthesized.
set sram_nets [dict create]
foreach net [get_nets -of_objects [get_pins -hierarchical {*/addr0[*] */addr1[*] */wmask0[*]}]] {
    dict set sram_nets [get_full_name $net] $net
}
set_dont_touch [dict values $sram_nets]
# Repair warns that no parasitics were estimated. That is intended here, so this one warning is silenced and
# the log check still fails on any other.
suppress_message EST 27
repair_design

# Buffers added and cells resized
set resized 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![dict exists $original_cells $name]} {
        dict set added $name [get_property $inst ref_name]
    } elseif {[dict get $original_cells $name] ne [get_property $inst ref_name]} {
        incr resized
    }
}

# Buffer trees by the net's driver before buffering
set trees [dict create]
dict for {name cell} $added {
    set buffer [get_cells $name]
    lassign [tree_root [get_pins -of_objects $buffer -filter "direction == input"]] root net depth
    if {![dict exists $trees $root]} {
        dict set trees $root [dict create buffers 0 depth 0 loads [original_loads $net]]
    }
    dict update trees $root tree {
        dict incr tree buffers
        dict set tree depth [expr {max([dict get $tree depth], $depth + 1)}]
        dict set tree loads [expr {[dict get $tree loads] + \
            [original_loads [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]}]
    }
}
set trees [lsort -stride 2 -index 0 -dictionary $trees]
set trees [lsort -stride 2 -index 1 -command {apply {{a b} {
    expr {[dict get $b loads] - [dict get $a loads]}
}}} $trees]
set tree_file [open ${prefix}_buffering.rpt w]
puts $tree_file [format "%-60s %8s %8s %6s" "Driver before buffering" "Loads" "Buffers" "Depth"]
dict for {root tree} $trees {
    puts $tree_file [format "%-60s %8d %8d %6d" $root [dict get $tree loads] [dict get $tree buffers] [dict get $tree depth]]
}
close $tree_file

# Reports
set after_lines [check_lines after]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_electrical.rpt
report_checks -path_delay max -path_group asynchronous -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > ${prefix}_recovery.rpt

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
        set driver [get_full_name [net_driver $net]]
        dict incr failing_drivers $driver
        dict set driver_fanout $driver [llength [get_pins -of_objects $net -filter "direction == input"]]
    }
}
if {[tcl::mathop::+ 0 {*}[dict values $failing_drivers]] != [sta::endpoint_violation_count max]} {
    error "failing setup endpoints: [sta::endpoint_violation_count max] counted by the tool, [dict values $failing_drivers] by net"
}

# Buffering in figures
set cell_counts [dict create]
dict for {name cell} $added {
    dict incr cell_counts [string map {sky130_fd_sc_hd__ ""} $cell]
}
set cell_counts [lsort -stride 2 -index 1 -integer -decreasing $cell_counts]
set fanout_bins [dict create "9 to 16" 0 "17 to 64" 0 "over 64" 0 slew 0]
dict for {root tree} $trees {
    set loads [dict get $tree loads]
    dict incr fanout_bins [expr {$loads <= $max_fanout ? "slew" : $loads <= 16 ? "9 to 16" : $loads <= 64 ? "17 to 64" : "over 64"}]
}
set buffering_lines [list \
    [format "buffers %d (%s), cells resized %d" [dict size $added] \
        [join [lmap {cell count} $cell_counts {string cat "$count $cell"}] ", "] $resized] \
    [format "nets buffered %d: %d over the fanout limit (loads 9 to 16: %d, 17 to 64: %d, over 64: %d), %d for slew alone" \
        [dict size $trees] [expr {[dict size $trees] - [dict get $fanout_bins slew]}] [dict get $fanout_bins "9 to 16"] \
        [dict get $fanout_bins "17 to 64"] [dict get $fanout_bins "over 64"] [dict get $fanout_bins slew]]]
dict for {root checks} $reset_slack {
    if {[dict exists $trees $root]} {
        set tree [dict get $trees $root]
    } else {
        set tree [dict create loads [original_loads [dict get $reset_nets $root]] buffers 0 depth 0]
    }
    set line [format "reset net of %s: %d loads, %d buffers, depth %d" $root \
        [dict get $tree loads] [dict get $tree buffers] [dict get $tree depth]]
    dict for {check stages} $checks {
        append line [format ", %s %.3f ns before and %.3f ns after" $check [dict get $stages before] [dict get $stages after]]
    }
    lappend buffering_lines $line
}
lappend buffering_lines "SRAM address and mask nets left as synthesized: [dict size $sram_nets]"

# Summary
set summary [open ${prefix}_summary.rpt w]
puts $summary "sky130 reference, synthesized netlist, [file tail $::env(SKY130_SYNTH_LIB)], diopside_sky130.sdc (func)"
puts $summary "Ideal clocks and no wire parasitics. The SRAM is timed on its only view, [file tail $::env(SKY130_SYNTH_MACRO_LIB)],"
puts $summary "with the SDC's cell delay derate of 0.90 early and 1.10 late and no derate on its setup and hold checks."
puts $summary "Nets over a fanout of $max_fanout are buffered on a global placement made for this estimate alone."
foreach {heading lines} [list "Before buffering" $before_lines "Buffering" $buffering_lines "After buffering" $after_lines] {
    puts $summary "\n$heading"
    foreach line $lines {
        puts $summary $line
    }
}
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
puts $summary [electrical_line]
close $summary
puts [exec cat ${prefix}_summary.rpt]
