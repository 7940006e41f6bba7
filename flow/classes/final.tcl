# Paths of the final layout at one corner (CLASSES_CORNER) on its extracted parasitics, for
# flow/classes/classify.py in CLASSES_DIR
source flow/common.tcl
source flow/corners.tcl

set corner $::env(CLASSES_CORNER)
load_final $corner
read_constraints
read_parasitics $out_dir/parasitics/$corner.spef

set classes_dir $::env(CLASSES_DIR)
set classes_checks [dict get {slow {{setup_slow "" max} {hold_slow "" min}} fast {{hold_fast "" min}}} $corner]
source flow/classes/paths.tcl
