# Leiria-EC top ECO, disable_cdf_update

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source $::env(LEIRIA_FLOW_DIR)/slow_nets.tcl

# Read the frozen routed top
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
# The engines are timed on the views of the ECO engine.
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

# Name a cell as the RTL does, without the escapes of the netlist
proc plain {name} {
    string map {\\ {}} $name
}

# Find the one register whose name matches a regular expression
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# Find the cell that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 961 "Net [$net getName] has no driver"
}

# Find the net on a pin of a cell
proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Stop unless a cell is of the expected kind
proc expect {inst pattern what} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        utl::error FLW 962 "$what is [$inst getName] ([[$inst getMaster] getName]), not $pattern"
    }
}

# Find where a net comes from through buffers and inverters
# Returns the cell, its pin and whether the walk passed an odd number of inverters, or the port.
proc source_of {net} {
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set inst [driver $net]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
                    return [list [plain [$inst getName]] [[$iterm getMTerm] getName] $inverted]
                }
            }
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net $inst A]
    }
}

# Stop unless a net comes from a register's QN with the given inversion
proc expect_register {net register inverted what} {
    set found [source_of $net]
    if {$found ne [list [plain [$register getName]] QN $inverted]} {
        utl::error FLW 963 "$what comes from {$found}, not from [plain [$register getName]] with inversion $inverted"
    }
}

