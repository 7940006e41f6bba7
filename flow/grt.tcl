# Global route: SRAM edge diodes, routing, repair on routed parasitics at both corners, antennas
source flow/common.tcl
source flow/pin_access.tcl
source flow/corners.tcl
source flow/reports/timing.tcl

load_corners cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# The SRAM view has no antenna data, so check_antennas can't see a long net on an SRAM input or from an SRAM
# output. A diode goes beside every driven SRAM input and beside every gate that an SRAM drives.
proc add_diode {net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIODE_CELL)] sram_diode_$::diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}

set diodes 0
foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            lassign [$iterm getAvgXY] ok x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "Global route: $diodes diodes beside the SRAMs"
global_connect
detailed_placement
check_placement -verbose

# Tracks are the floorplan's, on the cells' grid. The lower layers carry more pins and vias, so they get
# a larger share held back, which lightens detailed routing.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $report_dir/grt_congestion.rpt -verbose} message]} {
    write_db $out_dir/grt_failed.odb
    error $message
}

estimate_parasitics -global_routing
report_stage grt_routed
report_corner_slack grt_routed
source flow/reports/clock_spread.tcl
report_clock_spread clk $report_dir/grt_routed_clock_spread.rpt

# Clock groups aligned on routed parasitics. The upper layers speed up the long wires under the clock gates
# more than the builder's estimate foresaw, so each gate's registers, and each SRAM's clock pins, are delayed
# with buffers in front of the gate or the SRAM clock buffer until they sit at their target. The capture
# registers' target follows their SRAM's clock pins, as they arrive, by CAPTURE_CLOCK_DELAY, so a pass that
# delays an SRAM moves its capture registers in the next.
proc clock_group {iterm} {
    while {1} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [string match clkbuf_sram_* [$inst getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

proc clock_groups {} {
    set groups {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set group [clock_group $iterm]
        dict lappend groups [expr {$group eq "" ? "free" : [$group getName]}] [get_property $pin arrival_max_rise]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc align_clock_groups {file} {
    set block [ord::get_db_block]
    set groups [clock_groups]
    set free [dict get $groups free]
    set free_mean [mean $free]
    set register_max [tcl::mathfunc::max {*}$free]
    dict for {name arrivals} $groups {
        if {![string match clkbuf_sram_* $name]} {
            set register_max [expr {max($register_max, [tcl::mathfunc::max {*}$arrivals])}]
        }
    }
    set sram_target [expr {max($free_mean - $::env(SRAM_CLOCK_OFFSET), $register_max - $::env(CLOCK_SKEW_TARGET))}]
    set out [open $file a]
    puts $out [format "free registers: mean %.3f, latest register %.3f, SRAM target %.3f" $free_mean $register_max $sram_target]
    set added 0
    dict for {name arrivals} $groups {
        if {$name eq "free"} continue
        set inst [$block findInst $name]
        if {[string match clkbuf_sram_* $name]} {
            set target $sram_target
            set input [$inst findITerm A]
        } elseif {[string match *capture_gate.gate $name]} {
            set sram [get_pins [regsub {capture_gate\.gate$} $name sram.memory]/A_CLK]
            set target [expr {[get_property $sram arrival_max_rise] + $::env(CAPTURE_CLOCK_DELAY)}]
            set input [$inst findITerm CLK]
        } else {
            set target [expr {$free_mean - $::env(CLOCK_GROUP_TOLERANCE)}]
            set input [$inst findITerm CLK]
        }
        set count [expr {int(floor(($target - [mean $arrivals]) / $::env(CLOCK_TRIM_STEP) + 0.5))}]
        puts $out [format "%-55s mean %.3f target %.3f buffers %d" [string map {\\ {}} $name] [mean $arrivals] $target \
            [expr {max(0, $count)}]]
        lassign [$input getAvgXY] ok x y
        for {set index 0} {$index < $count} {incr index} {
            set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
            insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -load_pins $pin -location [list [micron $x] [micron $y]] \
                -buffer_name clktrim_$::trims -net_name clknet_trim_$::trims
            incr ::trims
            incr added
        }
    }
    close $out
    return $added
}

set trims 0
file delete $report_dir/grt_clock_groups.rpt
for {set pass 0} {$pass < 2} {incr pass} {
    global_route -start_incremental
    set added [align_clock_groups $report_dir/grt_clock_groups.rpt]
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_clock.rpt
    estimate_parasitics -global_routing
    puts "Global route: $added clock trim buffers in pass $pass"
    if {$added == 0} break
}
report_clock_spread clk $report_dir/grt_aligned_clock_spread.rpt

# Repair on routed parasitics, with the changed nets routed again
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns $::env(GRT_REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage grt
report_corner_slack grt
report_clock_spread clk $report_dir/grt_clock_spread.rpt
drop_pin_access
write_stage grt

# Paths by class on the same estimate, for flow/classes/classify.py
set classes_dir $out_dir/classes/grt
set classes_checks {{setup_slow slow max} {hold_slow slow min} {hold_fast fast min}}
source flow/classes/paths.tcl
