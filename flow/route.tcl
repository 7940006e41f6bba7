# Detailed route: fill first, then the router, and antennas again if the wires broke the rule
source flow/common.tcl
source flow/pin_access.tcl

load_stage grt
set block [ord::get_db_block]

# Plain fill only, since decap cells break M1.b here. Placed ahead of routing, the router sees their rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

proc route {round} {
    detailed_route -output_drc $::report_dir/route_drc_$round.rpt \
        -droute_end_iter $::env(DROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
}

set round 0
route $round
while {[check_antennas -report_file $report_dir/route_antennas_$round.rpt] > 0 && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    route $round
}

# Router markers of the last round
set markers 0
if {[file exists $report_dir/route_drc_$round.rpt]} {
    set report [open $report_dir/route_drc_$round.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
set summary [open $report_dir/route_summary.rpt w]
puts $summary "Stage route: $markers router markers, $antennas antenna violations, $round antenna rounds"
close $summary
puts [exec cat $report_dir/route_summary.rpt]
drop_pin_access
write_stage route