# Find the first logic cell that drives a net, through buffers
proc logic_driver {net} {
    set inst [driver $net]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

# Collect the registers in the fan-in of a net
proc fanin_registers {net depth} {
    set inst [driver $net]
    if {[$inst findITerm CLK] ne "NULL"} {
        return [list [plain [$inst getName]]]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

# Find the core reset and FRAME_CONFIG's write decode
# FRAME_CONFIG's fields take one of two forms. In the first, each loads through an AO32 whose
# hold and load terms come from an AND2 and a NOR2 that share the write decode, in either
# polarity, with the core reset (low active) on the AND2 and the active-high reset on the NOR2.
# In the second, each loads through an AO33 of the core reset, the decode low and the held
# value, ORed with the core reset, the decode and the write data.
set config_bank [register {^u_registers\.init_bank\$}]
set write_28 [register {^u_registers\.wdata\[28\]\$}]
set bank_gate [driver [pin_net $config_bank D]]
set config_form [expr {[string match AO33* [[$bank_gate getMaster] getName]] ? "ao33" : "ao32"}]
if {$config_form eq "ao32"} {
    expect $bank_gate AO32* "The load of u_registers.init_bank"
    expect_register [pin_net $bank_gate A2] $config_bank 1 "The hold input of u_registers.init_bank"
    expect_register [pin_net $bank_gate A3] $config_bank 1 "The hold input of u_registers.init_bank"
    expect_register [pin_net $bank_gate B1] $write_28 1 "The write data of u_registers.init_bank"
    set config_hold [pin_net $bank_gate A1]
    set config_load [pin_net $bank_gate B2]
    set hold_gate [logic_driver $config_hold]
    set load_gate [logic_driver $config_load]
    if {[string match AND2* [[$hold_gate getMaster] getName]]} {
        expect $load_gate NOR2* "The load term of FRAME_CONFIG, with an AND2 hold term,"
        set and_gate $hold_gate
        set nor_gate $load_gate
    } else {
        expect $hold_gate NOR2* "The hold term of FRAME_CONFIG"
        expect $load_gate AND2* "The load term of FRAME_CONFIG, with a NOR2 hold term,"
        set and_gate $load_gate
        set nor_gate $hold_gate
    }
    set decode ""
    foreach and_pin {A B} {
        foreach nor_pin {A B} {
            if {[pin_net $and_gate $and_pin] eq [pin_net $nor_gate $nor_pin]} {
                set decode [pin_net $and_gate $and_pin]
                set reset_n [pin_net $and_gate [expr {$and_pin eq "A" ? "B" : "A"}]]
                set reset [pin_net $nor_gate [expr {$nor_pin eq "A" ? "B" : "A"}]]
            }
        }
    }
    if {$decode eq ""} {
        utl::error FLW 964 "The hold and load terms of FRAME_CONFIG share no decode"
    }
    lassign [source_of $reset] reset_cell reset_pin reset_inverted
    if {[source_of $reset_n] ne [list $reset_cell $reset_pin [expr {!$reset_inverted}]]} {
        utl::error FLW 965 "[$reset_n getName] is not the complement of [$reset getName]"
    }
    set form_note "hold [$config_hold getName] ([[$hold_gate getMaster] getName]), load [$config_load getName] ([[$load_gate getMaster] getName])"
} else {
    # Sort the AO33's two terms into the hold term and the load term
    set terms [dict create]
    foreach letter {A B} {
        dict set terms $letter [lmap pin {1 2 3} {pin_net $bank_gate $letter$pin}]
    }
    set hold_term ""
    set load_term ""
    dict for {letter nets} $terms {
        foreach net $nets {
            if {[source_of $net] eq [list [plain [$config_bank getName]] QN 1]} {
                set hold_term $nets
                set held $net
            }
            if {[source_of $net] eq [list [plain [$write_28 getName]] QN 1]} {
                set load_term $nets
                set written $net
            }
        }
    }
    if {$hold_term eq "" || $load_term eq "" || $hold_term eq $load_term} {
        utl::error FLW 962 "The hold term of FRAME_CONFIG: [$bank_gate getName] has no term of the held value and another of the write data"
    }

    # Take the core reset as the net of both terms, and the decode as the rest
    set reset_n ""
    foreach net $hold_term {
        if {$net ne $held && [lsearch -exact $load_term $net] >= 0} {
            set reset_n $net
        }
    }
    if {$reset_n eq ""} {
        utl::error FLW 964 "The hold and load terms of FRAME_CONFIG share no core reset"
    }
    foreach net $hold_term {
        if {$net ne $held && $net ne $reset_n} {
            set decode_n $net
        }
    }
    foreach net $load_term {
        if {$net ne $written && $net ne $reset_n} {
            set decode $net
        }
    }
    set decode_inverter [logic_driver $decode_n]
    expect $decode_inverter INV* "The hold term of FRAME_CONFIG, the write decode low,"
    if {[source_of [pin_net $decode_inverter A]] ne [source_of $decode]} {
        utl::error FLW 962 "The hold term of FRAME_CONFIG reads [$decode_n getName], which is not the complement of the write decode [$decode getName]"
    }

    # Find the active-high reset behind the core reset
    lassign [source_of $reset_n] reset_cell reset_pin reset_n_inverted
    if {!$reset_n_inverted} {
        utl::error FLW 965 "[$reset_n getName] is not the complement of a reset net"
    }
    set reset [pin_net [$block findInst $reset_cell] $reset_pin]
    set reset_inverted 0

    # Collect the buffered branches of the active-high reset
    # The new gate takes the branch nearest to it, because a load on the root's net would slow
    # the whole reset tree behind it.
    set reset_branches [list $reset]
    for {set index 0} {$index < [llength $reset_branches]} {incr index} {
        foreach iterm [[lindex $reset_branches $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend reset_branches [pin_net $inst Y]
            }
        }
    }
    set form_note "decode [$decode getName], decode low [$decode_n getName] through [$decode_inverter getName]"
}
set reset_stage [register {^u_core_reset\.stage2\$}]

# Tell whether a net comes from a register's QN through at most a few logic cells
# The core reset chooses between the synchronizer and the pin in scan, so the synchronizer's
# second stage reaches the reset's gate through one or two cells of that choice.
proc reaches_register {net register depth} {
    set found [source_of $net]
    if {[lrange $found 0 1] eq [list [plain [$register getName]] QN]} {
        return 1
    }
    set inst [[ord::get_db_block] findInst [lindex $found 0]]
    if {$depth == 0 || $inst eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [reaches_register [$iterm getNet] $register [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}
set from_stage [reaches_register $reset $reset_stage 2]
if {!$from_stage || $reset_inverted} {
    utl::error FLW 966 "[$reset getName] is not the active-high core reset"
}
note "core reset [$reset getName] from $reset_cell, FRAME_CONFIG in the $config_form form, $form_note"

# Find the read-back of FRAME_CONFIG
# Each response bit loads through an OR-AND gate (OA222, OA332 or the like, inverted) of
# register terms, each term a read value ORed with its select (low active). Bit 28 has the
# terms of INIT_BANK, the window data and the held bit, and bit 29 those of the window data and
# the held bit alone. A term's pins share a letter and may repeat one net.
proc or_terms {gate} {
    set terms [dict create]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set letter [string index $pin 0]
            if {![dict exists $terms $letter] || [lsearch -exact [dict get $terms $letter] $net] < 0} {
                dict lappend terms $letter $net
            }
        }
    }
    return [dict values $terms]
}

# Find the select of the term that reads a register
proc read_select {gate register what} {
    set wanted [list [plain [$register getName]] QN 0]
    foreach term [or_terms $gate] {
        if {[llength $term] != 2} {
            continue
        }
        lassign $term first second
        if {[source_of $first] eq $wanted} {
            return $second
        }
        if {[source_of $second] eq $wanted} {
            return $first
        }
    }
    utl::error FLW 980 "$what: [$gate getName] has no term of [plain [$register getName]] and a select"
}
set response_28 [register {^u_registers\.response_data\[28\]\$}]
set response_29 [register {^u_registers\.response_data\[29\]\$}]
set window_28 [register {^u_store\.window_rdata\[28\]\$}]
set window_29 [register {^u_store\.window_rdata\[29\]\$}]
set inverter [driver [pin_net $response_28 D]]
expect $inverter INV* "The load of response_data[28]"
set read_gate_28 [driver [pin_net $inverter A]]
expect $read_gate_28 OA* "The read-back of response_data[28]"
if {[llength [or_terms $read_gate_28]] != 3} {
    utl::error FLW 967 "The read-back of response_data[28] has [llength [or_terms $read_gate_28]] terms, not 3"
}
set config_read_n [read_select $read_gate_28 $config_bank "The INIT_BANK read-back"]
set window_select [read_select $read_gate_28 $window_28 "The window read-back of bit 28"]
set held_select [read_select $read_gate_28 $response_28 "The held bit 28"]
set old_read_29 [pin_net $response_29 D]
set read_gate_29 [driver $old_read_29]
expect $read_gate_29 OAI22* "The read-back of response_data[29]"
if {[source_of [read_select $read_gate_29 $response_29 "The held bit 29"]] ne [source_of $held_select]
    || [source_of [read_select $read_gate_29 $window_29 "The window read-back of bit 29"]] ne [source_of $window_select]} {
    utl::error FLW 967 "Bits 28 and 29 of response_data have unlike selects"
}
note "FRAME_CONFIG read select (low) [$config_read_n getName], bit 28 read-back [$read_gate_28 getName] ([[$read_gate_28 getMaster] getName]), bit 29 read-back [$read_gate_29 getName]"

# Find the frame's copy of INIT_BANK in the distributor
# It loads the register at frame_start through an AO32 with the core reset, and holds
# through an AND2 of the core reset and frame_start low.
set frame_bank [register {^u_distributor\.init_bank\$}]
set frame_start_register [register {^u_registers\.frame_start\$}]
set frame_gate_old [driver [pin_net $frame_bank D]]
expect $frame_gate_old AO32* "The load of u_distributor.init_bank"

# Take the AO32's pins by what drives them, since synthesis may order them either way
set frame_start ""
set frame_loaded ""
set frame_reset ""
foreach pin {A1 A2 A3} {
    set net [pin_net $frame_gate_old $pin]
    set found [source_of $net]
    if {$found eq [list [plain [$frame_start_register getName]] QN 1]} {
        set frame_start $net
    } elseif {$found eq [list [plain [$config_bank getName]] QN 1]} {
        set frame_loaded $net
    } elseif {$found eq [source_of $reset_n]} {
        set frame_reset $net
    }
}
if {$frame_start eq ""} {
    utl::error FLW 963 "The load term of u_distributor.init_bank does not read u_registers.frame_start"
}
if {$frame_loaded eq ""} {
    utl::error FLW 963 "The loaded value of u_distributor.init_bank is not u_registers.init_bank"
}
if {$frame_reset eq ""} {
    utl::error FLW 968 "u_distributor.init_bank loads without the core reset"
}
set frame_hold ""
foreach {pin other} {B1 B2 B2 B1} {
    if {[source_of [pin_net $frame_gate_old $pin]] eq [list [plain [$frame_bank getName]] QN 1]} {
        set frame_hold [pin_net $frame_gate_old $other]
    }
}
if {$frame_hold eq ""} {
    utl::error FLW 963 "The held value of u_distributor.init_bank does not come from the register"
}
set frame_hold_gate [logic_driver $frame_hold]
expect $frame_hold_gate AND2* "The hold term of u_distributor.init_bank"
set hold_sources [lsort [list [source_of [pin_net $frame_hold_gate A]] [source_of [pin_net $frame_hold_gate B]]]]
set expected [lsort [list [source_of $reset_n] [list [plain [$frame_start_register getName]] QN 0]]]
if {$hold_sources ne $expected} {
    utl::error FLW 969 "The hold term of u_distributor.init_bank is not the core reset AND frame_start low"
}
note "frame_start [$frame_start getName], distributor hold [$frame_hold getName]"

# Find bit 21 of each engine boundary register
# Each loads the FIFO head's bit 21 behind its clock gate, so its D pin takes the frame's copy
# with no hold term to keep.
set channel_loads {}
for {set engine 0} {$engine < 4} {incr engine} {
    set channel "u_distributor\\.g_engine\\\[$engine\\\]\\.u_channel"
    set data [register "^$channel\\.engine_data\\\[21\\\]\\$"]
    set cone [fanin_registers [pin_net $data D] 6]
    for {set entry 0} {$entry < 4} {incr entry} {
        if {[lsearch -regexp $cone "^$channel\\.entry\\\[$entry\\\]\\\[21\\\]\\$"] < 0} {
            utl::error FLW 970 "[plain [$data getName]] does not load entry $entry bit 21"
        }
    }
    if {[lsearch -regexp $cone {\.entry\[[0-9]\]\[([0-9]|1[0-9]|2[02-9])\]\$}] >= 0
        || [lsearch -exact $cone [plain [$data getName]]] >= 0} {
        utl::error FLW 971 "[plain [$data getName]] loads more than bit 21 of the FIFO head"
    }
    set clock_source [source_of [pin_net $data CLK]]
    if {[lindex $clock_source 1] ne "GCLK"} {
        utl::error FLW 972 "[plain [$data getName]] is not behind a clock gate"
    }
    lappend channel_loads [$data findITerm D]
}
note "bit 21 of the four engine boundary registers, each behind [lindex $clock_source 0] or its like"

# Take the spares
# Every spare gate is free while its output has no net.
set used {}
proc spare {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match spare_tie_* $name]
            || ![string match $pattern [[$inst getMaster] getName]] || [lsearch -exact $::used $name] >= 0} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend ::used $name
            return $inst
        }
    }
    utl::error FLW 973 "No free spare $pattern is left"
}
set config_flop [spare DFFHQN*]
set config_gate [spare AO22*]
set config_inverter [spare INV*]
set write_inverter [spare NOR2*]
set held_gate [spare OA22*]
set read_gate [spare OA22*]
set read_inverter [spare NOR2*]
set start_gate [spare NOR2*]
set frame_flop [spare DFFHQN*]
set frame_gate [spare AO22*]
set frame_inverter [spare INV*]
if {$config_form eq "ao33"} {
    set config_reset_gate [spare NAND2*]
    set config_output_gate [spare NAND2*]
}

