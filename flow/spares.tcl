# Spare cells for metal-only fixes, in clusters within reach of every register

proc spare_mix_width {} {
    set width 0
    foreach {master count} $::env(SPARE_MIX) {
        incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
    }
    set inputs [spare_mix_inputs]
    set ties [expr {($inputs + $::env(MAX_FANOUT) - 1) / $::env(MAX_FANOUT)}]
    incr width [expr {$ties * [[[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]] getWidth]}]
    return $width
}

proc spare_mix_inputs {} {
    set inputs 0
    foreach {master count} $::env(SPARE_MIX) {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs $count
            }
        }
    }
    return $inputs
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set cluster_rows $::env(SPARE_ROWS)
    set row_width [expr {[spare_mix_width] / $cluster_rows + 8 * $site_width}]
    set half_width [micron [expr {$row_width / 2}]]
    set half_height [micron [expr {$cluster_rows * $row_height / 2}]]

    # Register locations and SRAM keep-outs for the site search
    set scratch [file join $::out_dir spares]
    file mkdir $scratch
    set registers [open $scratch/registers.txt w]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set box [$inst getBBox]
        puts $registers [format "%.3f %.3f" [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    close $registers
    set halo [dbu $::env(SRAM_HALO)]
    set keepouts [open $scratch/keepouts.txt w]
    foreach sram [sram_instances] {
        set box [$sram getBBox]
        puts $keepouts [format "%.3f %.3f %.3f %.3f" [micron [expr {[$box xMin] - $halo}]] \
            [micron [expr {[$box yMin] - $halo}]] [micron [expr {[$box xMax] + $halo}]] [micron [expr {[$box yMax] + $halo}]]]
    }
    close $keepouts
    set core_um [format "%.3f,%.3f,%.3f,%.3f" [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
    set sites [exec python3 flow/spare_sites.py $scratch/registers.txt $scratch/keepouts.txt $core_um \
        $::env(SPARE_REACH) $::env(SPARE_SITE_PITCH) $half_width $half_height]
    set sites [split [string trim $sites] \n]

    # One cluster a site: the mix in a few rows, every input on a tie-low cell
    set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
    set tie_pin [lindex $::env(TIE_LOW) 1]
    set cluster 0
    set held {}
    foreach site $sites {
        lassign $site center_x center_y
        set prefix [format spare_%03d $cluster]
        set bottom [expr {[dbu $center_y] - $cluster_rows * $row_height / 2}]
        set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
        set left [expr {[dbu $center_x] - $row_width / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]

        set members {}
        foreach {master_name count} $::env(SPARE_MIX) {
            set short [string map {sg13g2_ {}} $master_name]
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend members [list $master_name ${prefix}_${short}_$copy]
            }
        }
        set inputs [spare_mix_inputs]
        set ties [expr {($inputs + $::env(MAX_FANOUT) - 1) / $::env(MAX_FANOUT)}]
        for {set tie 0} {$tie < $ties} {incr tie} {
            lappend members [list [$tie_master getName] ${prefix}_tielo_$tie]
        }

        set row 0
        set x $left
        set tie_nets {}
        foreach member $members {
            lassign $member master_name name
            set master [$db findMaster $master_name]
            if {$x + [$master getWidth] > $left + $row_width} {
                incr row
                set x $left
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x [expr {$bottom + $row * $row_height}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$master_name eq [$tie_master getName]} {
                set net [odb::dbNet_create $block ${name}_net]
                [$inst findITerm $tie_pin] connect $net
                lappend tie_nets $net
                lappend held $name
            } elseif {[$inst findITerm SCD] eq "NULL"} {
                lappend held $name
            }
        }

        # Inputs in order onto the tie nets, at most the fanout limit on each
        set loads 0
        foreach member $members {
            set inst [$block findInst [lindex $member 1]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [lindex $tie_nets [expr {$loads / $::env(MAX_FANOUT)}]]
                incr loads
            }
        }
        incr cluster
    }

    # Repair and sizing leave the spare gates and their ties alone. The flip-flops stay free, since the tree
    # builder stops on a dont_touch flip-flop, and with their clock pins tied they get no tree.
    global_connect
    set_dont_touch [get_cells $held]
    puts "Spare cells: $cluster clusters of [llength $members] cells, reach $::env(SPARE_REACH) um at placement"
}
