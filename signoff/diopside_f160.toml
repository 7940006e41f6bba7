# Diopside on IHP SG13G2, flat, at 160 MHz: release 1.3's function in the same outline and pins.
include = "signoff/diopside_f160.limits.toml"
design = "designs/diopside_f160.json"
patience = 4

[vars]
layout = "build/diopside_f160/final"
views = "build/diopside_f160/views"

[files]
synth = "build/diopside_f160/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Hand-off views that the neighbouring blocks read, committed in views/
[[rebuilt]]
committed = "views/pins_*.csv"
built = "$views/pins_*.csv"

[[rebuilt]]
committed = "views/spares.csv"
built = "$views/spares.csv"

# Checksum of every stage's result, from the netlist to the GDS: a rebuild of the commit gives the layout
# that was signed off, byte for byte
[[rebuilt]]
committed = "views/layout_checksum.txt"
built = "$views/layout_checksum.txt"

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

# The specification budgets only the functional interfaces. The scan ports take
# the memory port's budget in func, and every port a quarter of the 40 ns shift
# period in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.19]
output_ns = [0.0, 2.19]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]",
         "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[28]",
         "apb_prdata[29]", "apb_prdata[31]"]
reason = "the APB registers are 16 bits wide or less, and these read data bits are 0 in every register, ID included"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
         "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register has write bits above bit 5"

[[allow]]
what = "unread_input"
names = ["seq_cw[61]", "seq_cw[62]", "seq_cw[63]", "seq_cw[64]", "seq_cw[65]", "seq_cw[66]",
         "seq_cw[67]", "seq_cw[68]", "seq_cw[69]", "seq_cw[70]", "seq_cw[71]", "seq_cw[72]",
         "seq_cw[73]", "seq_cw[74]", "seq_cw[75]", "seq_cw[76]", "seq_cw[77]", "seq_cw[78]",
         "seq_cw[79]", "seq_cw[80]", "seq_cw[81]", "seq_cw[82]", "seq_cw[83]", "seq_cw[84]",
         "seq_cw[85]", "seq_cw[86]", "seq_cw[87]", "seq_cw[88]", "seq_cw[89]", "seq_cw[90]",
         "seq_cw[91]", "seq_cw[92]", "seq_cw[93]", "seq_cw[94]", "seq_cw[95]"]
reason = "reserved bits of the control word, which the specification says are 0 and not read"

# Crossings between clk and pclk
# In test mode each reset bypasses its synchronizer, so shift takes these two first
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n reaches the clk flip-flops and the pclk reset catch directly; the tester asserts and releases it with both clocks stopped"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "in test mode presetn reaches the pclk flip-flops and the clk reset catch directly; the tester asserts and releases it with both clocks stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stages[*]_reg"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.stages[*]_reg"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchronizer in pclk"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.stages[1]_reg", "apb_reset_sync.stages[1]_reg"]
modes = ["func"]
reason = "each domain's reset is caught in the other domain by a flop that it sets, followed by a two-flop synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.core_request_reg", "apb_regs.core_acknowledge_reg", "apb_regs.mode_request_reg", "apb_regs.mode_acknowledge_reg"]
reason = "request and acknowledge of the two four-phase handshakes between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.request_register[*]_reg", "apb_regs.request_write_reg", "apb_regs.request_data[*]_reg"]
reason = "core register access held in pclk while the request is up; clk uses it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.snapshot[*]_reg"]
reason = "read snapshot held in clk while the acknowledge is up; pclk takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.mode_data_reg"]
reason = "MODE held in pclk while the mode request is up; clk copies it only after the synchronized request"
