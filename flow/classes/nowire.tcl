# Delay of each class's worst setup path with its wires taken out: the same pins, timed with pin loads alone.
# CLASSES_ODB is the layout, CLASSES_DIR holds nowire_request.txt from flow/classes/classify.py.
source flow/common.tcl

read_libraries
read_db $::env(CLASSES_ODB)
set ::clock_tree_built 1
read_constraints

set request [open $::env(CLASSES_DIR)/nowire_request.txt]
set result [open $::env(CLASSES_DIR)/nowire.tsv w]
while {[gets $request line] >= 0} {
    set fields [split $line \t]
    lassign $fields check name
    if {$check ne "setup_slow"} continue
    set pins [lrange $fields 2 end]
    set start [lindex $pins 0]
    set end [lindex $pins end]
    set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_cells [file dirname $start]]}]
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through [get_pins $pin]
    }
    set path_ends [find_timing_paths -path_delay max -from $from {*}$through -to $to -group_path_count 1]
    if {[llength $path_ends] != 1} {
        error "$name: no path through the pins of its worst path"
    }
    set points [get_property [lindex $path_ends 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $result [join [list $check $name [format %.4f $delay]] \t]
}
close $result
