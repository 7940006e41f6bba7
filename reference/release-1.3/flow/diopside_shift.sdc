# Diopside on IHP SG13G2, scan shift mode

# Clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Shift mode: the internal resets follow rst_n and presetn directly.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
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

# Chains 0 to 7 in clk, chain 8 in pclk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max 10.0 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Scan enable from the tester, timed against both clocks since it loads chains and clock gates in each.
# A delay against one clock alone would make its loads in the other a crossing.
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]

# Functional ports keep their clocks and a quarter of the shift period
set core_in [get_ports {seq_cw[*] mem_rdata[*] mem_rcheck[*] tor_rx_data[*] tor_rx_valid tor_tx_ready}]
set core_out [get_ports {seq_flags[*] mem_wdata[*] mem_wcheck[*] mem_wstrb[*] tor_tx_data[*] tor_tx_valid tor_rx_ready}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_clock -max 10.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 10.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out
set_input_delay {*}$apb_clock -max 10.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Asynchronous resets, bounded by one core period. In test mode they reach the flip-flops directly.
set_max_delay -ignore_clock_latency 7.14 -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk stay asynchronous between registers. No chain crosses between them, and the functional
# crossings keep their bound. Paths from ports keep their setup and hold.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set_max_delay -ignore_clock_latency 7.14 -from $core_registers -to $apb_registers
# A crossing from clk to pclk has no hold relation.
set_false_path -hold -from $core_registers -to $apb_registers
# The same bound from pclk to clk.
set_max_delay -ignore_clock_latency 7.14 -from $apb_registers -to $core_registers
# A crossing from pclk to clk has no hold relation.
set_false_path -hold -from $apb_registers -to $core_registers
