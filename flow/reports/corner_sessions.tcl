# A report that runs one timing session a corner: the script starts itself again for each corner with
# NAME_SESSION set, and prints the lines that each session begins with its corner's name.
#
# In the script: source this file, define proc session {layout corner}, then call
#     corner_sessions NAME {slow fast} [info script]
# NAME_LAYOUT names the folder with final.odb and parasitics/CORNER.spef.
proc corner_sessions {name corners script} {
    set prefix [string toupper $name]
    if {[info exists ::env(${prefix}_SESSION)]} {
        if {[catch {session $::env(${prefix}_LAYOUT) $::env(${prefix}_SESSION)} message]} {
            puts "$name: FAIL ($message)"
            exit 1
        }
        exit 0
    }
    if {![info exists ::env(${prefix}_LAYOUT)]} {
        puts "$name: FAIL (${prefix}_LAYOUT is not set)"
        exit 1
    }
    foreach corner $corners {
        if {[catch {exec env ${prefix}_SESSION=$corner openroad -exit -no_init -no_splash -threads 2 \
                [file normalize $script] 2>@1} text]} {
            puts $text
            puts "$name: FAIL ($corner session)"
            exit 1
        }
        foreach line [split $text \n] {
            if {[string match "$corner *" $line]} {
                puts $line
            }
        }
    }
}

# A final layout at one corner: the corner's libraries as flow/settings.mk gives them, the database, an SDC
# with the propagated clock tree and the corner's SPEF
proc load_layout {root layout corner sdc} {
    cd $root
    source flow/corners.tcl
    foreach lib [exec make -s --no-print-directory -f flow/settings.mk \
            --eval "show: ; @echo \$([string toupper $corner]_LIBS)" show] {
        read_liberty $lib
    }
    read_db $layout/final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_parasitics $layout/parasitics/$corner.spef
}
