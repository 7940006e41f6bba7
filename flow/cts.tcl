# Clock tree: register tree from the middle of the core, SRAM clocks hung on it early, then repair at both corners
source flow/common.tcl
source flow/corners.tcl
source flow/reports/timing.tcl
source flow/reports/clock_spread.tcl
source flow/reports/sram_hold.tcl
source flow/mirror.tcl

load_corners place
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Long clock wires end up on the upper layers, whose resistance is a quarter of the platform's clock estimate.
# The tree is balanced, and the SRAM clocks trimmed, on that layer's values to match the routed tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins off the clock net. The tree builder would give them a macro tree of their own with its own
# latency, so they are hung on the register tree once it is built.
foreach inst [sram_instances] {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
        $iterm disconnect
    }
}

# Register tree. The builder puts its root buffer in the middle of the sinks and feeds it over one untapped
# net from the port, which repair_clock_nets then buffers.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets
report_cts -out_file $report_dir/cts_builder.rpt

# A buffer at each clock pin, so that the chip's clock driver sees one buffer input and not the trunk to
# the root. Where the port drives a single root buffer (pclk, whose root the builder put about 100 um from
# the pin), that root moves to the pin: a second buffer in series would add its own delay and give the root
# a real input slew, 0.11 ns of insertion delay at slow against 0.085 ns for the buffer alone. Elsewhere
# (clk, with two roots in the middle of the core) a new buffer drives the trunk: the port's net keeps the pin
# and the buffer, and the trunk moves to a net of its own.
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    set pin_net [$bterm getNet]
    set loads [$pin_net getITerms]
    set root [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$root ne "NULL" && [[$root getMaster] getName] eq $::env(CTS_ROOT_BUFFER)} {
        set buffer $root
        $buffer rename clkbuf_pin_$port
    } else {
        set trunk [odb::dbNet_create $block ${port}_trunk]
        $trunk setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $trunk
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_pin_$port]
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $trunk
    }
    puts "Clock pin $port: [$buffer getName] ([expr {$buffer eq $root ? "the tree's root, moved" : "new, before [llength $loads] roots"}])"

    # First free sites of the core beside the pin, which the legaliser then settles
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax] - $width) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax] - $height) / 2))}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch buffers of the register tree on long nets become the next larger buffer. The builder gives a
# branch a buf_8 at most, and where one drove seven leaves over 493 x 163 um (825 um of wire) the slew at
# its farthest clock pin read 129 ps at typical, against the limit of 150 (run 028). Judged on the slow
# corner's estimate here, before the SRAM clocks and the balancing below read the tree's arrivals. Buffers
# on the way to clock gates are left as built: sizing them moved the SRAM capture registers' gates 0.19 ns
# earlier, the balancing then put three trim buffers before each, and those registers became the latest
# sinks at typical and fast, 0.086 ns over release 1.0's insertion delay plus the pin buffer (run 030).

# Tree buffers on the way from the clock pin to any clock gate
proc clock_gate_feeders {} {
    set feeders [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] eq "NULL"} continue
        set iterm [$inst findITerm CLK]
        while {[$iterm getNet] ne "NULL"} {
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || [dict exists $feeders [$driver getName]] || [$driver findITerm A] eq "NULL"} break
            dict set feeders [$driver getName] 1
            set iterm [$driver findITerm A]
        }
    }
    return $feeders
}

proc size_clock_branches {limit} {
    set block [ord::get_db_block]
    # Largest first: the root buffer, then the tree's buffers as listed
    set sizes [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]
    set sized 0
    set feeders [clock_gate_feeders]
    foreach inst [$block getInsts] {
        if {[dict exists $feeders [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {![string match clkbuf_* [$inst getName]] || $size < 0 || $master eq $::env(CTS_ROOT_BUFFER)} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue
        set larger [lindex $sizes [expr {$size - 1}]]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts [format "Clock branch %s: %s to %s, %.3f ns slew at slow" [$inst getName] $master $larger $worst]
        incr sized
    }
    puts "Clock branches: $sized buffers sized up, [dict size $feeders] buffers before clock gates left as built"
}
size_clock_branches $::env(CLOCK_BRANCH_SLEW)
estimate_parasitics -placement

# Registers' arrival window on the ungated tree and under the gates
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set register_min [lindex $arrivals 0]
set register_max [lindex $arrivals end]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# The SRAM clocks run ahead of the registers' mean by the offset, as far as the skew window allows
set sram_target [expr {max($register_mean - $::env(SRAM_CLOCK_OFFSET), $register_max - $::env(CLOCK_SKEW_TARGET))}]
puts [format "Clock tree: registers %.3f to %.3f ns, mean %.3f ns, SRAM clock target %.3f ns" \
    $register_min $register_max $register_mean $sram_target]

# Clock buffers from a register's clock pin up to the root, nearest first; empty behind a clock gate
proc clock_ancestors {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return $chain
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend chain $inst
        set iterm $input
    }
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
}

# Ungated register clock pins with their locations
set registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $clock]
}

