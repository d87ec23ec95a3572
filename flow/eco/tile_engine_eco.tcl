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

# Print the progress of the ECO
proc note {text} {
    puts "eco: $text"
}

# Report the worst slack of each corner
proc note_slack {label} {
    foreach corner $::env(CORNERS) {
        note [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Time the frozen layout on its own parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_FROZEN_SPEF)
}
note_slack "frozen"

# Record the outline, pins and cells
set die_before [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set pins_before {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend pins_before [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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

# Choose the spare group nearest the input register
# The new flag loads from sym_valid's register load and sym_data[21], which leave little of
# the 909 ps cycle after the port's budget, so the flop and its gates go beside that register.
proc location_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
}
set group ""
set best 0
for {set index 0} {[$block findInst "spare_${index}_tie"] ne "NULL"} {incr index} {
    lassign [[$block findInst "spare_${index}_tie"] getLocation] x y
    set distance 0
    foreach net [list $valid_load $symbol_valid $reset_n] {
        lassign [location_of $net] net_x net_y
        incr distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
    }
    if {$group eq "" || $distance < $best} {
        set group $index
        set best $distance
    }
}
if {$group eq ""} {
    utl::error FLW 988 "The layout has no spare group"
}

# Take one spare of each kind from the group
proc spare {group pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_${group}_\[0-9\]+\$" [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set inst ""
                    break
                }
            }
            if {$inst ne ""} {
                return $inst
            }
        }
    }
    utl::error FLW 989 "Spare group $group has no free $pattern"
}
set flop [spare $group DFFHQN*]
set hold_gate [spare $group NOR2*]
set load_gate [spare $group AO22*]
# Take the gate of the enable from the group nearest the enable, because at 909 ps the
# enable of 265 clock gates has no time for a detour to the group of the input register.
set enable_group ""
set best 0
for {set index 0} {[$block findInst "spare_${index}_tie"] ne "NULL"} {incr index} {
    lassign [[$block findInst "spare_${index}_tie"] getLocation] x y
    lassign [location_of $enable] net_x net_y
    set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
    if {$enable_group eq "" || $distance < $best} {
        set enable_group $index
        set best $distance
    }
}
set enable_gate [spare $enable_group AND2*]
set port_buffer [spare $group BUF*]
note "spare group $group: flop [$flop getName], NOR2 [$hold_gate getName], AO22 [$load_gate getName], BUF [$port_buffer getName]; group $enable_group: AND2 [$enable_gate getName]"

# Start the routing session of the edits
global_route -start_incremental

# Wire the new logic
# The flop holds disable_update and gives its complement on QN. The AO22 loads
# sym_data[21] when reset_n and sym_valid are high and holds the flag when sym_valid
# is low, through the NOR2 of sym_valid and QN, and reset clears it. The AND2 gates
# the merged enable with QN for every load that it had. sym_data[21] gets a buffer,
# as every other input port has one.
set tie_net [[$flop findITerm D] getNet]
set changed [list $tie_net $enable $valid_load $symbol_valid $reset_n]
set data_21 [[$block findBTerm {sym_data[21]}] getNet]
lappend changed $data_21
set complement [odb::dbNet_create $block disable_update_n]
set next [odb::dbNet_create $block disable_update_next]
set held [odb::dbNet_create $block disable_update_held]
set gated_enable [odb::dbNet_create $block writeback_forward_enable]
set buffered_21 [odb::dbNet_create $block disable_update_data]
lappend changed $complement $next $held $gated_enable $buffered_21

set enable_loads [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $gated_enable
}

# Connect a spare's pins
# The spare's dont_touch is lifted for the edit and set again, so that repair keeps the cell.
proc connect_pins {inst connections} {
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setDoNotTouch 1
}
connect_pins $flop [list D $next QN $complement]
connect_pins $hold_gate [list A $symbol_valid B $complement Y $held]
connect_pins $load_gate [list A1 $valid_load A2 $buffered_21 B1 $held B2 $reset_n Y $next]
connect_pins $enable_gate [list A $enable B $complement Y $gated_enable]
connect_pins $port_buffer [list A $data_21 Y $buffered_21]
note "moved [llength $enable_loads] loads of [$enable getName] to [$gated_enable getName]"

# Remove the wires of every net whose pins changed
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "removed the wires of [llength $changed] nets"

# Route in detail and count the violations left
proc route_in_detail {label} {
    set report $::env(REPORTS_DIR)/eco_route_drc.rpt
    set arguments [list -output_drc $report -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$arguments
    set channel [open $report]
    set violations [llength [lsearch -all [split [read $channel] "\n"] "violation type*"]]
    close $channel
    note "$label: $violations violations"
    if {$violations > 0} {
        utl::error FLW 994 "Detailed route left $violations violations, listed in $report"
    }
}

# Route the edits
global_route -end_incremental
route_in_detail "detailed route"
check_antennas
global_connect

# Extract and time the routed ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT).spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_OUTPUT).spef
}
note_slack "routed"

# Repair timing where a corner misses
# Repair runs only when the routed ECO misses at some corner, and every cell that was
# there before is locked while the new ones are placed.
set missed 0
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        set missed 1
    }
}
if {$missed} {
    note "repairing timing"
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    set pins_of_nets [dict create]
    foreach net [$block getNets] {
        dict set pins_of_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    global_route -start_incremental
    estimate_parasitics -global_routing

    # Keep every frozen cell as it is, so that repair can only add buffers
    set untouched {}
    foreach inst $locked {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend untouched $inst
        }
    }
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
    foreach inst $untouched {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_of_nets $name] || [dict get $pins_of_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    route_in_detail "detailed route after repair"
    global_connect
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT).spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_OUTPUT).spef
    }
    note_slack "repaired"
}

# Check that only the spares changed
set die_after [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
if {$die_after ne $die_before} {
    utl::error FLW 990 "The outline changed"
}
set pins_after {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend pins_after [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$pins_after ne $pins_before} {
    utl::error FLW 991 "A pin moved"
}
set moved 0
set added 0
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* [lindex $entry 0]]} {
            utl::error FLW 992 "Cell $name was removed"
        }
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 end]} {
        note "cell $name moved from [lrange $entry 1 end]"
        incr moved
    } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
        note "cell $name resized from [lindex $entry 0] to [[$inst getMaster] getName]"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        note "new cell [$inst getName] ([[$inst getMaster] getName])"
        incr added
    }
}
if {$moved > 0} {
    utl::error FLW 993 "$moved cells moved"
}
check_placement -verbose
note "outline, pins and cells unchanged, $added new cells"

# Write the ECO layout
# The database keeps the routing obstructions, and the DEF leaves them out as the flow's own does.
write_db $::env(ECO_OUTPUT).odb
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_OUTPUT).v
