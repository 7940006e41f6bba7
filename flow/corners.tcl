# Corners and parasitics for the stages from the clock tree on

# Slow and fast corners in one session, for repair after the tree
proc load_corners {name} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::out_dir/$name.odb
    source $::env(RC_SETTINGS)
}

# Parasitics of a routed database, extracted in a session of its own since extraction drops the router's
# patches from the database that it reads
proc extract_corners {odb_file spef_dir {corners {slow fast}}} {
    exec env EXTRACT_ODB=$odb_file EXTRACT_DIR=$spef_dir openroad -exit -no_init -no_splash \
        -log $spef_dir.log flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners {
        read_parasitics $spef_dir/$corner.spef $corner
    }
}

# A SPEF with the divider that it names, at one corner or at the only one
proc read_parasitics {file {corner ""}} {
    set spef [open $file]
    set divider /
    while {[gets $spef line] >= 0 && ![regexp {^\*DIVIDER (\S)} $line -> divider]} {}
    close $spef
    sta::set_path_divider $divider
    if {$corner eq ""} {
        read_spef $file
    } else {
        read_spef -corner $corner $file
    }
    sta::set_path_divider /
}

proc worst_path_slack_corner {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst setup and hold slack at each corner, added to a stage's summary
proc report_corner_slack {name} {
    set summary [open $::report_dir/${name}_summary.rpt a]
    foreach corner {slow fast} {
        foreach side {max min} {
            puts $summary [format "%-4s %-5s WNS %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
                [worst_path_slack_corner $side $corner]]
        }
    }
    close $summary
    puts [exec tail -4 $::report_dir/${name}_summary.rpt]
}

# The final layout at one corner, for its timing, views and their comparison
proc load_final {corner} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    read_db $::out_dir/final.odb
    set ::clock_tree_built 1
}
