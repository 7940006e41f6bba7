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

# The libraries of a corner, as flow/settings.mk gives them
proc corner_libraries {root corner} {
    return [exec make -s --no-print-directory -C $root -f flow/settings.mk \
        --eval "show: ; @echo \$([string toupper $corner]_LIBS)" show]
}
