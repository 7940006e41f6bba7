# Session setup shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# Spare cells are dont_touch, and each global_connect would name every one of them. They are connected when
# they are created.
suppress_message ODB 383
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::out_dir/$name.odb
    source $::env(RC_SETTINGS)
}

proc write_stage {name} {
    write_db $::out_dir/$name.odb
}

# Extraction reads long nets heavier than any estimate (run 009), so repair keeps margins below the slew and
# capacitance limits and buffers every long wire
proc repair_electrical {} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
}

proc read_constraints {} {
    read_sdc flow/diopside.sdc
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Lane and copy letter of an SRAM instance, from its hierarchical name
proc sram_place {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp -- $::env(SRAM_LANE_PATTERN) $name -> lane]
        || ![regexp -- $::env(SRAM_COPY_PATTERN) $name -> index]
        || [set copy [lindex $::env(SRAM_COPY_NAMES) $index]] eq ""} {
        error "cannot tell lane and copy of SRAM $name"
    }
    return [list $lane $copy]
}

# Scan twin of each flip-flop master, from SCAN_CELLS
proc scan_pairs {} {
    set pairs {}
    foreach {plain scan} $::env(SCAN_CELLS) {
        dict set pairs $plain $scan
    }
    return $pairs
}
