# Worst slack of each port group of the func SDC on a final layout, one corner a session: setup and hold
# at slow, hold at fast. For the port budget table of doc/integration.rst.
#
# Usage: PORT_SLACK_LAYOUT=DIR openroad -exit -no_init -no_splash flow/reports/port_slack.tcl
# DIR holds final.odb and parasitics/CORNER.spef. Prints one line a group and fails on a group whose ports
# match nothing or that has no timed path.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/reports/corner_sessions.tcl
set groups {
    mem_in    in  {mem_rdata[*] mem_rcheck[*]}
    mem_out   out {mem_wdata[*] mem_wcheck[*] mem_wstrb[*]}
    tor_in    in  {tor_rx_data[*] tor_rx_valid}
    tor_ready in  {tor_tx_ready}
    tor_out   out {tor_tx_data[*] tor_tx_valid tor_rx_ready}
    seq_in    in  {seq_cw[*]}
    seq_out   out {seq_flags[*]}
    apb_in    in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out   out {apb_prdata[*] apb_pready apb_pslverr}
}

proc session {layout corner} {
    load_layout $::root $layout $corner flow/diopside.sdc
    foreach {name direction patterns} $::groups {
        set ports [get_ports $patterns]
        if {[llength $ports] == 0} {
            error "group $name matches no port"
        }
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set line "$corner $name"
        foreach delay {max min} {
            set path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
            if {[llength $path] == 0} {
                error "group $name has no $delay path at $corner"
            }
            set path [lindex $path 0]
            append line [format " %s %.3f %s" $delay [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts $line
    }
}

corner_sessions port_slack {slow fast} [info script]
