# Abstract views of a routed partition

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)

# Write the LEF from the layout alone
if {$corner eq "none"} {
    read_db $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    exit
}

# Read the one corner of this view
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
# A top names its macros' views of this corner in VIEW_MACRO_LIBS.
set macro_libraries [expr {[env_var_exists_and_non_empty VIEW_MACRO_LIBS] ? $::env(VIEW_MACRO_LIBS) : $::env(ADDITIONAL_LIBS)}]
foreach library [concat $::env($libraries) $macro_libraries] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)

# Time the built tree on extracted wires
# The parasitics come first, because the port budgets measure the tree as the
# constraints are read.
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read, with every helper resolved, for a hand-off
if {[env_var_exists_and_non_empty VIEW_SDC_OUT]} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
    exit
}

# Write the timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
