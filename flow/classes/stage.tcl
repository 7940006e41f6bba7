# Paths of the synthesized netlist without wires, or of the placed database on the placer's estimate, for
# flow/classes/classify.py in CLASSES_DIR. The clocks are still ideal, so only setup at slow is recorded.
source flow/common.tcl

set stage $::env(CLASSES_STAGE)
if {$stage eq "synth"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(MACRO_LEF)
    read_libraries
    read_verilog $out_dir/synth.v
    link_design diopside
} else {
    load_stage $stage
}
read_constraints
if {$stage ne "synth"} {
    estimate_parasitics -placement
}

set classes_dir $::env(CLASSES_DIR)
set classes_checks {{setup_slow "" max}}
source flow/classes/paths.tcl
