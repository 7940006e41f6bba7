# Wire parasitics for placement and global-route estimates, fitted to the extracted routed layout of run 008.
# The platform's figures put signal-layer resistance 1.5 to 6 times above extraction and vias at a tenth of it.
# A high wire resistance hides a long net's far capacitance from its driver, so long nets on small drivers
# looked light until they were extracted.

# Resistance (kohm/um, kohm a via), the same at every corner
set layer_resistance {Metal1 8.54576e-03 Metal2 4.35e-04 Metal3 4.40e-04 Metal4 4.35e-04 Metal5 4.40e-04}
set via_resistance {Via1 2.0e-02 Via2 2.0e-02 Via3 2.0e-02 Via4 2.0e-02 TopVia1 0.4e-03 TopVia2 0.22e-03}

# Capacitance at the extraction rules' nominal scale (pF/um), scaled by each corner as extraction is
set layer_capacitance {Metal1 1e-10 Metal2 1.120e-04 Metal3 1.584e-04 Metal4 1.225e-04 Metal5 1.771e-04}
set signal_capacitance 1.480e-04
set signal_resistance 4.38e-04

set rc_scales [dict create {*}$::env(RC_SCALES)]
if {[catch {sta::find_scene fast} scene] || $scene eq "NULL"} {
    set rc_corners [list "" [dict get $rc_scales slow]]
} else {
    set rc_corners [list slow [dict get $rc_scales slow] fast [dict get $rc_scales fast]]
}
foreach {corner scale} $rc_corners {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer resistance} $layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}] {*}$corner_option
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance {*}$corner_option
    }
    set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $scale}] \
        {*}$corner_option
    set_wire_rc -clock -resistance [dict get $layer_resistance Metal4] \
        -capacitance [expr {[dict get $layer_capacitance Metal4] * $scale}] {*}$corner_option
}
