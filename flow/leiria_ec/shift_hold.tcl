# Leiria-EC shift-mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Read the shift constraints over the built tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "shift: before repair at %s, hold %.1f ps" $corner [worst_slack -min -corner $corner]]
}

# Repair hold on the chains at every corner
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
source $::env(LEIRIA_HOLD_CLASSES)
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "shift: after repair at %s, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
