# Regions of the placed registers, drawn against the data flow. Only registers keep their RTL names after
# synthesis, so each region holds registers found by name. The placer's own regions are hard fences that
# keep out the registers' logic, and in this build they misread the free area of every region, so the
# registers are instead spread over their regions after the initial placement, and the timing-driven
# placement starts from there. A region's area is its registers' area over REGION_FILL, so that their
# logic fits beside them.
proc region_members {patterns {except {}}} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match spare_* $name] || [[$inst getMaster] isBlock]} continue
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        foreach pattern $except {
            if {[string match $pattern $name]} {
                set hit 0
            }
        }
        if {$hit} {
            lappend members $inst
        }
    }
    return $members
}

proc members_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    return $area
}

# Registers of region NAME spread in rows over the box x0 y0 x1 y1 (um), in name order
proc make_region {name members box} {
    lassign $box x0 y0 x1 y1
    set count [llength $members]
    set columns [expr {max(1, int(ceil(sqrt($count * ($x1 - $x0) / ($y1 - $y0)))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set index 0
    set by_name {}
    foreach inst $members {
        dict set by_name [$inst getName] $inst
    }
    foreach inst_name [lsort -dictionary [dict keys $by_name]] {
        set inst [dict get $by_name $inst_name]
        set x [expr {$x0 + ($index % $columns + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($index / $columns + 0.5) * ($y1 - $y0) / $rows}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts [format "Region %-14s %5d registers, %8.0f um2, box (%.0f %.0f) to (%.0f %.0f) um, %.0f%% by registers" \
        $name $count [members_area $members] $x0 $y0 $x1 $y1 \
        [expr {100 * [members_area $members] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Width of a region of the given height that holds its registers at REGION_FILL
proc region_width {members height} {
    return [expr {[members_area $members] / $::env(REGION_FILL) / $height}]
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
set sram [lindex [sram_instances] 0]
set sram_height [micron [[$sram getMaster] getHeight]]
set band_y0 [expr {$core_y0 + $sram_height + $::env(SRAM_HALO)}]
set band_y1 [expr {$core_y1 - $sram_height - $::env(SRAM_HALO)}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]

# Registers that tor_tx_ready loads, at the north pins: the send register, the queue's read select, count
# and grant, and tor_tx_valid
set send [region_members {torus_port.tor_tx_data* torus_port.tor_tx_valid_reg torus_port.tx_read_select*
    torus_port.tx_count* torus_port.tx_grant*}]
set height $::env(REGION_PIN_DEPTH)
set width [region_width $send $height]
make_region send $send [list [expr {$middle_x - $width / 2}] [expr {$band_y1 - $height}] \
    [expr {$middle_x + $width / 2}] $band_y1]

# Memory port check, the error counters and STATUS at the south pins
set check [region_members {mem_port.* apb_regs.corrected_count* apb_regs.uncorrectable_count* apb_regs.status*
    apb_regs.ecc_*}]
set width [region_width $check $height]
make_region check $check [list [expr {$middle_x - $width / 2}] $band_y0 [expr {$middle_x + $width / 2}] \
    [expr {$band_y0 + $height}]]

# Operand stage in the middle of the band, lane 0's pipe below it and lane 1's above, each pipe from the
# band's edge, where it meets the regions at the pins
set operands [region_members {operand_stage.*}]
set height $::env(REGION_OPERAND_HEIGHT)
set width [region_width $operands $height]
set operand_y0 [expr {$band_middle - $height / 2}]
set operand_y1 [expr {$band_middle + $height / 2}]
make_region operands $operands [list [expr {$middle_x - $width / 2}] $operand_y0 \
    [expr {$middle_x + $width / 2}] $operand_y1]

# Each pipe takes its lane's copies of the valid bit and the operation kind
set pipe [region_members {g_lane\\[0\\].fma.* control.fma_valid\\[0\\]_reg control.fma_kind\\[0\\]_reg
    control.fma_kind\\[1\\]_reg}]
set height [expr {$operand_y0 - $band_y0}]
set width [region_width $pipe $height]
make_region pipe_0 $pipe [list [expr {$middle_x - $width / 2}] $band_y0 [expr {$middle_x + $width / 2}] $operand_y0]

set pipe [region_members {g_lane\\[1\\].fma.* control.fma_valid\\[1\\]_reg control.fma_kind\\[2\\]_reg
    control.fma_kind\\[3\\]_reg}]
set height [expr {$band_y1 - $operand_y1}]
set width [region_width $pipe $height]
make_region pipe_1 $pipe [list [expr {$middle_x - $width / 2}] $operand_y1 [expr {$middle_x + $width / 2}] $band_y1]

# APB at the west edge, in the middle of the band
set apb [region_members {apb_regs.* apb_reset_* core_reset_catch*} {apb_regs.corrected_count* \
    apb_regs.uncorrectable_count* apb_regs.status* apb_regs.ecc_*}]
set height $::env(REGION_OPERAND_HEIGHT)
set apb_width [region_width $apb $height]
make_region apb $apb [list $core_x0 [expr {$band_middle - $height / 2}] [expr {$core_x0 + $apb_width}] \
    [expr {$band_middle + $height / 2}]]

# Receive buffer entries at the west end and the send queue's entries at the east end, on the store
# copies' side, each over the band's height
set height [expr {$band_y1 - $band_y0}]
set entries [region_members {torus_port.rx_entry*}]
set x0 [expr {$core_x0 + $apb_width + $::env(REGION_GAP)}]
make_region receive $entries [list $x0 $band_y0 [expr {$x0 + [region_width $entries $height]}] $band_y1]

set entries [region_members {torus_port.tx_entry*}]
make_region queue $entries [list [expr {$core_x1 - [region_width $entries $height]}] $band_y0 $core_x1 $band_y1]

# Each lane's copies of the valid and kind registers at the middle of the stage 1 registers that they feed,
# once global placement has put the pipe. The seeds alone left all four copies beside the control block,
# 1.4 mm from lane 1's stage 1 (global route, run 043).
proc place_lane_controls {} {
    foreach lane {0 1} {
        set sinks [region_members [list "g_lane\\\[$lane\\\].fma.e1_*"]]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $sinks {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $sinks])}]
        set y [expr {round($sum_y / [llength $sinks])}]
        set copies [region_members [list "control.fma_valid\\\[$lane\\\]_reg" \
            "control.fma_kind\\\[[expr {2 * $lane}]\\\]_reg" "control.fma_kind\\\[[expr {2 * $lane + 1}]\\\]_reg"]]
        foreach inst $copies {
            $inst setLocation $x $y
        }
        puts [format "Lane %d: %d valid and kind registers at (%.0f, %.0f) um, the middle of %d stage 1 registers" \
            $lane [llength $copies] [micron $x] [micron $y] [llength $sinks]]
    }
}
