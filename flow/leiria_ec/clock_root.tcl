# Leiria-EC clock root

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set row_height 0.27

# Find the strip between the engine pairs
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set strip_bottom 0
set strip_top [microns [[$block getDieArea] yMax]]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tile_engine"} {
    continue
  }
  lappend engines [list [$inst getName] $inst]
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set strip_bottom [expr {max($strip_bottom, [microns [$box yMax]])}]
  } else {
    set strip_top [expr {min($strip_top, [microns [$box yMin]])}]
  }
}
set engines [lmap pair [lsort -dictionary -index 0 $engines] {lindex $pair 1}]

# Find the gap between the store pairs
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend store [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set store [lsort -real -index 0 $store]
set root_x [expr {([lindex $store 1 1] + [lindex $store 2 0]) / 2}]
set root_y [expr {round(($strip_bottom + $strip_top) / 2 / $row_height) * $row_height}]

# Move each engine's clock gate to the root
# The gate is the driver of the engine's clock pin, so the query does not rest on instance names.
set index 0
foreach engine $engines {
  set gate ""
  foreach iterm [[[$engine findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$engine getName] does not come from a clock gate"
  }
  set width [microns [[$gate getMaster] getWidth]]
  set y [expr {$root_y + ($index - 2) * $row_height}]
  place_inst -name [$gate getName] -location [list [expr {$root_x - $width / 2}] $y] -status PLACED
  puts [format "Clock root: %s for %s at %.3f %.3f" [$gate getName] [$engine getName] $root_x $y]
  incr index
}