# Split the channels by side of the spares
# The west and east channels each get a spare buffer, because the inverter alone gives the
# frame's copy a slow edge across the strip.
lassign [$frame_inverter getLocation] spare_x spare_y
set sides [dict create]
foreach iterm $channel_loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$x < $spare_x ? "west" : "east"}] $iterm
}
set side_buffers [dict create]
foreach side [lsort [dict keys $sides]] {
    dict set side_buffers $side [spare BUF*]
}
note "spares: [join $used {, }]"

# Start the routing session of the edits
global_route -start_incremental

# Wire the new logic
# FRAME_CONFIG[29] holds through the AO22 as INIT_BANK does, and the NOR2 with its tied input
# inverts the write data. In the AO33 form the AO22 chooses between the held value and the
# write data by the decode, and two NAND2 take the core reset, the second with both inputs
# joined as an inverter. The read-back ORs the select with the two old terms as an OAI222
# would, from two OA22 and a NOR2 inverter. The distributor's copy loads the register
# with the core reset at frame_start, and drives bit 21 of all four channels through a buffer
# for each side.
set changed {}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::changed $net
    return $net
}
set config_next [new_net disable_cdf_update_next]
set config_n [new_net disable_cdf_update_n]
set config_value [new_net disable_cdf_update]
set write_29 [new_net disable_cdf_update_wdata]
set read_held_n [new_net disable_cdf_update_held_n]
set read_next_n [new_net disable_cdf_update_read_n]
set read_next [new_net disable_cdf_update_read]
set frame_start_value [new_net frame_disable_cdf_update_start]
set frame_next [new_net frame_disable_cdf_update_next]
set frame_n [new_net frame_disable_cdf_update_n]
set frame_value [new_net frame_disable_cdf_update]
set write_29_n [pin_net [register {^u_registers\.wdata\[29\]\$}] QN]

