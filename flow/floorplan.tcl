# Floorplan: netlist clean-up, core size, SRAM rows, pins and blockages
source flow/common.tcl

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_verilog $out_dir/synth.v
link_design diopside
set block [ord::get_db_block]

# ABC buffers out, one tie for each tied pin
remove_buffers
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/$port
}

# Area to place, counting flip-flops at their scan size
set pairs [scan_pairs]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $pairs [$master getName]]} {
        set master [$db findMaster [dict get $pairs [$master getName]]]
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [micron [$master getWidth]]
        set macro_height [micron [$master getHeight]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [sram_instances]
if {[llength $srams] != 8} {
    error "expected 8 SRAM instances, found [llength $srams]"
}

# Die of the frozen outline, and the core inside it with equal margins on the site grid
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Margin on the least common multiple of site width and row height
set a $site_width
set b $row_height
while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
}
set grid [expr {$site_width * $row_height / $a}]
set margin [expr {int(ceil([dbu $::env(CORE_MARGIN)] / double($grid))) * $grid}]
lassign $::env(DIE_SIZE) die_width die_height
set die_width [dbu $die_width]
set die_height [dbu $die_height]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
    error "the core of the frozen die is off the site grid"
}
lassign [list [micron $die_width] [micron $die_height] [micron $core_width] [micron $core_height] [micron $margin]] \
    die_width die_height core_width core_height margin
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set channel [expr {$core_width - 4 * $macro_width}]
puts [format "Floorplan: cells %.0f um2 (scan flops included), SRAMs %.0f um2, %.1f%% of the core" \
    $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, margin %.2f um, SRAM channel %.1f um" \
    $die_width $die_height $core_width $core_height $margin $channel]
if {$channel < 0.5 * $::env(SRAM_CHANNEL)} {
    error [format "SRAM channel of %.1f um is far below the planned %s um" $channel $::env(SRAM_CHANNEL)]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

# Tracks on the cells' grid, and the kit's own on the top layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM rows: lane 0 south and mirrored so its pins face north, lane 1 north in R0.
# West to east the copies are c, a, then the channel, then b, s.
set column {c 0 a 1 b 2 s 3}
foreach inst $srams {
    lassign [sram_place $inst] lane copy
    set slot [dict get $column $copy]
    if {$slot < 2} {
        set x [expr {$core_x0 + $slot * $macro_width}]
    } else {
        set x [expr {$core_x1 - (4 - $slot) * $macro_width}]
    }
    if {$lane == 0} {
        set y $core_y0
        set orient MX
    } else {
        set y [expr {$core_y1 - $macro_height}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM lane %s copy %s: %s at (%.2f, %.2f) %s" $lane $copy [$inst getName] $x $y $orient]
}

# No rows under the SRAMs and their halo
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# Soft blockages keep the placer from crowding the channels between the SRAM pairs
set channel_x0 [expr {$core_x0 + 2 * $macro_width}]
set channel_x1 [expr {$core_x1 - 2 * $macro_width}]
set depth [expr {$macro_height + $::env(SRAM_HALO)}]
foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $depth}] [expr {$core_y1 - $depth}] $core_y1] {
    set blockage [odb::dbBlockage_create $block [dbu $channel_x0] [dbu $y0] [dbu $channel_x1] [dbu $y1]]
    $blockage setMaxDensity $::env(CHANNEL_BLOCKAGE_DENSITY)
    $blockage setSoft
}

# Pins
proc port_bit {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Buses in the given order, each in ascending bit order
proc ordered_ports {buses} {
    set names {}
    foreach bus $buses {
        set bits {}
        foreach name [ports_matching $bus] {
            lappend bits [list [port_bit $name] $name]
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spread pins evenly along one edge between two coordinates, on the layer's tracks
proc place_edge {names edge from to layer pitch} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    if {$step < $pitch} {
        error "$count pins do not fit on the $edge edge between $from and $to um"
    }
    set die [[ord::get_db_block] getDieArea]
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            west {
                set location [list [micron [$die xMin]] $along]
                set size {1.0 0.2}
            }
            south {
                set location [list $along [micron [$die yMin]]]
                set size {0.2 1.0}
            }
            north {
                set location [list $along [micron [$die yMax]]]
                set size {0.2 1.0}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

suppress_message PPL 70
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)
set band_y0 [expr {$core_y0 + $macro_height + $::env(SRAM_HALO)}]
set band_y1 [expr {$core_y1 - $macro_height - $::env(SRAM_HALO)}]
set memory [ordered_ports {mem_rdata* mem_rcheck* mem_wdata* mem_wcheck* mem_wstrb*}]
set torus [ordered_ports {tor_rx_data* tor_rx_valid tor_rx_ready tor_tx_data* tor_tx_valid tor_tx_ready}]
set west [ordered_ports {seq_cw* seq_flags* rst_n clk pclk presetn test_mode scan_en scan_in* scan_out* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
set placed [concat $memory $torus $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no side"
    }
}
place_edge $memory south $channel_x0 $channel_x1 $vertical 0.48
place_edge $torus north $channel_x0 $channel_x1 $vertical 0.48
place_edge $west west $band_y0 $band_y1 $horizontal 0.42

puts "Floorplan: [llength [$block getInsts]] instances, [llength $memory] south, [llength $torus] north and [llength $west] west pins"
write_stage floorplan
