# Leiria-EC top pin constraints

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Find the channels and the strip from the engines
set die [[ord::get_db_block] getDieArea]
set channel_left [microns [$die xMax]]
set channel_right [microns [$die xMin]]
set strip_bottom [microns [$die yMin]]
set strip_top [microns [$die yMax]]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tile_engine"} {
    continue
  }
  set box [$inst getBBox]
  set channel_left [expr {min($channel_left, [microns [$box xMax]])}]
  set channel_right [expr {max($channel_right, [microns [$box xMin]])}]
  if {[$box yMax] < $middle} {
    set strip_bottom [expr {max($strip_bottom, [microns [$box yMax]])}]
  } else {
    set strip_top [expr {min($strip_top, [microns [$box yMin]])}]
  }
}
set inset 1.0
set channel_span "[expr {$channel_left + $inset}]-[expr {$channel_right - $inset}]"
set strip_span "[expr {$strip_bottom + $inset}]-[expr {$strip_top - $inset}]"

# Symbol streams on the west edge of the strip
set_io_pin_constraint -pin_names [port_names {sym_*}] -region left:$strip_span

# Byte stream on the east edge of the strip
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:$strip_span

# Register slave and its clock in the north channel
set_io_pin_constraint -pin_names [port_names {hclk hresetn s_ahb_* irq}] -region top:$channel_span

# Core clock, reset and test ports in the south channel
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}] -region bottom:$channel_span

# Fix every signal pin where release 1.0 put it
# The chip's integration reads release 1.0's LEF, so the pins keep their positions and layers. The
# constraints above still hold them, and the IO placer then moves none of them.
source $::env(LEIRIA_FLOW_DIR)/pin_positions.tcl
