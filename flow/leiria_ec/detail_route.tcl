# Leiria-EC repair of slow nets on the detailed routes

source $::env(LEIRIA_FLOW_DIR)/slow_nets.tcl
source $::env(LEIRIA_HOLD_CLASSES)
set block [ord::get_db_block]

# Extract the routed wires for every corner
# The extraction annotates one corner alone, so it goes through a SPEF read for each.
proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_check.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_check.spef
  }
}

define_process_corner -ext_model_index 0 X

# Buffer the slow nets and route them again
# The nets whose pins changed lose their wires, so that the router lays them anew. Legalizing a new
# buffer can move a neighbour far enough to slow another net, so the rounds go on until none is slow.
for {set round 1} {$round <= 3} {incr round} {
  extract_routes
  set nets [slow_nets $::env(ROUTED_SLEW_AIM)]
  puts "drt: round $round, [dict size $nets] slow nets on the detailed routes"
  if {[dict size $nets] == 0} {
    break
  }
  global_route -start_incremental
  set touched [buffer_slow_nets $nets]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Find the inputs that repair left without a buffer
# Sign-off wants a buffer at every input that switches, and a setup repair can remove one.
proc unbuffered_inputs {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set nets [$net getName] [$bterm getName]
        break
      }
    }
  }
  return $nets
}

# Mend the inputs and hold on the extracted routes
# Sign-off read a few hold paths into the staging SRAMs and from the inputs up to 8 ps worse on the
# routed wires than repair on the global routes did (run leiria_ec_08), so the last misses are
# repaired here and only the nets of the new cells are routed again.
extract_routes
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
puts [format "drt: before hold repair, hold at fast %.1f ps, at slow %.1f ps" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
global_route -start_incremental
set inputs [unbuffered_inputs]
puts "drt: [dict size $inputs] inputs without a buffer: [dict values $inputs]"
buffer_slow_nets $inputs
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_hold -hold_margin $::env(LEIRIA_ROUTED_HOLD_MARGIN) {*}$hold_args
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_placement
global_route -end_incremental
puts "drt: $added cells added on the extracted routes, [llength [lsort -unique $touched]] nets routed again"
if {$added > 0} {
  detailed_route {*}$::all_args
  extract_routes
}
puts [format "drt: after hold repair, hold at fast %.1f ps, at slow %.1f ps" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
