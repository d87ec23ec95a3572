# Tile engine, functional mode

# Core clock
create_clock -name clk -period 1005 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low in this mode, because nothing shifts and every clock gate's test enable stays off.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM twice as much, because it has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
# The registers at each side of the engine boundary take 40% of the period, so 60% lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 603

# Earliest inputs from the top's launch
# On the 2.0 layouts (run leiria_ec_16) the top's earliest arrivals at FF, after the engine's mean
# register clock, were 15.9 ps on ld_ and 19.2 ps on rst_n, including the top's driver, because the
# engines are now clocked level with the top. The driving cell below adds about 12.5 ps, so 3 ps and
# 5 ps leave about 0.4 and 1.7 ps of those arrivals for the top's layout to move, and flat timing
# checks the rest.
set earliest 3
set earliest_reset 5

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min $earliest_reset [get_ports rst_n]

# Symbol words
set_input_delay {*}$outside -max $budget [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports sym_ready]
set_output_delay {*}$outside -min 0 [get_ports sym_ready]

# Context load
set_input_delay {*}$outside -max $budget [get_ports {ld_valid ld_row[*] ld_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {ld_valid ld_row[*] ld_data[*]}]

# Context save
set_input_delay {*}$outside -max $budget [get_ports sv_req]
set_input_delay {*}$outside -min $earliest [get_ports sv_req]
set_output_delay {*}$outside -max $budget [get_ports {sv_valid sv_row[*] sv_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sv_valid sv_row[*] sv_data[*]}]

# Byte stream
set_input_delay {*}$outside -max $budget [get_ports bs_ready]
set_input_delay {*}$outside -min $earliest [get_ports bs_ready]
set_output_delay {*}$outside -max $budget [get_ports {bs_valid bs_data[*] bs_keep[*] bs_last}]
set_output_delay {*}$outside -min 0 [get_ports {bs_valid bs_data[*] bs_keep[*] bs_last}]

# Status
set_output_delay {*}$outside -max $budget [get_ports {st_idle st_tile_done}]
set_output_delay {*}$outside -min 0 [get_ports {st_idle st_tile_done}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
