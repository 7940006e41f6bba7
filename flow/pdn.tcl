# Power grid: Metal1 rails, TopMetal1 stripes with the block's supply pins, Metal5 straps over the SRAMs
source flow/common.tcl

load_stage scan

# Supply nets, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
    -offset $::env(GRID_TOP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELL) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_MACRO_WIDTH) -pitch $::env(GRID_MACRO_PITCH) \
    -offset $::env(GRID_MACRO_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_stage pdn
