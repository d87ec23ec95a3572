# Leiria-EC clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of a clock's tree
# The walk passes only the tree's buffers and inverters, so branches behind
# clock gates are never reached. A leaf clocks registers and carries the clock
# uninverted.
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {[string match INV* $name] ? !$inverted : $inverted}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && !$inverted && $net ne $root} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf that no other SRAM has taken
# Two SRAM pins on one leaf slowed its registers' clock edges past the limit
# at the typical corner, even behind the strongest buffer.
set taken {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm $::env(CLOCK_MACRO_PIN)]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[lsearch -exact $taken [$net getName]] < 0 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "The tree of $net_name has no free leaf for $inst_name"
  }
  $pin connect $best
  lappend taken [$best getName]

  # Drive the leaf harder for the macro's clock pin
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(CLOCK_MACRO_DRIVER)]
    }
  }
  puts [format "cts: %s clocked from %s of %s, %.1f um away" $inst_name [$best getName] $net_name [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again over the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints can find only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
source $::env(LEIRIA_HOLD_CLASSES)
report_hold_classes cts_before_repair $::env(HOLD_SLACK_MARGIN)

# Repair setup and hold at every corner
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing_helper -setup
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_classes cts_after_repair $::env(HOLD_SLACK_MARGIN)
foreach corner $::env(CORNERS) {
  puts [format "cts: after repair at %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