# Each SRAM gets one buffer beside its clock pins, fed from the ancestor of its nearest ungated register whose
# arrival leaves room for that buffer. Later or earlier ancestors are tried until the pins land on the target.
set sram_buffer [lindex $::env(CTS_BUFFERS) 0]
set tolerance 0.04
set index 0
foreach inst [sram_instances] {
    lassign [[$inst findITerm A_CLK] getAvgXY] ok x y
    set by_distance {}
    foreach entry $registers {
        lassign $entry rx ry clock
        lappend by_distance [list [expr {abs($rx - $x) + abs($ry - $y)}] $clock]
    }
    set ancestors {}
    foreach entry [lsort -integer -index 0 $by_distance] {
        set ancestors [clock_ancestors [lindex $entry 1]]
        if {[llength $ancestors] > 0} break
    }
    if {[llength $ancestors] == 0} {
        error "no ungated register near [$inst getName]"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$inst findITerm A_CLK] connect $net
    [$inst findITerm B_CLK] connect $net
    incr index

    # Start two levels above the leaf and walk up or down the chain
    set level [expr {min(2, [llength $ancestors] - 1)}]
    set tried {}
    while {1} {
        set tap [lindex $ancestors $level]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$tap findITerm X] getNet]
        estimate_parasitics -placement
        set arrival [pin_arrival $inst A_CLK]
        lappend tried $level
        if {$arrival > $sram_target + $tolerance && $level + 1 < [llength $ancestors] && ($level + 1) ni $tried} {
            incr level
        } elseif {$arrival < $sram_target - $tolerance && $level > 0 && ($level - 1) ni $tried} {
            incr level -1
        } else {
            break
        }
    }

    # An early arrival is trimmed with a weaker buffer
    foreach master [lrange $::env(CTS_BUFFERS) 1 end] {
        if {$arrival >= $sram_target - $tolerance} break
        set previous [[$buffer getMaster] getName]
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trimmed [pin_arrival $inst A_CLK]
        if {$trimmed > $sram_target + $tolerance} {
            $buffer swapMaster [[ord::get_db] findMaster $previous]
            break
        }
        set arrival $trimmed
    }
    puts [format "SRAM %s: clock from %s through %s, %.3f ns" [$inst getName] [$tap getName] \
        [[$buffer getMaster] getName] $arrival]
}

# Capture registers clocked CAPTURE_CLOCK_DELAY after their SRAM's clock pins, with buffers between their
# clock gate and its net. The SRAM read into them binds at 6.25 ns with no logic to move, while their path
# onward to the operand stage has over a nanosecond to spare and the read data 4 ns of hold.
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Register clock pins under a net, through the tree's buffers
proc gated_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[gated_clock_pins [$output getNet]]
        }
    }
    return $pins
}

set delayed 0
foreach inst [sram_instances] {
    set gate [$block findInst [regsub {sram\.memory$} [$inst getName] capture_gate.gate]]
    if {$gate eq "NULL"} {
        error "no capture clock gate beside [$inst getName]"
    }
    set target [expr {[pin_arrival $inst A_CLK] + $::env(CAPTURE_CLOCK_DELAY)}]
    set output [$gate findITerm GCLK]
    set pins [gated_clock_pins [$output getNet]]
    if {[llength $pins] == 0} {
        error "no register under [$gate getName]"
    }
    lassign [$gate getLocation] x y
    while {[set arrival [mean_arrival $pins]] < $target - $::env(CLOCK_TRIM_STEP) / 2} {
        set net [$output getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CAPTURE_CLOCK_BUFFER)] \
            clkbuf_capture_$delayed]
        set feed [odb::dbNet_create $block clknet_capture_$delayed]
        $feed setSigType CLOCK
        $output disconnect
        $output connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delayed
        estimate_parasitics -placement
    }
    puts [format "Capture registers of %s: %d pins at %.3f ns, target %.3f ns" [$inst getName] [llength $pins] \
        $arrival $target]
}
puts "Capture clocks: $delayed buffers after the capture clock gates"

# Port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_spread clk $report_dir/cts_tree_spread.rpt

# Repair at both corners, setup first
repair_electrical
repair_timing -setup -skip_last_gasp -repair_tns $::env(CTS_REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
mirror_cells $::env(MIRROR_MAX_PINS)
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_corner_slack cts
report_clock_spread clk $report_dir/cts_clock_spread.rpt
report_clock_spread pclk $report_dir/cts_pclk_spread.rpt
report_sram_hold $report_dir/cts_sram_hold.rpt
write_stage cts
