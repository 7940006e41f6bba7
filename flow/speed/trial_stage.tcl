# A layout stage of the flow (SPEED_STAGE) with SPEED_SDC read in place of flow/diopside.sdc, and with
# SPEED_PATHS set, the paths of its result on the stage's own parasitics
rename read_sdc released_read_sdc
proc read_sdc {args} {
    set args [lmap word $args {expr {$word eq "flow/diopside.sdc" ? $::env(SPEED_SDC) : $word}}]
    uplevel 1 [list released_read_sdc {*}$args]
}

source flow/$::env(SPEED_STAGE).tcl

if {[info exists ::env(SPEED_PATHS)]} {
    estimate_parasitics -global_routing
    set speed_checks {{setup_slow slow max} {hold_slow slow min} {hold_fast fast min}}
    source flow/speed/paths.tcl
}
