# Leiria-EC repair on the global routes

# Repair limits on placement estimates
# On the global routes the router's own repair buffers every net into or beside the engines
# against crosstalk that no limit asks for, which fills the strip many times over. The limits
# are mended on the placement's estimates, and the few nets that the routes still make too slow
# are buffered one by one below.
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route -end_incremental

source $::env(LEIRIA_FLOW_DIR)/slow_nets.tcl

# Buffer the slow nets on the global routes
proc buffer_on_routes {nets} {
  global_route -start_incremental
  buffer_slow_nets $nets
  detailed_placement
  global_route -end_incremental
}

# Buffer the slow nets, the ports under case analysis first
# Input ports under case analysis (CASE_PORTS) keep all their loads in the repair, and the timer sees
# no slew on them, so they are buffered once here, with the port as the driver.
set nets {}
foreach port $::env(CASE_PORTS) {
  dict set nets [get_full_name [get_nets -of_objects [get_ports $port]]] $port
}
buffer_on_routes $nets

# Buffer the long nets behind the case ports
# Repair sees no slew behind them either, and in run leiria_ec_20 an inverter of test_mode drove
# 100 um up the strip and broke the slew limit at sign-off. A net of the inverters and buffers that
# the ports drive gets a buffer half way if it spans more than 40 um.
proc case_tree_nets {net seen} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found $output {*}[case_tree_nets $output $seen]
    }
  }
  return $found
}
set nets {}
foreach port $::env(CASE_PORTS) {
  foreach net [case_tree_nets [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports $port]]]] [dict create]] {
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] > 40 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      dict set nets [$net getName] $port
    }
  }
}
puts "grt: [dict size $nets] long nets behind the case ports"
buffer_on_routes $nets
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set nets [slow_nets $::env(SLEW_AIM)]
  puts "grt: round $round, [dict size $nets] slow nets"
  if {[dict size $nets] == 0} {
    break
  }
  buffer_on_routes $nets
}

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

# Buffer the nets that the repair made slow
# The count stops falling by the fourth round (16 to 21 nets left in run leiria_ec_20), and the
# detailed-route hook takes the rest.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set nets [slow_nets $::env(SLEW_AIM)]
  puts "grt: after repair, round $round, [dict size $nets] slow nets"
  if {[dict size $nets] == 0} {
    break
  }
  buffer_on_routes $nets
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "grt: after repair at %s, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Write the guides of the repaired routes
write_guides $::env(RESULTS_DIR)/route.guide
