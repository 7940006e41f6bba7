# Diopside sky130hd reference: synthesized only, at 85 MHz.
include = "signoff/diopside_sky130.limits.toml"
design = "designs/diopside_sky130.json"
patience = 4

[files]
synth = "build/diopside_sky130/synth.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
