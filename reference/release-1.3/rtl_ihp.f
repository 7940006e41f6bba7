reference/release-1.3/rtl/hsiao_pkg.sv
reference/release-1.3/rtl/sync_bit.sv
reference/release-1.3/rtl/reset_sync.sv
reference/release-1.3/rtl/reset_catch.sv
reference/release-1.3/rtl/secded_encode.sv
reference/release-1.3/rtl/secded_decode.sv
reference/release-1.3/rtl/seed_rom.sv
reference/release-1.3/rtl/seed_table.sv
reference/release-1.3/rtl/fma.sv
reference/release-1.3/rtl/mem_port.sv
reference/release-1.3/rtl/torus_port.sv
reference/release-1.3/rtl/apb_regs.sv
reference/release-1.3/rtl/control.sv
reference/release-1.3/rtl/rf_clear.sv
reference/release-1.3/rtl/regfile.sv
reference/release-1.3/rtl/operand_stage.sv
reference/release-1.3/rtl/cond_stack.sv
reference/release-1.3/rtl/diopside.sv
reference/release-1.3/rtl/ihp/rf_sram.sv
reference/release-1.3/rtl/ihp/clock_gate.sv
