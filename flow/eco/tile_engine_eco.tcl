# Tile engine ECO, disable_cdf_update

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# Read the frozen routed engine
read_db $::env(ECO_FROZEN_DB)
read_sdc $::env(ECO_FROZEN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]

# Time the frozen layout on its own parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_FROZEN_SPEF)
}
note_slack "frozen"
set_hold_floor fast
set base [record_base]

# Find the net that drives a net through buffers and inverters
# Returns the driving pin (or port) and whether the walk passed an odd number of inverters.
proc source_of {net} {
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 980 "Net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list pin $driver $inverted]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Find the one register whose name matches a pattern
proc register {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 981 "[llength $found] registers match $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Find the gate that drives a net, through any buffers, and its input nets
proc gate_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                return [gate_of [[$inst findITerm A] getNet]]
            }
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs [$input getNet]
                }
            }
            return [list [[$inst getMaster] getName] $inputs]
        }
    }
    utl::error FLW 982 "Net [$net getName] has no driver"
}

# Find the engine reset register
# Its QN carries the reset asserted, and the input nets that reach it through an odd
# number of inverters carry reset_n.
set reset_register [register {reset_n$*}]
set reset_asserted [[$reset_register findITerm QN] getNet]
proc is_reset_n {net} {
    lassign [source_of $net] kind driver inverted
    expr {$kind eq "pin" && [$driver getNet] eq $::reset_asserted && $inverted}
}

# Find sym_valid and reset_n at the input register
# Synthesis builds the register's load as an AND of reset_n and the buffered port.
set valid_load [[[register {sym_valid_q$*}] findITerm D] getNet]
lassign [gate_of $valid_load] master inputs
set symbol_valid ""
set reset_n ""
foreach net $inputs {
    if {[is_reset_n $net]} {
        set reset_n $net
    } elseif {[lrange [source_of $net] 0 2] eq {port sym_valid 0}} {
        set symbol_valid $net
    }
}
if {![string match AND2* $master] || $symbol_valid eq "" || $reset_n eq ""} {
    utl::error FLW 983 "The load of sym_valid_q is not reset_n AND sym_valid"
}
note "sym_valid [$symbol_valid getName], reset_n [$reset_n getName], both [$valid_load getName]"

# Find the write-back and forward enable
# Synthesis merges writeback_enable and forward_enable into one net, lane_valid AND
# lane_update, as a NOR2 of the two registers' QN, and write_pending loads it through an
# AND2 whose other input is reset_n, or reset_n AND lane_valid, which the enable implies.
set pending_load [[[register {u_path.write_pending$*}] findITerm D] getNet]
lassign [gate_of $pending_load] master inputs
set lane_valid [[[register {u_path.lane_valid$*}] findITerm QN] getNet]
set lane_update [[[register {u_path.lane_update$*}] findITerm QN] getNet]
proc is_lane_valid {net} {
    lassign [source_of $net] kind driver inverted
    expr {$kind eq "pin" && [$driver getNet] eq $::lane_valid && $inverted}
}
proc is_reset_term {net} {
    if {[is_reset_n $net]} {
        return 1
    }
    lassign [gate_of $net] master inputs
    if {![string match AND2* $master] || [llength $inputs] != 2} {
        return 0
    }
    lassign $inputs first second
    expr {([is_reset_n $first] && [is_lane_valid $second]) || ([is_reset_n $second] && [is_lane_valid $first])}
}
set enable ""
set reset_term ""
foreach net $inputs {
    lassign [gate_of $net] enable_master enable_inputs
    if {[string match NOR2* $enable_master] && [lsort $enable_inputs] eq [lsort [list $lane_valid $lane_update]]} {
        set enable $net
    } elseif {[is_reset_term $net]} {
        set reset_term $net
    }
}
if {![string match AND2* $master] || $enable eq "" || $reset_term eq ""} {
    utl::error FLW 984 "The load of write_pending is not lane_valid AND lane_update AND reset_n"
}

