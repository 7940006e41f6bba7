# Database of the patched layout, from the patched DEF with the changed nets' routing spliced in
source flow/common.tcl

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $out_dir/eco_spliced.def

# The DEF holds the channels' placement blockages as partial only, since OpenROAD cannot read SOFT with
# PARTIAL. They are soft in release 1.2's database, so they are made soft again.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
    }
}
set antennas [check_antennas -report_file $report_dir/eco_final_antennas.rpt]
if {$antennas > 0} {
    error "eco_final: $antennas antenna violations"
}
write_db $out_dir/final.odb
