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

# Drive the trunk from the clk port
# The tree builder puts its first buffer about 98 um up the south channel, so the port's own
# driver carries that wire, and the root buffer and the buffer at the root are small (run
# leiria_ec_14: 185 ps at SS from the port to the engines' gates). A strong buffer at the port
# and stronger cells on the trunk move every sink of clk earlier by the same time, so the
# balance between the levels and the skew stay as the builder left them.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_master [[ord::get_db] findMaster $trunk_cell]
if {$trunk_master eq "NULL"} {
  utl::error FLW 974 "No cell $trunk_cell for the clock trunk"
}
set port_net [$block findNet clk]
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set trunk_sinks [$port_net getITerms]
if {[llength $trunk_sinks] != 1} {
  utl::error FLW 975 "The clk port drives [llength $trunk_sinks] pins, not the tree's root alone"
}
set root_pin [lindex $trunk_sinks 0]
set root [$root_pin getInst]
if {![regexp {^BUF} [[$root getMaster] getName]]} {
  utl::error FLW 976 "The clk port drives [[$root getMaster] getName], not a buffer"
}
set box [$port_pin getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set port_buffer [odb::dbInst_create $block $trunk_master clk_port_buffer]
set port_buffer_net [odb::dbNet_create $block clk_port_net]
$port_buffer_net setSigType CLOCK
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_buffer_net
$root_pin disconnect
$root_pin connect $port_buffer_net
$port_buffer setLocation [expr {$port_x - [$trunk_master getWidth] / 2}] [expr {max($port_y, 0) + round(0.27 * $dbu)}]
$port_buffer setPlacementStatus PLACED
puts [format "cts: clk_port_buffer (%s) at the clk port, %.1f um below the root %s" $trunk_cell \
  [expr {double(abs([lindex [$root getLocation] 1] - $port_y)) / $dbu}] [$root getName]]

# Size the trunk up to the cell at the root
# Walk from the root through single buffers while each drives one buffer, then size the last one,
# which drives the gates at the root, too.
set trunk {}
set cell $root
while {1} {
  lappend trunk $cell
  set output [$cell findITerm Y]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set next [lindex $loads 0]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$next getMaster] getName]]} { break }
  set cell $next
}
if {[llength $trunk] < 2} {
  # The root drives the tree's branches itself: take the buffer with the engine gates as the last.
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend trunk [$iterm getInst]
      break
    }
  }
}
foreach cell $trunk {
  puts [format "cts: trunk cell %s %s -> %s" [$cell getName] [[$cell getMaster] getName] $trunk_cell]
  $cell swapMaster $trunk_master
}

# Delay each engine's gated span by one cell
# The tree builder balances the top's registers against the engines' timing view, and left them
# about 15 ps after the engines' registers at FF, where release 1.1 had 10 ps. Each engine output
# into a top register then needed a hold cell (365 of them in run leiria_ec_15). A cell after each
# engine gate clocks the engines later by its delay, with the gates still at the root.
if {[info exists ::env(CLOCK_SPAN_CELL)] && $::env(CLOCK_SPAN_CELL) ne ""} {
  set span_master [[ord::get_db] findMaster $::env(CLOCK_SPAN_CELL)]
  if {$span_master eq "NULL"} {
    utl::error FLW 979 "No cell $::env(CLOCK_SPAN_CELL) for the engines' spans"
  }
  foreach name $::env(CLOCK_ENGINE_GATES) {
    set gate [$block findInst $name]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set index [lsearch -exact $::env(CLOCK_ENGINE_GATES) $name]
    set span_cell [odb::dbInst_create $block $span_master clk_span_buffer_$index]
    set span_net [odb::dbNet_create $block clk_span_net_$index]
    $span_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $span_net
    }
    [$span_cell findITerm A] connect $gated_net
    [$span_cell findITerm Y] connect $span_net
    lassign [$gate getLocation] gate_x gate_y
    $span_cell setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $span_cell setPlacementStatus PLACED
    puts "cts: clk_span_buffer_$index ($::env(CLOCK_SPAN_CELL)) after $name, [llength $loads] loads"
  }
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
