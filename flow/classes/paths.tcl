# Every endpoint's worst path, and in full the worst path of each pair of start and end register groups (a
# name with its indices taken out), for each check in classes_checks ({name scene side}; an empty scene with
# one corner loaded). Written to classes_dir for flow/classes/classify.py.
file mkdir $classes_dir

# Each call adds one JSON document to file. Path ends are only valid until the next search, so every worst
# path is searched again on its own and written at once.
proc json_path {options start end file} {
    set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_cells [file dirname $start]]}]
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set path_ends [find_timing_paths {*}$options -from $from -to $to -group_path_count 1]
    if {[llength $path_ends] == 0} {
        error "no path from $start to $end"
    }
    set args {-format json -fields {slew cap input fanout}}
    sta::parse_report_path_options json_path args full 0
    sta::redirect_file_append_begin $file
    sta::report_path_ends $path_ends
    sta::redirect_file_end
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

# Registers, SRAMs and input ports, by name without indices; spares have no paths
proc start_groups {} {
    set groups {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[string match spare_* $name] || !([string match *dfr* $cell] || [string match RM_* $cell])} continue
        dict lappend groups [regsub -all {\[[0-9]+\]} $name {[]}] $inst
    }
    foreach port [all_inputs] {
        dict lappend groups [regsub -all {\[[0-9]+\]} [get_full_name $port] {[]}] $port
    }
    return $groups
}

source /opt/signoff/sdc.tcl
set figures [open $classes_dir/figures.txt a]
foreach scene [lsort -unique [lmap check $classes_checks {lindex $check 1}]] {
    foreach clock {clk pclk} {
        puts $figures [format "mean_arrival %s %s %.4f" [expr {$scene eq "" ? "-" : $scene}] $clock \
            [mean_clock_arrival $clock {*}$scene]]
    }
}

proc keep_worst {worst_name path_end} {
    upvar 1 $worst_name worst
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set key [regsub -all {\[[0-9]+\]} "$start $end" {[]}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
    }
    return [list $slack $start $end]
}

foreach check $classes_checks {
    lassign $check name scene side
    set options [list -path_delay $side -endpoint_path_count 1 -slack_max 1000]
    if {$scene ne ""} {
        lappend options -scenes $scene
    }
    set ends [open $classes_dir/ends_$name.tsv w]
    set worst {}
    foreach path_end [find_timing_paths {*}$options -group_path_count 1000000] {
        lassign [keep_worst worst $path_end] slack start end
        puts $ends [join [list [format %.4f $slack] $start $end \
            [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]] \t]
    }
    close $ends

    # A group's paths that are no endpoint's worst still give the worst of their pair of groups, for setup
    if {$side eq "max"} {
        foreach {group starts} [start_groups] {
            foreach path_end [find_timing_paths {*}$options -group_path_count 1000000 -from $starts] {
                keep_worst worst $path_end
            }
        }
    }

    set file $classes_dir/worst_$name.json
    close [open $file w]
    dict for {key value} $worst {
        json_path $options [lindex $value 1] [lindex $value 2] $file
    }
    puts $figures "checked $name [dict size $worst] groups"
}
close $figures
