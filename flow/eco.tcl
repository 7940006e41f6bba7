# Routed ECO: repair the last setup and hold misses on extracted parasitics, route only what changed.
# One round reads the database ECO_IN and writes ECO_OUT; the flow runs two rounds, route -> eco1 -> final.
source flow/common.tcl
source flow/pin_access.tcl
source flow/corners.tcl
source flow/reports/timing.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_corners $eco_in
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
extract_corners $out_dir/$eco_in.odb $out_dir/${eco_out}_before

report_stage ${eco_out}_before
report_corner_slack ${eco_out}_before

# Everything that the edits could change, to find the nets to route again
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# SRAM clocks against the skew window on extracted parasitics. Routing speeds up the SRAM clock nets more than
# the global-route estimate foresaw (run 044: SRAM pins at 2.39 ns against 2.56 ns at global route, a spread
# of 0.629 ns over every clk sink), so an SRAM whose pins arrive more than CLOCK_SKEW_TARGET before the latest
# register gets trim buffers in front of its clock buffer. Hold repair below then sees the later SRAM clock.
proc sram_clock_trims {} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set target [expr {$latest - $::env(CLOCK_SKEW_TARGET)}]
    set trims {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_sram_* [$inst getName]]} continue
        set arrival 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
                set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
            }
        }
        set count [expr {int(floor(($target - $arrival) / $::env(CLOCK_TRIM_STEP) + 0.5))}]
        puts [format "ECO: %s, SRAM clock pins at %.3f ns, latest register %.3f ns, %d trim buffers" \
            [$inst getName] $arrival $latest [expr {max(0, $count)}]]
        if {$count > 0} {
            dict set trims [$inst getName] $count
        }
    }
    return $trims
}
set sram_trims [sram_clock_trims]

set slow_setup [worst_path_slack_corner max slow]
set hold_worst [expr {min([worst_path_slack_corner min slow], [worst_path_slack_corner min fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$slow_setup >= 0 && $hold_worst >= 0 && $electrical == 0 && [dict size $sram_trims] == 0} {
    puts "ECO $eco_out: setup, hold, slew, capacitance, fanout and the SRAM clocks are met, nothing to change"
    write_stage $eco_out
    exit
}

remove_fillers
set before [snapshot]
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# The global router's state is built afresh, since its database callbacks crash on a cell swap without it.
# The routes that the database holds are stale after the antenna rounds (GRT-0121), and rebuffering on them
# stops with RSZ-0074, so edited nets are estimated from placement. Every other net keeps its extracted
# parasitics, read again over the estimate.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report_dir/${eco_out}_congestion_start.rpt
estimate_parasitics -placement
foreach corner {slow fast} {
    read_parasitics $out_dir/${eco_out}_before/$corner.spef $corner
}

# Chains of four or more rebuffer cells in series, which repair strings on side paths and which then land
# on critical ones, go first
set chained {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set length 1
    set cell $inst
    while {$length < 4} {
        set driver NULL
        foreach iterm [[[$cell findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match rebuffer* [$driver getName]]} break
        set cell $driver
        incr length
    }
    if {$length >= 4} {
        lappend chained $name
    }
}
puts "ECO $eco_out: [llength $chained] rebuffer cells in long chains removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# Edits on signal nets only, without pin swaps, so that every changed net shows in the pins it holds.
# Slew, capacitance and fanout first. Edited nets are estimated from placement, which ran below the
# extracted figures after rerouting (run 007: repair left 0 of 14 slew misses, and extraction then read
# 2.71 ns on a 1.3 mm net), so repair keeps margins below the limits, and setup repair a margin above 0.
# Plain buffering is left out, since it strings the rebuffer chains again. Long wires were buffered before
# routing, so the wire limit is left out too.
proc repair_routed {} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_routed
set before_setup [snapshot]
repair_timing -setup -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap -skip_last_gasp -repair_tns $::env(ECO_REPAIR_TNS) -setup_margin $::env(ECO_SETUP_MARGIN)

# Removing a buffer in setup repair can leave its driver over the fanout or capacitance limit (run 007).
# Without a setup miss there is nothing to mend, and the repair would then build its trees from the stale
# global routes and stop (RSZ-0074, runs 014 and 015).
if {[snapshot] ne $before_setup} {
    repair_routed
}

# Drivers of the extracted slew and capacitance misses are sized up where repair left them as they were.
# Repair judges a net on placement estimates and can pass over a small miss (run 016: a buf_2 on 495 um
# to an SRAM data pin, 0.61 ns against 0.60 ns, kept through both rounds). Hold repair comes after this.
proc missed_drivers {report} {
    set drivers {}
    set section ""
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section eq "fanout" || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$slash < 0 || $inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
            error "the electrical report names $name, which is not a cell pin"
        }
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                dict set drivers [[$candidate getInst] getName] 1
            }
        }
    }
    close $handle
    return [dict keys $drivers]
}

