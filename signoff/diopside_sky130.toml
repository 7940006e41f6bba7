# Diopside sky130hd reference: synthesized only, at 85 MHz.
include = "signoff/diopside_sky130.limits.toml"
design = "designs/diopside_sky130.json"
patience = 4

[files]
synth = "build/diopside_sky130/synth.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Port budgets: the IHP block's, scaled from 7.14 ns to this level's 11.76 ns,
# with the APB budget unchanged since pclk is the same.
[[timing.port]]
name = "mem_*"
input_ns = [0.0, 4.12]
output_ns = [0.0, 4.12]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "tor_*"
input_ns = [0.0, 4.78]
output_ns = [0.0, 4.78]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 5.93]
output_ns = [0.0, 5.93]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.12]
output_ns = [0.0, 4.12]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
