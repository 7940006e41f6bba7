# Flow settings for Diopside, grouped by stage

# Thread counts of the layout stages: global route, detailed route and the routed ECO at ROUTE_THREADS,
# every other stage at LAYOUT_THREADS. A stage gives the same database every run at one count, so they are
# fixed here, and neither the environment, make's command line nor make -j changes them.
override LAYOUT_THREADS := 4
override ROUTE_THREADS := 8

# Core clock period (ns), as flow/diopside.sdc gives it; flow/sdc_period.py writes that file from it
CORE_PERIOD_NS := 6.25

# Kits
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SKY130_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEF := $(IHP_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export SLOW_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The SRAM has no fast view at -40 C, and -55 C is the nearest
export FAST_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IHP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IHP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export RC_SETTINGS := flow/rc.tcl
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIE_HIGH := sg13g2_tiehi L_HI
export TIE_LOW := sg13g2_tielo L_LO
export SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist

# Synthesis, IHP
export IHP_SYNTH_LIB := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IHP_SYNTH_MACRO_LIB := $(IHP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export IHP_ABC_PERIOD_PS := 6250
export IHP_ABC_DRIVER := sg13g2_buf_4
export IHP_ABC_LOAD_FF := 6
export IHP_PASS_BUFFER := sg13g2_buf_1 A X
export IHP_DONT_USE := $(DONT_USE)
export IHP_TIE_HIGH := $(TIE_HIGH)
export IHP_TIE_LOW := $(TIE_LOW)
export SYNTH_ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Yosys inline ABC script (commas become blanks): maps for delay against the period, then sizes.
export ABC_SCRIPT := +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c

# Synthesis, sky130hd reference
export SKY130_SYNTH_LIB := $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SKY130_SYNTH_MACRO_LIB := $(SKY130_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SKY130_ABC_PERIOD_PS := 11760
export SKY130_ABC_DRIVER := sky130_fd_sc_hd__buf_1
export SKY130_ABC_LOAD_FF := 5
export SKY130_PASS_BUFFER := sky130_fd_sc_hd__buf_4 A X
export SKY130_TIE_HIGH := sky130_fd_sc_hd__conb_1 HI
export SKY130_TIE_LOW := sky130_fd_sc_hd__conb_1 LO
export SKY130_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Floorplan. The die is release 1.3's outline, frozen with its RTL at 52% utilization (4:1), and the
# margin is rounded up to the site and row grid (30.24 um).
export DIE_SIZE := 3417.12 854.28
export CORE_MARGIN := 20
# Planned starting utilization, which the floorplan check holds within its tolerance
export CORE_UTILIZATION := 0.52
export SRAM_CHANNEL := 430
export SRAM_HALO := 20
export CHANNEL_BLOCKAGE_DENSITY := 30
# SRAM lane and copy from the instance name (Tcl regular expressions), copies a, b, c, s in index order
export SRAM_LANE_PATTERN := g_regfile\[([01])\]
export SRAM_COPY_PATTERN := g_copy\[([0-3])\]
export SRAM_COPY_NAMES := a b c s
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal2
export TIE_SEPARATION := 10
# Flip-flops and their scan equivalents, pairwise
export SCAN_CELLS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# Scan
export SCAN_CHAINS_CORE := 8
export SCAN_CHAINS_APB := 1

# Power grid
export GRID_RAIL_WIDTH := 0.44
export GRID_TOP_WIDTH := 2.2
export GRID_TOP_PITCH := 75.6
export GRID_TOP_OFFSET := 13.6
export GRID_MACRO_WIDTH := 2.0
export GRID_MACRO_PITCH := 20.0
export GRID_MACRO_OFFSET := 10.0

# Electrical repair at every stage. Margins below the slew and capacitance limits (percent). An X1 cell
# reached the slew limit on about 900 um of extracted Metal5, so wires are buffered at 600 um.
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
export MAX_WIRE_LENGTH := 600

# Placement
export ROUTING_LAYERS := Metal2-Metal5
export SCAN_ENABLE_DELAY_CELL := sg13g2_dlygate4sd3_1
export SCAN_ENABLE_DELAY_STAGES := 4
export PORT_BUFFER := sg13g2_buf_4
export PLACE_DENSITY := 0.62
# Register regions (flow/regions.tcl): share of a region's area that its registers take, depth of the regions
# at the pins, height of the operand stage's and the APB block's, and the gap between neighbours (um)
export REGION_FILL := 0.35
export REGION_PIN_DEPTH := 90
export REGION_OPERAND_HEIGHT := 100
export REGION_GAP := 10
# Without timing weights the placer pulled registers toward far loads, such as a result register toward its
# four SRAM copies, and left X1 gates to drive the wire (run 012: -0.326 ns at global route, +0.037 ns with)
export PLACE_TIMING_DRIVEN := 1
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_REPAIR_TIMING := 1
export PLACE_REPAIR_TNS := 100
# Nets with more pins than this are left out of the mirroring's lengths, as the kit flow's mirroring does
export MIRROR_MAX_PINS := 100
# Longest SRAM read-data net at placement (um, half perimeter): its capture register sits beside the pin,
# since the SRAM drives at most 64 fF
export CAPTURE_WIRE_LIMIT := 100

# Spare cells: the mix of one cluster (master and count), its rows, and the reach from a register to a
# cluster's centre at placement, 25 um inside the final bound for the cluster's extent and later moves
export SPARE_MIX := sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_4 1 sg13g2_buf_8 1
export SPARE_ROWS := 3
export SPARE_REACH := 125
export SPARE_SITE_PITCH := 10
export SPARE_BOUND := 150

# Clock tree
export CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
# At 100 um the pclk root drove 16 sinks, twice the fanout limit
export CTS_BUFFER_DISTANCE := 50
# Worst slew on a branch net at the slow corner's estimate above which its buffer is sized up (ns). The
# estimate read 0.171 ns where the typical corner read 129 ps routed (run 028).
export CLOCK_BRANCH_SLEW := 0.12
export CTS_WIRE_LAYER := Metal4
# SRAM clock pins ahead of the registers' mean arrival (ns), within the skew target over every clk sink
export SRAM_CLOCK_OFFSET := 0.35
export CLOCK_SKEW_TARGET := 0.45
# Capture registers' clock after their SRAM's clock pins (ns), reached with buffers after their clock gates
export CAPTURE_CLOCK_DELAY := 0.3
export CAPTURE_CLOCK_BUFFER := sg13g2_buf_4
export CTS_REPAIR_TNS := 100
# Global-route estimates ran 0.10 ns above extraction at the median of the worst 200 endpoints (run 009)
export SETUP_MARGIN := 0.1
export HOLD_MARGIN := 0.04

# Global route. Metal2 and Metal3 carry most pins and vias, and holding back more of them shortens detailed routing.
export DIODE_CELL := sg13g2_antennanp
export GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_CONGESTION_ITERATIONS := 50
export GRT_REPAIR_TNS := 50
# Clock gates' registers within this of the free registers' mean on routed parasitics, in steps of one buffer
export CLOCK_GROUP_TOLERANCE := 0.1
export CLOCK_TRIM_BUFFER := sg13g2_buf_2
export CLOCK_TRIM_STEP := 0.09
export ANTENNA_ITERATIONS := 5
export ANTENNA_MARGIN := 30

# Detailed route
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DROUTE_END_ITERATION := 64
export ANTENNA_ROUTE_ROUNDS := 3

# Routed ECO, with a margin above zero setup slack (ns) on estimated nets
export ECO_REPAIR_TNS := 100
export ECO_SETUP_MOVES := unbuffer,sizedown,sizeup,clone,split
export ECO_SETUP_MARGIN := 0.05
# Hold margin of the routed ECO. Its parasitics are extracted, and its fast-corner hold read as sign-off's
# (+0.021 ns both, run 028). With the 0.04 ns of the earlier stages it added 45 hold buffers to a layout
# that already met hold by 0.016 ns, and touched 103 nets (run 028); a real miss is still mended.
export ECO_HOLD_MARGIN := 0.01
# The kit's fanout limit, which the SDC repeats
export MAX_FANOUT := 8

# Parasitics, with capacitance scaled per corner as the kit's other rule sets spread
export RCX_RULES := $(IHP_PLATFORM)/rcx_patterns.rules
export RC_SCALES := slow 1.12 typ 1.0 fast 0.88

# GDS from the kit's layouts
export LAYOUT_TECH := $(IHP_PLATFORM)/sg13g2.lyt
export LAYOUT_MAP := $(IHP_PLATFORM)/sg13g2.map
export LAYOUT_PROPERTIES := $(IHP_PLATFORM)/sg13g2.lyp
export LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
# The SRAM layout holds empty placeholder cells
export LAYOUT_ALLOW_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_
export LAYOUT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(IHP_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

SYNTH_SETTINGS := IHP_SYNTH_LIB IHP_SYNTH_MACRO_LIB IHP_ABC_PERIOD_PS IHP_ABC_DRIVER IHP_ABC_LOAD_FF IHP_PASS_BUFFER SYNTH_ADDER_MAP ABC_SCRIPT IHP_DONT_USE IHP_TIE_HIGH IHP_TIE_LOW
SKY130_SYNTH_SETTINGS := SKY130_SYNTH_LIB SKY130_SYNTH_MACRO_LIB SKY130_ABC_PERIOD_PS SKY130_ABC_DRIVER SKY130_ABC_LOAD_FF SKY130_PASS_BUFFER SKY130_TIE_HIGH SKY130_TIE_LOW SKY130_DONT_USE SYNTH_ADDER_MAP ABC_SCRIPT
FLOORPLAN_SETTINGS := LAYOUT_THREADS TECH_LEF CELL_LEF MACRO_LEF SLOW_LIBS DIE_SIZE CORE_MARGIN SRAM_CHANNEL SRAM_HALO CHANNEL_BLOCKAGE_DENSITY SRAM_LANE_PATTERN SRAM_COPY_PATTERN SRAM_COPY_NAMES PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL TIE_SEPARATION SCAN_CELLS TIE_HIGH TIE_LOW
SCAN_SETTINGS := LAYOUT_THREADS SCAN_CELLS
PDN_SETTINGS := LAYOUT_THREADS GRID_RAIL_WIDTH GRID_TOP_WIDTH GRID_TOP_PITCH GRID_TOP_OFFSET GRID_MACRO_WIDTH GRID_MACRO_PITCH GRID_MACRO_OFFSET SRAM_CELL
PLACE_SETTINGS := LAYOUT_THREADS REGION_FILL REGION_PIN_DEPTH REGION_OPERAND_HEIGHT REGION_GAP MIRROR_MAX_PINS SCAN_ENABLE_DELAY_CELL SCAN_ENABLE_DELAY_STAGES SPARE_MIX SPARE_ROWS SPARE_REACH SPARE_SITE_PITCH MAX_FANOUT TIE_LOW SLOW_LIBS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH RC_SETTINGS RC_SCALES DONT_USE ROUTING_LAYERS PORT_BUFFER PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_ROUTABILITY_DRIVEN PLACE_REPAIR_TIMING PLACE_REPAIR_TNS SCAN_CHAINS_CORE SCAN_CHAINS_APB
CTS_SETTINGS := LAYOUT_THREADS CAPTURE_CLOCK_DELAY CAPTURE_CLOCK_BUFFER CLOCK_TRIM_STEP MIRROR_MAX_PINS CLOCK_BRANCH_SLEW SLOW_LIBS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH FAST_LIBS RC_SETTINGS RC_SCALES DONT_USE CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE SRAM_CLOCK_OFFSET CLOCK_SKEW_TARGET CTS_REPAIR_TNS SETUP_MARGIN HOLD_MARGIN
GRT_SETTINGS := ROUTE_THREADS CAPTURE_CLOCK_DELAY SLOW_LIBS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH FAST_LIBS RC_SETTINGS RC_SCALES DONT_USE ROUTING_LAYERS DIODE_CELL GRT_LAYER_ADJUSTMENTS CLOCK_GROUP_TOLERANCE CLOCK_TRIM_BUFFER CLOCK_TRIM_STEP SRAM_CLOCK_OFFSET CLOCK_SKEW_TARGET GRT_CONGESTION_ITERATIONS GRT_REPAIR_TNS ANTENNA_ITERATIONS ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN
ROUTE_SETTINGS := ROUTE_THREADS SLOW_LIBS RC_SETTINGS RC_SCALES ROUTING_LAYERS FILL_CELLS DROUTE_END_ITERATION ANTENNA_ROUTE_ROUNDS DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN
ECO_SETTINGS := ROUTE_THREADS CLOCK_SKEW_TARGET CLOCK_TRIM_BUFFER CLOCK_TRIM_STEP ECO_HOLD_MARGIN SLOW_LIBS FAST_LIBS RC_SETTINGS RC_SCALES DONT_USE ROUTING_LAYERS ECO_SETUP_MOVES SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN MAX_FANOUT DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUTE_ROUNDS GRT_CONGESTION_ITERATIONS GRT_LAYER_ADJUSTMENTS FILL_CELLS DROUTE_END_ITERATION ECO_REPAIR_TNS SETUP_MARGIN HOLD_MARGIN RCX_RULES RC_SCALES
GDS_SETTINGS := LAYOUT_ALLOW_EMPTY LAYOUT_TECH LAYOUT_MAP LAYOUT_PROPERTIES LAYOUT_LEFS LAYOUT_GDS
PARASITICS_SETTINGS := LAYOUT_THREADS RCX_RULES RC_SCALES
VIEWS_SETTINGS := SLOW_LIBS TYP_LIBS FAST_LIBS