proc size_up {inst} {
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base size]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size && $name ni $::env(DONT_USE)
                    && ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $candidate]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    $inst swapMaster [lindex $best 1]
    return [[lindex $best 1] getName]
}

foreach name [missed_drivers $report_dir/${eco_out}_before_electrical.rpt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    set master [size_up $inst]
    puts "ECO $eco_out: $name drove a slew or capacitance miss, [expr {$master eq "" ? "no larger cell" : "now $master"}]"
}

set trim 0
dict for {name count} $sram_trims {
    set buffer [$block findInst $name]
    lassign [[$buffer findITerm A] getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -load_pins [get_pins $name/A] \
            -location [list [micron $x] [micron $y]] -buffer_name clktrim_${eco_out}_$trim -net_name clknet_trim_${eco_out}_$trim
        incr trim
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_parasitics $out_dir/${eco_out}_before/$corner.spef $corner
}

repair_timing -hold -skip_pin_swap -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# A driver left over the fanout limit is cloned when it is a combinational cell with one output: the clone
# shares its inputs and takes the loads farthest from it. Antenna diodes are no load here, as at sign-off;
# OpenSTA counts them (run 007: a buffer with 6 loads and 3 diodes read as fanout 9). This comes last, so
# the extraction after routing judges it.
proc split_fanout {limit} {
    set block [ord::get_db_block]
    set clones 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver NULL
        set loads {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] in {CLK GATE}} {
                    set clock 1
                }
            }
        }
        if {[llength $loads] <= $limit || $driver eq "NULL" || $clock} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || $outputs != 1} {
            puts "ECO: [$inst getName] drives [llength $loads] loads and is not split"
            continue
        }
        lassign [$inst getLocation] x0 y0
        set ranked {}
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
        }
        set moved {}
        foreach entry [lrange [lsort -integer -index 0 $ranked] [expr {[llength $loads] / 2}] end] {
            lappend moved [lindex $entry 1]
        }
        set clone [odb::dbInst_create $block $master [$inst getName]_split]
        set split [odb::dbNet_create $block [$net getName]_split]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm $name] connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                [$clone findITerm $name] connect $split
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $moved {
            $load disconnect
            $load connect $split
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $clone setPlacementStatus PLACED
        puts "ECO: [$inst getName] drove [llength $loads] loads, [llength $moved] now on its clone"
        incr clones
    }
    return $clones
}
split_fanout $::env(MAX_FANOUT)

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set after [snapshot]

# Nets on new, resized or moved cells, and nets whose pins changed
set touched {}
dict for {name cell} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set changed [expr {[dict size $after] - [dict size $before]}]
puts "ECO $eco_out: [dict size $touched] nets touched, $changed cells added"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Fresh guides for every net. The router keeps the wires that are left and routes the rest.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report_dir/${eco_out}_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

# Rerouted nets can break the antenna rule again
set round 0
while {[check_antennas -report_file $report_dir/${eco_out}_antennas_$round.rpt] > 0 && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
}
set markers 0
if {[file exists $report_dir/${eco_out}_drc.rpt]} {
    set report [open $report_dir/${eco_out}_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $report_dir/${eco_out}_antennas.rpt]
puts "ECO $eco_out: $markers router markers, $antennas antenna violations, $round antenna rounds"
drop_pin_access
write_stage $eco_out

extract_corners $out_dir/$eco_out.odb $out_dir/${eco_out}_after
report_stage $eco_out
report_corner_slack $eco_out
