# Leiria-EC top, functional mode, 1.1 GHz grade

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Hold scan_en low, because nothing shifts and every clock gate's test enable stays off.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because the reset synchronizers are only bypassed in scan.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Symbol streams
set_input_delay {*}$core -max 408 [get_ports {sym_valid[*] sym_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sym_valid[*] sym_data[*]}]
set_output_delay {*}$core -max 408 [get_ports {sym_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {sym_ready[*]}]

# Byte stream to the DMA
set_input_delay {*}$core -max 453 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 453 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid[*] m_axis_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid[*] m_axis_tuser*}]

# Register slave
set ahb_inputs [get_ports {s_ahb_hsel s_ahb_haddr[*] s_ahb_htrans[*] s_ahb_hwrite s_ahb_hsize[*] s_ahb_hwdata[*] s_ahb_hready}]
set ahb_outputs [get_ports {s_ahb_hreadyout s_ahb_hrdata[*] s_ahb_hresp irq}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 18 shift on clk and chain 19 on hclk. Nothing shifts in this mode, so the ports get a
# small budget (200 ps) only to keep every port constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 200 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 200 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Core reset
# rst_n asserts at any time and is released through the core's synchronizer, so it is timed against
# clk only to be bounded.
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound rst_n to one core period, so that its assertion reaches both synchronizer stages in one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# Drop the removal check of rst_n, because release is resynchronized.
set_false_path -hold -from [get_ports rst_n]

# Test mode
# test_mode is held low above, but it passes the reset bypass into register enables, so it gets a
# delay too and every path through the bypass stays timed where the case analysis does not apply.
set_input_delay {*}$core 0 [get_ports test_mode]

# Fabric reset
# AHB-Lite releases hresetn synchronously to hclk, and the slave takes it as a synchronous reset, so
# it has the budget of the other bus inputs.
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Clock domain crossings
# Bound clk to hclk paths to one core period. They are handshake and held data read through two-stage
# synchronizers, so the data settles before the synchronized handshake is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 909
# Bound hclk to clk paths to one core period, for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 909
# Drop hold between the asynchronous clocks, because the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
