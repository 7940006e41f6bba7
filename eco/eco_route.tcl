# Routing of the patch's changed nets, every other net held as a special net (eco/eco_hold.py), in the
# layers of ECO_ROUTING_LAYERS only. A marker or an antenna violation fails the stage, since a metal-only
# patch can add no diode.
source flow/common.tcl

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $out_dir/eco_hold.def

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
global_route -verbose -congestion_report_file $report_dir/eco_route_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $::env(ECO_DROUTE_END_ITERATION) -verbose 1

# Held nets are special and not checked here, so these are the changed nets' own
set antennas [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
set markers 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
    set report [open $report_dir/eco_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
set summary [open $report_dir/eco_route_summary.rpt w]
puts $summary "Stage eco_route: $markers router markers, $antennas antenna violations on the changed nets"
close $summary
puts [exec cat $report_dir/eco_route_summary.rpt]
write_def $out_dir/eco_routed.def
if {$markers > 0 || $antennas > 0} {
    error "eco_route: the changed nets are not clean"
}
