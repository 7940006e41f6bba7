rtl/hsiao_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/reset_catch.sv
rtl/secded_encode.sv
rtl/secded_decode.sv
rtl/seed_rom.sv
rtl/seed_table.sv
rtl/fma.sv
rtl/mem_port.sv
rtl/torus_port.sv
rtl/apb_regs.sv
rtl/control.sv
rtl/rf_clear.sv
rtl/regfile.sv
rtl/operand_stage.sv
rtl/cond_stack.sv
rtl/diopside.sv
rtl/sky130/rf_sram.sv
rtl/sky130/clock_gate.sv
