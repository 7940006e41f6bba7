# Scan chains of a placed or routed database, and its netlist for simulation.
# Run by tests/scan_shift.sh with SCAN_DB, SCAN_NETLIST and SCAN_TABLE set.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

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

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# Buffers and delay cells pass a scan path, inverters turn it over
proc path_cell {master} {
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return inverter
    }
    return ""
}

# The port that drives a net through buffers, or an empty string
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {[path_cell [[$inst getMaster] getName]] ne "buffer"} {
            return ""
        }
        set net [pin_net $inst A]
    }
    return ""
}

# Spare flip-flops stay off the chains, and only their names set them apart
set flops {}
set spares {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    } else {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    error "no scan flip-flops in $::env(SCAN_DB)"
}

# Walk each chain back from its output port to its input port
set table [open $::env(SCAN_TABLE) w]
set on_chain [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_out\[$chain\] is missing or open"
    }
    set net [$port getNet]
    set length 0
    set inverted 0
    set last ""
    set first ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain $chain: net [$net getName] has no driver"
        }
        if {[string match *dbBTerm $driver]} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                error "chain $chain starts at port [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_flop $inst] && $pin in {Q Q_N}} {
            if {[dict exists $on_chain [$inst getName]]} {
                error "chain $chain: [$inst getName] is met twice"
            }
            if {[string match spare_* [$inst getName]]} {
                error "chain $chain holds the spare flip-flop [$inst getName]"
            }
            dict set on_chain [$inst getName] $chain
            if {[source_port [pin_net $inst SCE]] ne "scan_en"} {
                error "chain $chain: SCE of [$inst getName] does not come from scan_en"
            }
            incr length
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            if {$last eq ""} {
                set last [$inst getName]
            }
            set first [$inst getName]
            set net [pin_net $inst SCD]
        } else {
            set kind [path_cell $master]
            if {$kind eq ""} {
                error "chain $chain passes through [$inst getName] ($master)"
            }
            if {$kind eq "inverter"} {
                set inverted [expr {!$inverted}]
            }
            set net [pin_net $inst A]
        }
        if {$net eq "NULL"} {
            error "chain $chain is open at [$inst getName]"
        }
    }
    if {$length == 0} {
        error "chain $chain holds no flip-flop"
    }
    puts $table [format "%d %d %d" $chain $length $inverted]
    puts [format "Chain %d: %d flip-flops%s, from %s to %s" $chain $length \
        [expr {$inverted ? ", inverted" : ""}] $first $last]
}
close $table

set missing {}
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] of $flop_count flip-flops are on no chain: [lrange $missing 0 4]"
}
puts "All $flop_count flip-flops are on the nine chains, the [llength $spares] spare flip-flops on none"

write_verilog $::env(SCAN_NETLIST)
