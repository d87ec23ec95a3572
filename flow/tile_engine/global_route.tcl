# Engine repair on the global routes

# Mend limits on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# Repair setup and hold at every corner on the global routes
estimate_parasitics -global_routing
source $::env(LEIRIA_HOLD_CLASSES)
report_hold_classes grt_before_repair $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing_helper -setup
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    puts [format "grt: after repair at %s, setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