# Check that the enable reaches only the write-back and forward registers
# Its loads, through buffers and inverters, are the clock gates of write_row and
# write_data and the gate before write_pending and merged_valid.
proc end_loads {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend ends {*}[end_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}
set gated 0
foreach iterm [end_loads $enable] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        foreach register [end_loads [[$inst findITerm GCLK] getNet]] {
            if {![regexp {^u_path\.write_(row|data)\\?\[} [[$register getInst] getName]]} {
                utl::error FLW 986 "Clock gate [$inst getName] of the enable also clocks [[$register getInst] getName]"
            }
            incr gated
        }
    } elseif {[[$inst findITerm Y] getNet] ne $pending_load} {
        utl::error FLW 987 "The enable [$enable getName] also reaches [$inst getName]"
    }
}
note "enable [$enable getName], [llength [$enable getITerms]] pins, clock gates of $gated write_row and write_data registers"

# Take the spares
# The new flag loads from sym_valid's register load, so the flop and its gates come from
# the module nearest that load.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 988 "Net [$net getName] has no driver"
}
set valid_gate [driver_of $valid_load]
set flop [spare_beside SDFH* $valid_gate]
set hold_gate [spare_beside NOR2x* $valid_gate]
set load_gate [spare_beside AO22x* $valid_gate]
# The buffer of sym_data[21] comes from the module at the sym_ port row and drives the wire to
# the flop, so the top sees the pin load of one BUFx4, as on every other input port.
set pin_box [[$block findBTerm {sym_data[21]}] getBBox]
set port_buffer [spare_near BUFx4* [$pin_box xMin] [$pin_box yMin]]
# Take the gate of the enable from the module nearest the enable's driver, because at 909 ps
# the enable of 265 clock gates has no time for a detour to the port row.
set enable_gate [spare_beside AND2x* [driver_of $enable]]
note "spares: flop [$flop getName], NOR2 [$hold_gate getName], AO22 [$load_gate getName], BUF [$port_buffer getName], AND2 [$enable_gate getName]"

# Start the routing session of the edits
global_route -start_incremental

# Wire the new logic
# The flop holds disable_update and gives its complement on QN. The AO22 loads
# sym_data[21] when reset_n and sym_valid are high and holds the flag when sym_valid
# is low, through the NOR2 of sym_valid and QN, and reset clears it. The AND2 gates
# the merged enable with QN for every load that it had. sym_data[21] gets a buffer,
# as every other input port has one.
set data_21 [[$block findBTerm {sym_data[21]}] getNet]
set complement [new_net disable_update_n]
set next [new_net disable_update_next]
set held [new_net disable_update_held]
set gated_enable [new_net writeback_forward_enable]
set buffered_21 [new_net disable_update_data]

set enable_loads [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $enable_loads {
    move_pin $iterm $gated_enable
}

# Clock the flag from the leaf of the input register
# The spare flops take no clock in the frozen layout, and the input register's leaf must come
# from clk through buffers alone.
set input_register [register {sym_valid_q$*}]
set leaf [[$input_register findITerm CLK] getNet]
if {[lrange [source_of $leaf] 0 1] ne {port clk}} {
    utl::error FLW 985 "The input register is not on an ungated leaf of clk"
}
connect_pins $flop [list D $next QN $complement CLK $leaf]
connect_pins $hold_gate [list A $symbol_valid B $complement Y $held]
connect_pins $load_gate [list A1 $valid_load A2 $buffered_21 B1 $held B2 $reset_n Y $next]
connect_pins $enable_gate [list A $enable B $complement Y $gated_enable]
connect_pins $port_buffer [list A $data_21 Y $buffered_21]
note "moved [llength $enable_loads] loads of [$enable getName] to [$gated_enable getName]"

# Route and time the edits
route_changed "edits"
define_process_corner -ext_model_index 0 X
extract_routes
note_slack "routed"

# Mend hold with spare buffers, then check setup and the base layers
repair_hold_with_spares fast 3
check_setup
check_base $base
check_placement -verbose

# Write the ECO layout
# The database keeps the routing obstructions, and the DEF leaves them out as the flow's own does.
write_db $::env(ECO_OUTPUT).odb
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_OUTPUT).v
