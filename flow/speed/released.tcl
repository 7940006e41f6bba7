# Paths of the released layout at one corner (SPEED_CORNER) under SPEED_SDC, on its extracted parasitics
source flow/common.tcl
source flow/corners.tcl

set corner $::env(SPEED_CORNER)
load_final $corner
read_sdc $::env(SPEED_SDC)
read_parasitics $out_dir/parasitics/$corner.spef

set speed_checks [dict get {slow {{setup_slow "" max} {hold_slow "" min}} fast {{hold_fast "" min}}} $corner]
source flow/speed/paths.tcl
