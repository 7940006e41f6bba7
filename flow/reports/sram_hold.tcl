# Hold slack at every driven SRAM input, slow and fast corners
proc worst_path_slack {pin side corner} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Buffer and delay stages that serve this SRAM alone, from the pin back to the branch
proc private_stages {iterm} {
    set inst [$iterm getInst]
    set count 0
    set net [$iterm getNet]
    while {1} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other getInst] ne $inst && ![string match *antenna* [[[$other getInst] getMaster] getName]]} {
                return $count
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
            return $count
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
            return $count
        }
        incr count
        set net [[$cell findITerm A] getNet]
    }
}

proc report_sram_hold {file} {
    set out [open $file w]
    puts $out "Hold slack at the driven SRAM inputs (ns), slow and fast corners, and buffer stages that serve the pin's SRAM alone"
    set summary {}
    foreach inst [sram_instances] {
        set name [$inst getName]
        set worst {slow 1e9 fast 1e9}
        set count 0
        set stages 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
            set slow [worst_path_slack $pin min slow]
            set fast [worst_path_slack $pin min fast]
            if {$slow eq "" || $fast eq ""} continue
            incr count
            set private [private_stages $iterm]
            incr stages $private
            dict set worst slow [expr {min([dict get $worst slow], $slow)}]
            dict set worst fast [expr {min([dict get $worst fast], $fast)}]
            puts $out [format "  %-60s %7.3f %7.3f %2d" [get_full_name $pin] $slow $fast $private]
        }
        lappend summary [format "%-50s %3d pins, worst %7.3f slow %7.3f fast, %3d stages after the branch" \
            [string map {\\ {}} $name] $count [dict get $worst slow] [dict get $worst fast] $stages]
    }
    puts $out "\nWorst by SRAM"
    puts $out [join $summary "\n"]
    close $out
    puts [join $summary "\n"]
}
