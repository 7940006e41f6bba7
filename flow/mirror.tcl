# Mirroring of placed cells about their vertical axis where that shortens the nets they touch, in an order
# that follows from the database alone.
#
# The kit flow's optimize_mirroring takes the same greedy steps, but visits the nets in the order of a hash
# table keyed by their addresses, sorted by half-perimeter with an unstable sort. Nets of equal length then
# come in an order that changes from run to run, and a cell that two such nets share is mirrored or not
# depending on which comes first (run 029). Here nets of equal length keep their order in the database,
# a cell is mirrored only when that makes its nets strictly shorter, and every length is computed from pin
# centres in integer database units.

# Centre of a cell pin or of a port's first placed pin, in database units
proc mirror_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Box of a net over its pin centres: xmin ymin xmax ymax, or an empty list for a net without pins
proc mirror_net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [mirror_pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
                set box [$bpin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc mirror_hpwl {box} {
    if {$box eq ""} {
        return 0
    }
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Nets of a cell that count, each once, in the order of its pins
proc mirror_cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $::mirror_boxes $name] && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

proc mirror_cells {max_pins} {
    set block [ord::get_db_block]
    set ::mirror_boxes [dict create]
    set ::mirror_nets [dict create]
    set order {}
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
            continue
        }
        set name [$net getName]
        set box [mirror_net_box $net]
        dict set ::mirror_boxes $name $box
        dict set ::mirror_nets $name $net
        lappend order [list [mirror_hpwl $box] $index $name]
        incr index
    }
    # Longest nets first; lsort is stable, so nets of equal length stay in database order
    set order [lsort -integer -decreasing -index 0 $order]

    # Candidates: cells with a pin on the edge of a net's box, in the order of the nets and of their pins
    set candidates {}
    set seen [dict create]
    foreach entry $order {
        set name [lindex $entry 2]
        set box [dict get $::mirror_boxes $name]
        if {$box eq ""} continue
        lassign $box x0 y0 x1 y1
        foreach iterm [[dict get $::mirror_nets $name] getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {[dict exists $seen $inst_name] || ![$inst isCore] || [$inst isFixed]} continue
            lassign [mirror_pin_centre $iterm] x y
            if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
                dict set seen $inst_name 1
                lappend candidates $inst
            }
        }
    }

    set before_total 0
    dict for {name box} $::mirror_boxes {
        incr before_total [mirror_hpwl $box]
    }
    set mirrored 0
    foreach inst $candidates {
        set nets [mirror_cell_nets $inst]
        if {[llength $nets] == 0} continue
        set before 0
        set saved {}
        foreach name $nets {
            set box [dict get $::mirror_boxes $name]
            incr before [mirror_hpwl $box]
            lappend saved $box
        }
        set orient [$inst getOrient]
        set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        $inst setLocationOrient $flipped
        set after 0
        set boxes {}
        foreach name $nets {
            set box [mirror_net_box [dict get $::mirror_nets $name]]
            incr after [mirror_hpwl $box]
            lappend boxes $box
        }
        if {$after < $before} {
            foreach name $nets box $boxes {
                dict set ::mirror_boxes $name $box
            }
            incr mirrored
        } else {
            $inst setLocationOrient $orient
        }
    }
    set after_total 0
    dict for {name box} $::mirror_boxes {
        incr after_total [mirror_hpwl $box]
    }
    puts [format "Mirroring: %d of %d candidate cells mirrored, HPWL over %d nets from %.1f um to %.1f um" \
        $mirrored [llength $candidates] [dict size $::mirror_boxes] [micron $before_total] [micron $after_total]]
    unset ::mirror_boxes ::mirror_nets
    return $mirrored
}