# Connect a spare's pins
# A spare's dont_touch is lifted for the edit and set again, so that repair keeps the cell.
proc connect_pins {inst connections} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::changed [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
        lappend ::changed $net
    }
    $inst setDoNotTouch $kept
}
connect_pins $config_flop [list D $config_next QN $config_n]
connect_pins $config_inverter [list A $config_n Y $config_value]
connect_pins $write_inverter [list A $write_29_n Y $write_29]
if {$config_form eq "ao32"} {
    connect_pins $config_gate [list A1 $config_hold A2 $config_value B1 $config_load B2 $write_29 Y $config_next]
} else {
    set config_mux [new_net disable_cdf_update_mux]
    set config_next_n [new_net disable_cdf_update_next_n]
    connect_pins $config_gate [list A1 $decode_n A2 $config_value B1 $decode B2 $write_29 Y $config_mux]
    connect_pins $config_reset_gate [list A $reset_n B $config_mux Y $config_next_n]
    connect_pins $config_output_gate [list A $config_next_n B $config_next_n Y $config_next]
}
connect_pins $held_gate [list A1 [pin_net $read_gate_29 A1] A2 [pin_net $read_gate_29 A2] \
    B1 [pin_net $read_gate_29 B1] B2 [pin_net $read_gate_29 B2] Y $read_held_n]
