# Hand-off views at one corner (VIEW_CORNER), each corner in a session of its own: with several corners loaded,
# a timing model takes the slow corner's clock-to-output at the fast one too.
source flow/common.tcl
source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_parasitics $view_dir/$corner.spef

# The model's arcs start at the pins. The SDC's driving cells and loads would be folded into every arc.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
write_timing_model -library_name diopside_$corner -cell_name diopside $view_dir/diopside_$corner.lib

# Netlists, constraints and the abstract once, from the slow session
if {$corner eq "slow"} {
    write_verilog $view_dir/diopside.v
    write_verilog -include_pwr_gnd $view_dir/diopside_power.v
    write_sdc -no_timestamp $view_dir/diopside.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/diopside.lef
}
