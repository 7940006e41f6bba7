# Placement: global placement, scan stitching, electrical repair, detailed placement, timing at the slow corner
source flow/common.tcl
source flow/reports/timing.tcl
source flow/spares.tcl
source flow/mirror.tcl

load_stage pdn
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# The test pins are left free here, so that their nets get port buffers and repair like any other net
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# A delay line behind the scan_en port buffer. In shift the port is timed against both clocks, and against
# the pclk tree's early arrival it reached the clk registers 1.34 ns too soon for hold (run 022).
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set line_input [[$port_buffer findITerm X] getNet]
set line_output [odb::dbNet_create $block scan_en_delayed]
foreach iterm [$line_input getITerms] {
    if {[$iterm getInst] ne $port_buffer} {
        $iterm disconnect
        $iterm connect $line_output
    }
}
set line_nets [list [$line_output getName]]
for {set stage 1} {$stage <= $::env(SCAN_ENABLE_DELAY_STAGES)} {incr stage} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_ENABLE_DELAY_CELL)] scan_en_delay_$stage]
    [$delay findITerm A] connect $line_input
    if {$stage == $::env(SCAN_ENABLE_DELAY_STAGES)} {
        [$delay findITerm X] connect $line_output
    } else {
        set line_input [odb::dbNet_create $block scan_en_delay_net_$stage]
        [$delay findITerm X] connect $line_input
        lappend line_nets [$line_input getName]
    }
}

# Static test nets get their buffer trees after placement. Timing-driven placement repairs nets while its
# cells still move, and scan_en ended up behind 110 buffers in series (run 013).
set test_nets {}
foreach port {scan_en test_mode} {
    set port_net [[$block findBTerm $port] getNet]
    lappend test_nets [$port_net getName]
    foreach iterm [$port_net getITerms] {
        lappend test_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
}
lappend test_nets {*}$line_nets
set test_nets [get_nets $test_nets]
set_dont_touch $test_nets

global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/regions.tcl
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
    {*}[expr {$::env(PLACE_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}] \
    {*}[expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
unset_dont_touch $test_nets
place_lane_controls

# Capture registers beside their SRAM's read-data pins. Each B_DOUT pin drives one flip-flop, and the
# SRAM's output limit of 64 fF leaves room for a short wire only. The flip-flops go just outside the halo
# on the pin side, and their clock gate to the middle of them; legalisation then finds their sites.
proc place_capture_registers {} {
    set block [ord::get_db_block]
    set halo [dbu $::env(SRAM_HALO)]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set core [$block getCoreArea]
    set moved 0
    set gates 0
    foreach sram [sram_instances] {
        set box [$sram getBBox]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gate_sinks {}
        foreach iterm [$sram getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            foreach sink [[$iterm getNet] getITerms] {
                set inst [$sink getInst]
                if {$inst eq $sram || [[$sink getMTerm] getName] ne "D" || ![is_flop $inst]} continue
                set width [[$inst getMaster] getWidth]
                set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
                if {$pin_y > $middle_y} {
                    set y [expr {[$box yMax] + $halo + $row_height / 2}]
                } else {
                    set y [expr {[$box yMin] - $halo - 3 * $row_height / 2}]
                }
                $inst setLocation $x $y
                incr moved
                set clock [[$inst findITerm CLK] getNet]
                dict lappend gate_sinks [$clock getName] [list $x $y]
            }
        }
        # The clock gate of each group, when it clocks nothing else
        dict for {name points} $gate_sinks {
            set net [$block findNet $name]
            set driver [driver_of $net]
            if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
            if {[llength [$net getITerms]] - 1 != [llength $points]} continue
            set sum_x 0
            foreach point $points {
                incr sum_x [lindex $point 0]
            }
            set y [lindex $points 0 1]
            set y [expr {$y > $middle_y ? $y + $row_height : $y - $row_height}]
            [$driver getInst] setLocation [expr {$sum_x / [llength $points]}] $y
            incr gates
        }
    }
    puts "Capture registers: $moved flip-flops and $gates clock gates placed beside the SRAM read-data pins"
    if {$moved == 0} {
        error "no capture register was found on an SRAM read-data pin"
    }
}

# Scan chains, stitched by placement
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next $input
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# A chain may end on a flip-flop only if it is surely no synchronizer's first stage. Its data must come
# from a gate with two inputs or more (through buffers and inverters), fed from its own clock domain and
# never from a port or a tie, and its output must drive no port.
proc safe_end {flop domain} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] > 0} {
        return 0
    }
    set net [[$flop findITerm D] getNet]
    set inputs {}
    for {set depth 0} {$depth < 8 && [llength $inputs] < 2} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver] || [is_flop [$driver getInst]]} {
            return 0
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] == 0} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {[llength $inputs] < 2} {
        return 0
    }
    foreach iterm $inputs {
        set source [driver_of [$iterm getNet]]
        if {$source eq "NULL" || [string match *dbBTerm $source]} {
            return 0
        }
        set inst [$source getInst]
        if {[string match *tie* [[$inst getMaster] getName]]} {
            return 0
        }
        if {[is_flop $inst] && [clock_domain [$inst findITerm CLK]] ne $domain} {
            return 0
        }
    }
    return 1
}