connect_pins $read_gate [list A1 $config_read_n A2 $config_n B1 $read_held_n Y $read_next_n]
connect_pins $read_inverter [list A $read_next_n Y $read_next]
connect_pins $response_29 [list D $read_next]
if {$config_form eq "ao33"} {
    lassign [$start_gate getLocation] gate_x gate_y
    set best_distance -1
    foreach net [lrange $reset_branches 1 end] {
        lassign [[driver $net] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set reset $net
        }
    }
    set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    note "active-high reset from the branch [$reset getName], [format %.1f $microns] um from [$start_gate getName]"
}
connect_pins $start_gate [list A $reset B $config_n Y $frame_start_value]
connect_pins $frame_flop [list D $frame_next QN $frame_n]
connect_pins $frame_gate [list A1 $frame_start A2 $frame_start_value B1 $frame_hold B2 $frame_value Y $frame_next]
connect_pins $frame_inverter [list A $frame_n Y $frame_value]
dict for {side loads} $sides {
    set side_value [new_net frame_disable_cdf_update_$side]
    connect_pins [dict get $side_buffers $side] [list A $frame_value Y $side_value]
    foreach iterm $loads {
        lappend changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $side_value
    }
    note "moved bit 21 of [llength $loads] $side channels to [$side_value getName]"
}
note "moved response_data\[29\] from [$old_read_29 getName] to [$read_next getName]"

