# Trial clock tree with the stock builder, then the port budgets again against the built tree
source flow/common.tcl
source flow/reports/timing.tcl

load_stage place
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets
global_connect
detailed_placement
check_placement -verbose

# Port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts
source flow/reports/clock_spread.tcl
report_clock_spread clk $report_dir/cts_clock_spread.rpt
report_clock_spread pclk $report_dir/cts_pclk_spread.rpt
write_stage cts
