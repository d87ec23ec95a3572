# Reset and worst register paths of the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FINAL_DATABASE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FINAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
set report $::env(PATHS_REPORT)

# Trace rst_n to every pin where it ends
with_output_to_variable text {
    report_checks -from [get_ports rst_n] -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
}
set channel [open $report w]
puts $channel "rst_n, slow corner, every endpoint\n$text"

# Worst paths between registers, apart from the ports
with_output_to_variable text {
    report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -corner slow -path_delay max \
        -group_path_count 3 -fields {fanout cap slew} -digits 1
}
puts $channel "register to register, slow corner\n$text"

# Worst input paths, which carry hold buffers
with_output_to_variable text {
    report_checks -from [all_inputs] -corner slow -path_delay max -group_path_count 3 -fields {fanout} -digits 1
}
puts $channel "inputs, slow corner\n$text"
with_output_to_variable text {
    report_checks -from [get_ports m_axis_tready] -corner fast -path_delay min -group_path_count 3 -fields {fanout} -digits 1
}
puts $channel "m_axis_tready, fast corner, hold\n$text"
close $channel
puts "paths: written to $report"