# Remove the wires of every net whose pins changed
set changed [lsort -unique $changed]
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
        utl::error FLW 974 "Detailed route left $violations violations, listed in $report"
    }
}

# Route the edits
global_route -end_incremental
route_in_detail "detailed route"
check_antennas
global_connect

# Extract the routed wires for every corner
define_process_corner -ext_model_index 0 X
proc extract_routes {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT).spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_OUTPUT).spef
    }
}
extract_routes
note_slack "routed"

# Find the slow nets among those rerouted
# The frame's copy crosses the strip to all four channels. Nets that the ECO did not touch
# keep the wires that the flow judged.
set changed_names [lmap net $changed {$net getName}]

# Judge the nets into the engines' bit 21 as changed too
# The frozen engine leaves sym_data[21] open, and the ECO engine loads it with a spare buffer
# far from the pin, so each net gains about 19 fF with no wire of its own changed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tile_engine"} {
        set pin_net [[$inst findITerm {sym_data[21]}] getNet]
        lappend changed_names [$pin_net getName]
        note "engine pin [$inst getName]/sym_data\[21\] on [$pin_net getName]"
    }
}

# Report the slow nets among them
proc slow_changed_nets {} {
    set slow [dict create]
    dict for {net pin} [slow_nets $::env(ROUTED_SLEW_AIM)] {
        if {[lsearch -exact $::changed_names $net] >= 0} {
            dict set slow $net $pin
            note "slow net $net at $pin"
        }
    }
    return $slow
}
set slow [slow_changed_nets]

# Repair timing and slow nets where the ECO misses
# Timing repair runs only when a corner has negative slack, because endpoints between zero and
# the hold aim were already so in the frozen layout. Every cell that was there before is locked
# while the new ones are placed.
set timing_missed 0
foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        set timing_missed 1
    }
}
if {$timing_missed || [dict size $slow] > 0} {
    note "repairing timing and slow nets"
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
    # Lift dont_touch from the spares that drive slow nets while their buffers go in
    set kept {}
    dict for {name pin} $slow {
        set inst [driver [$block findNet $name]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    if {[dict size $slow] > 0} {
        buffer_slow_nets $slow
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    if {$timing_missed} {
        estimate_parasitics -global_routing
        repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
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
            lappend changed_names $name
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    route_in_detail "detailed route after repair"
    check_antennas
    global_connect
    extract_routes
    note_slack "repaired"
    set slow [slow_changed_nets]
    if {[dict size $slow] > 0} {
        utl::error FLW 975 "[dict size $slow] nets are still slow after repair: [dict keys $slow]"
    }
}

# Check that only the spares changed
set die_after [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
if {$die_after ne $die_before} {
    utl::error FLW 976 "The outline changed"
}
set pins_after {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend pins_after [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$pins_after ne $pins_before} {
    utl::error FLW 977 "A pin moved"
}
set moved 0
set resized 0
set added 0
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {[string match FILLER* [lindex $entry 0]]} {
        continue
    } elseif {$inst eq "NULL"} {
        utl::error FLW 978 "Cell $name was removed"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 end]} {
        note "cell $name moved from [lrange $entry 1 end]"
        incr moved
    } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
        note "cell $name resized from [lindex $entry 0] to [[$inst getMaster] getName]"
        incr resized
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        note "new cell [$inst getName] ([[$inst getMaster] getName])"
        incr added
    }
}
if {$moved > 0} {
    utl::error FLW 979 "$moved cells moved"
}
check_placement -verbose
note "outline, pins and macros unchanged, no cell moved, $resized resized, $added new cells"

# Write the ECO layout
# The database keeps the routing obstructions, and the DEF leaves them out as the flow's own does.
write_db $::env(ECO_OUTPUT).odb
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_OUTPUT).v
