# Diopside on IHP SG13G2, flat, at 140 MHz.
include = "signoff/diopside.limits.toml"
design = "designs/diopside.json"
patience = 4

[files]
synth = "build/diopside/synth.v"
odb = "build/diopside/final.odb"
gds = "build/diopside/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/diopside.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/diopside_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode at 0"

[power]
workload = "test=workload"
