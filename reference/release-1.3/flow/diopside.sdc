# Diopside on IHP SG13G2, functional mode

# Clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The resets are synchronized in functional mode, not passed through.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation, SRAMs included since they have slow, typical and fast views
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

set memory_in [get_ports {mem_rdata[*] mem_rcheck[*]}]
set memory_out [get_ports {mem_wdata[*] mem_wcheck[*] mem_wstrb[*]}]
set_input_delay {*}$core_clock -max 2.5 $memory_in
set_input_delay {*}$core_clock -min 0.0 $memory_in
set_output_delay {*}$core_clock -max 2.5 $memory_out
set_output_delay {*}$core_clock -min 0.0 $memory_out

set torus_in [get_ports {tor_rx_data[*] tor_rx_valid tor_tx_ready}]
set torus_out [get_ports {tor_tx_data[*] tor_tx_valid tor_rx_ready}]
set_input_delay {*}$core_clock -max 2.9 $torus_in
set_input_delay {*}$core_clock -min 0.0 $torus_in
set_output_delay {*}$core_clock -max 2.9 $torus_out
set_output_delay {*}$core_clock -min 0.0 $torus_out

set sequencer_in [get_ports {seq_cw[*]}]
set sequencer_out [get_ports {seq_flags[*]}]
set_input_delay {*}$core_clock -max 3.6 $sequencer_in
set_input_delay {*}$core_clock -min 0.0 $sequencer_in
set_output_delay {*}$core_clock -max 3.6 $sequencer_out
set_output_delay {*}$core_clock -min 0.0 $sequencer_out

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 8.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Scan ports. Chains 0 to 7 run in clk and chain 8 in pclk, and scan_out carries each chain's last flip-flop.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 2.5 $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max 2.5 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets. Their assertion is bounded by one core period, and their release is synchronized inside.
set_max_delay -ignore_clock_latency 7.14 -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every crossing ends in a synchronizer or in a handshake with held data,
# so only its delay is bounded, by one core period.
set_max_delay -ignore_clock_latency 7.14 -from [get_clocks clk] -to [get_clocks pclk]
# A crossing from clk to pclk has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay -ignore_clock_latency 7.14 -from [get_clocks pclk] -to [get_clocks clk]
# A crossing from pclk to clk has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