# Chain order within one band: east along the lower half, back west along the upper half
proc band_order {flops} {
    set located {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend located [list $x $y $flop]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set lower [lsort -integer -index 0 [lrange $located 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $located $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 2]
    }
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Hang an output port on a new driver net through a port buffer, removing the tie that held it low
proc move_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [driver_of $old]
        if {$driver ne "NULL" && [string match *dbITerm $driver] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set inst [$driver getInst]
            if {![string match *tie* [[$inst getMaster] getName]]} {
                error "scan_out port $name was driven by [$inst getName], not by a tie"
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
        }
    }
    # A port buffer, as on every other output, placed at the port
    set index [port_bit $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_out_buffer_$index]
    set port [odb::dbNet_create $block scan_out_port_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port
    $bterm connect $port
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc port_bit {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    error "port $name has no index"
}

proc stitch {domain first_chain chains} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst] && [clock_domain [$inst findITerm CLK]] eq $domain} {
            lappend flops $inst
        }
    }
    set located {}
    foreach flop $flops {
        lappend located [list [lindex [$flop getLocation] 1] $flop]
    }
    set located [lsort -integer -index 0 $located]
    set count [llength $located]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $count / $chains}]
        set to [expr {($chain + 1) * $count / $chains - 1}]
        set band {}
        foreach entry [lrange $located $from $to] {
            lappend band [lindex $entry 1]
        }
        set order [band_order $band]

        # Move the nearest safe flip-flop to the end of the chain
        set end [llength $order]
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            if {[safe_end [lindex $order $index] $domain]} break
        }
        if {$index < 0} {
            error "no flip-flop of $domain may end scan chain [expr {$first_chain + $chain}]"
        }
        set last [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $last]]

        set index [expr {$first_chain + $chain}]
        set net [port_net scan_in\[$index\]]
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set net [[$flop findITerm Q] getNet]
        }
        move_output scan_out\[$index\] $net
        puts [format "Scan chain %d (%s): %d flip-flops, from %s to %s" $index $domain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    return $count
}

place_capture_registers
insert_spares

set stitched [stitch clk 0 $::env(SCAN_CHAINS_CORE)]
incr stitched [stitch pclk $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_APB)]
set flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
        incr flops
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            error "flip-flop [$inst getName] is on no scan chain"
        }
    }
}
if {$stitched != $flops} {
    error "$stitched of $flops flip-flops are on a scan chain"
}

# Electrical repair and legal placement
estimate_parasitics -placement
repair_electrical
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -skip_last_gasp -repair_tns $::env(PLACE_REPAIR_TNS)
    # Timing repair removes and resizes buffers, which can leave a long net on a weak driver
    repair_electrical
}
global_connect
detailed_placement
mirror_cells $::env(MIRROR_MAX_PINS)
check_placement -verbose

# Spare cells keep their legal places from here on, so that views/spares.csv follows from placement alone.
# Later legalisation moved some of them by a few um (runs 024 and 026).
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "Spare cells: $spares held in place"
check_power_grid -net VDD
check_power_grid -net VSS

# Timing with the test pins held as in functional mode
read_constraints
estimate_parasitics -placement
report_stage place
write_stage place
