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
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]

# Time the frozen layout on its own parasitics
# The engines are timed on the views of the ECO engine.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_FROZEN_SPEF)
}
note_slack "frozen"
set_hold_floor fast
set base [record_base]

# Name a cell as the RTL does, without the escapes of the netlist
proc plain {name} {
    string map {\\ {}} $name
}

# Find the one register whose name matches a regular expression
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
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

# Tell whether a net comes from a register's QN through at most a few logic cells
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

# Sort the inputs of a load gate by what drives them
# Returns the pins that take a register's value (QN through an odd number of inverters), by
# register, and the letter of each pin's term.
proc load_pins {gate registers} {
    set found [dict create]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set source [source_of [$iterm getNet]]
        foreach register $registers {
            if {$source eq [list [plain [$register getName]] QN 1]} {
                dict lappend found [plain [$register getName]] $pin
            }
        }
    }
    return $found
}

# Find FRAME_CONFIG's load gate
# Each field of FRAME_CONFIG loads through an AND-OR gate (AO32, AO33 or the like) with one term
# of the field's own value and one of the write data. The term's other inputs are the core reset
# and the write decode, in whatever form synthesis gave them, so the new bit takes a copy of
# INIT_BANK's gate with its own value and write data in their place.
set config_bank [register {^u_registers\.init_bank\$}]
set write_28 [register {^u_registers\.wdata\[28\]\$}]
set bank_gate [driver [pin_net $config_bank D]]
expect $bank_gate AO* "The load of u_registers.init_bank"
set bank_pins [load_pins $bank_gate [list $config_bank $write_28]]

# Find a hold term merged with the write decode
# Synthesis may hold the value through a NOR2 of the register's QN and the write decode, which
# is the value while no write is decoded. The new bit then takes a NOR2 of its own QN and the
# same decode on that pin.
set merged_hold_pin ""
set merged_hold_decode ""
if {![dict exists $bank_pins [plain [$config_bank getName]]]} {
    foreach iterm [$bank_gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [source_of [$iterm getNet]]
        set inst [[ord::get_db_block] findInst [lindex $source 0]]
        if {$inst eq "NULL" || [lindex $source 2] != 0 || ![string match NOR2* [[$inst getMaster] getName]]} {
            continue
        }
        set others {}
        set from_register 0
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[lrange [source_of [$input getNet]] 0 2] eq [list [plain [$config_bank getName]] QN 0]} {
                set from_register 1
            } else {
                lappend others [$input getNet]
            }
        }
        if {$from_register && [llength $others] == 1} {
            set merged_hold_pin [[$iterm getMTerm] getName]
            set merged_hold_decode [lindex $others 0]
            dict lappend bank_pins [plain [$config_bank getName]] $merged_hold_pin
        }
    }
}
if {![dict exists $bank_pins [plain [$config_bank getName]]]} {
    utl::error FLW 962 "The hold term of FRAME_CONFIG: [$bank_gate getName] takes no value of u_registers.init_bank"
}
if {![dict exists $bank_pins [plain [$write_28 getName]]]} {
    utl::error FLW 962 "The load term of FRAME_CONFIG: [$bank_gate getName] takes no write data of bit 28"
}
set config_held_pins [dict get $bank_pins [plain [$config_bank getName]]]
set config_written_pins [dict get $bank_pins [plain [$write_28 getName]]]
set held_letters [lsort -unique [lmap pin $config_held_pins {string index $pin 0}]]
set written_letters [lsort -unique [lmap pin $config_written_pins {string index $pin 0}]]
if {[llength $held_letters] != 1 || [llength $written_letters] != 1 || $held_letters eq $written_letters} {
    utl::error FLW 962 "The hold term of FRAME_CONFIG: [$bank_gate getName] does not hold the value and the write data in terms of their own"
}

# Check that the load reads the core reset
set reset_stage [register {^u_core_reset\.stage2\$}]
set from_stage 0
foreach iterm [$bank_gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni $config_held_pins && $pin ni $config_written_pins
        && [reaches_register [$iterm getNet] $reset_stage 4]} {
        set from_stage 1
    }
}
if {!$from_stage} {
    utl::error FLW 966 "FRAME_CONFIG loads without the core reset"
}
note "FRAME_CONFIG loads through [$bank_gate getName] ([[$bank_gate getMaster] getName]), value on $config_held_pins, write data on $config_written_pins"

# Find the read-back of FRAME_CONFIG
# Two forms of netlist occur. Where the answer registers are reset with the domain, each
# response bit holds its value through its load gate: an OR-AND gate (OA222, OA332 or the
# like, inverted) of register terms, each term a read value ORed with its select (low active).
# Bit 28 has the terms of INIT_BANK, the window data and the held bit, and bit 29 those of the
# window data and the held bit alone. A term's pins share a letter and may repeat one net.
# Where the answer registers keep their value through rst_n, they hold it behind a clock gate,
# and each bit loads through an AND-OR gate of read terms: bit 28 through an AO32 whose term
# of three ANDs the select of FRAME_CONFIG (two inputs) with INIT_BANK and the read flag
# (an AND2), and bit 29 through a NOR2 of the window data and its select.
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
set old_read_29 [pin_net $response_29 D]
set load_28 [driver [pin_net $response_28 D]]
if {[string match INV* [[$load_28 getMaster] getName]]} {
    set read_form held
    set read_gate_28 [driver [pin_net $load_28 A]]
    expect $read_gate_28 OA* "The read-back of response_data[28]"
    if {[llength [or_terms $read_gate_28]] != 3} {
        utl::error FLW 967 "The read-back of response_data[28] has [llength [or_terms $read_gate_28]] terms, not 3"
    }
    set config_read_n [read_select $read_gate_28 $config_bank "The INIT_BANK read-back"]
    set window_select [read_select $read_gate_28 $window_28 "The window read-back of bit 28"]
    set held_select [read_select $read_gate_28 $response_28 "The held bit 28"]
    set read_gate_29 [driver $old_read_29]
    expect $read_gate_29 OAI22* "The read-back of response_data[29]"
    if {[source_of [read_select $read_gate_29 $response_29 "The held bit 29"]] ne [source_of $held_select]
        || [source_of [read_select $read_gate_29 $window_29 "The window read-back of bit 29"]] ne [source_of $window_select]} {
        utl::error FLW 967 "Bits 28 and 29 of response_data have unlike selects"
    }
    note "FRAME_CONFIG read select (low) [$config_read_n getName], bit 28 read-back [$read_gate_28 getName] ([[$read_gate_28 getMaster] getName]), bit 29 read-back [$read_gate_29 getName]"
} else {
    set read_form gated
    foreach register [list $response_28 $response_29] {
        if {[lindex [source_of [pin_net $register CLK]] 1] ne "GCLK"} {
            utl::error FLW 981 "[plain [$register getName]] loads without a hold term and is not behind a clock gate"
        }
    }
    set read_gate_28 $load_28
    expect $read_gate_28 AO32* "The read-back of response_data[28]"
    # The term of three inputs, one of which is the AND2 of INIT_BANK and the read flag
    set config_term {}
    foreach letter {A B} {
        set nets {}
        foreach iterm [$read_gate_28 getITerms] {
            if {[$iterm isInputSignal] && [string index [[$iterm getMTerm] getName] 0] eq $letter} {
                lappend nets [$iterm getNet]
            }
        }
        if {[llength $nets] == 3} {
            set config_term $nets
        }
    }
    if {[llength $config_term] != 3} {
        utl::error FLW 982 "The read-back of response_data[28] has no term of three inputs"
    }
    set config_selects {}
    set bank_and ""
    foreach net $config_term {
        set inst [logic_driver $net]
        if {$bank_and eq "" && [string match AND2* [[$inst getMaster] getName]]
            && [dict size [load_pins $inst [list $config_bank]]] == 1} {
            set bank_and $inst
        } else {
            lappend config_selects $net
        }
    }
    if {$bank_and eq "" || [llength $config_selects] != 2} {
        utl::error FLW 983 "The INIT_BANK term of [$read_gate_28 getName] has no AND2 of INIT_BANK and two selects"
    }
    set read_flag ""
    foreach iterm [$bank_and getITerms] {
        if {[$iterm isInputSignal] && [lrange [source_of [$iterm getNet]] 0 1] ne [list [plain [$config_bank getName]] QN]} {
            set read_flag [$iterm getNet]
        }
    }
    if {$read_flag eq "" || ![reaches_register $read_flag [register {^u_registers\.write\$}] 1]} {
        utl::error FLW 984 "[$bank_and getName] does not AND INIT_BANK with the read flag"
    }
    set window_read_29 [driver $old_read_29]
    expect $window_read_29 NOR2* "The read-back of response_data[29]"
    set window_inputs [lmap iterm [$window_read_29 getITerms] {
        expr {[$iterm isInputSignal] ? [lrange [source_of [$iterm getNet]] 0 2] : [continue]}
    }]
    if {[lsearch -exact $window_inputs [list [plain [$window_29 getName]] QN 0]] < 0} {
        utl::error FLW 985 "response_data[29] does not load the window data of bit 29"
    }
    note "FRAME_CONFIG read selects [join [lmap net $config_selects {$net getName}] {, }] and read flag [$read_flag getName], bit 28 read-back [$read_gate_28 getName] ([[$read_gate_28 getMaster] getName]), bit 29 read-back [$window_read_29 getName]"
}

# Find the frame's copy of INIT_BANK in the distributor
# It loads INIT_BANK at frame_start through an AND-OR gate with the core reset, and holds
# otherwise. The frame's copy of the new bit takes a copy of that gate in the same way.
set frame_bank [register {^u_distributor\.init_bank\$}]
set frame_start_register [register {^u_registers\.frame_start\$}]
set frame_gate_old [driver [pin_net $frame_bank D]]
expect $frame_gate_old AO* "The load of u_distributor.init_bank"
set frame_pins [load_pins $frame_gate_old [list $config_bank $frame_bank]]
if {![dict exists $frame_pins [plain [$config_bank getName]]]} {
    utl::error FLW 963 "The loaded value of u_distributor.init_bank is not u_registers.init_bank"
}
if {![dict exists $frame_pins [plain [$frame_bank getName]]]} {
    utl::error FLW 963 "The held value of u_distributor.init_bank does not come from the register"
}
set frame_loaded_pins [dict get $frame_pins [plain [$config_bank getName]]]
set frame_held_pins [dict get $frame_pins [plain [$frame_bank getName]]]
set frame_start_found 0
set frame_reset_found 0
foreach iterm [$frame_gate_old getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in $frame_loaded_pins || $pin in $frame_held_pins} {
        continue
    }
    if {[reaches_register [$iterm getNet] $frame_start_register 3]} {
        set frame_start_found 1
    }
    if {[reaches_register [$iterm getNet] $reset_stage 4]} {
        set frame_reset_found 1
    }
}
if {!$frame_start_found} {
    utl::error FLW 963 "The load term of u_distributor.init_bank does not read u_registers.frame_start"
}
if {!$frame_reset_found} {
    utl::error FLW 968 "u_distributor.init_bank loads without the core reset"
}
note "frame copy loads through [$frame_gate_old getName] ([[$frame_gate_old getMaster] getName]), INIT_BANK on $frame_loaded_pins, held value on $frame_held_pins"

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
# Each function takes its spares from the modules nearest the register that it feeds.
set config_flop [spare_beside SDFH* $config_bank]
if {$merged_hold_pin ne ""} {
    set hold_nor [spare_beside NOR2x* $config_bank]
}
set config_inverter [spare_beside INVx1* $config_bank]
set write_inverter [spare_beside NOR2x* $config_bank]
if {$read_form eq "held"} {
    set held_gate [spare_beside OA22x* $response_29]
    set read_gate [spare_beside OA22x* $response_29]
    set read_inverter [spare_beside NOR2x* $response_29]
} else {
    set select_gate [spare_beside NAND2x* $response_29]
    set read_gate [spare_beside NOR2x* $response_29]
    set answer_gate [spare_beside AO22x* $response_29]
}
set frame_flop [spare_beside SDFH* $frame_bank]
set frame_inverter [spare_beside INVx3* $frame_bank]

note "FRAME_CONFIG\[29\] in [$config_flop getName], its copy at FRAME_START in [$frame_flop getName]"

# Split the channels by side of the frame's copy
# The west and east channels each get a spare BUFx4 half way from the copy to their loads,
# because the inverter alone gives the frame's copy a slow edge across the strip.
lassign [$frame_bank getLocation] frame_x frame_y
set sides [dict create]
foreach iterm $channel_loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$x < $frame_x ? "west" : "east"}] $iterm
}
set side_buffers [dict create]
foreach side [lsort [dict keys $sides]] {
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $sides $side] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $sides $side]]
    dict set side_buffers $side [spare_near BUFx4* [expr {($frame_x + $sum_x / $count) / 2}] [expr {($frame_y + $sum_y / $count) / 2}]]
}

# Build an AND-OR gate of spares with the terms of another
# Each term keeps the original's nets but those replaced. A term of three inputs takes a spare
# AND2 for two of them, and two or three terms go into a spare AO22 or AO222.
proc and_or_of_spares {gate replaced output near} {
    set terms [dict create]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            set net [expr {[dict exists $replaced $pin] ? [dict get $replaced $pin] : [$iterm getNet]}]
            dict lappend terms [string index $pin 0] $net
        }
    }
    switch [dict size $terms] {
        2 { set master AO22x1* }
        3 { set master AO222x2* }
        default { utl::error FLW 964 "[$gate getName] has [dict size $terms] terms" }
    }
    set cell [spare_beside $master $near]
    set connections {}
    set letters {A B C}
    set index 0
    dict for {letter nets} $terms {
        switch [llength $nets] {
            1 { set pair [list [lindex $nets 0] [lindex $nets 0]] }
            2 { set pair $nets }
            3 {
                set and [spare_beside AND2x* $near]
                set joined [new_net "[$cell getName]_[string tolower $letter]"]
                connect_pins $and [list A [lindex $nets 0] B [lindex $nets 1] Y $joined]
                set pair [list $joined [lindex $nets 2]]
            }
            default { utl::error FLW 965 "Term $letter of [$gate getName] has [llength $nets] inputs" }
        }
        set new_letter [lindex $letters $index]
        lappend connections ${new_letter}1 [lindex $pair 0] ${new_letter}2 [lindex $pair 1]
        incr index
    }
    lappend connections Y $output
    connect_pins $cell $connections
    return $cell
}

# Start the routing session of the edits
global_route -start_incremental

# Wire the new logic
# FRAME_CONFIG[29] loads through spares with the terms of INIT_BANK's gate, with the flop's
# value and the write data of bit 29 in place of bit 28's, and the NOR2 with its tied input
# inverts the write data. Where the answer holds through its load gate, the read-back ORs the
# select with the two old terms as an OAI222 would, from two OA22 and a NOR2 inverter; behind
# a clock gate it ORs the selected value into the window term (below). The distributor's copy
# loads through spares with
# the terms of its gate for INIT_BANK, and drives bit 21 of all four channels through a
# buffer for each side.
set config_next [new_net disable_cdf_update_next]
set config_n [new_net disable_cdf_update_n]
set config_value [new_net disable_cdf_update]
set write_29 [new_net disable_cdf_update_wdata]
set read_next [new_net disable_cdf_update_read]
set frame_next [new_net frame_disable_cdf_update_next]
set frame_n [new_net frame_disable_cdf_update_n]
set frame_value [new_net frame_disable_cdf_update]
set write_29_n [pin_net [register {^u_registers\.wdata\[29\]\$}] QN]

# Clock each new flop from the leaf of the register that it follows
# The top's spare flops take no clock in the frozen layout. Each takes the leaf net of its
# register, which must come from clk through buffers alone, so that the hold terms decide
# every load as in the RTL.
foreach register [list $config_bank $frame_bank] {
    if {[lrange [source_of [pin_net $register CLK]] 0 1] ne {port clk}} {
        utl::error FLW 969 "[plain [$register getName]] is not on an ungated leaf of clk"
    }
}
connect_pins $config_flop [list D $config_next QN $config_n CLK [pin_net $config_bank CLK]]
connect_pins $config_inverter [list A $config_n Y $config_value]
connect_pins $write_inverter [list A $write_29_n Y $write_29]

set replaced [dict create]
foreach pin $config_held_pins {
    dict set replaced $pin $config_value
}
if {$merged_hold_pin ne ""} {
    set config_held [new_net disable_cdf_update_held]
    connect_pins $hold_nor [list A $config_n B $merged_hold_decode Y $config_held]
    dict set replaced $merged_hold_pin $config_held
}
foreach pin $config_written_pins {
    dict set replaced $pin $write_29
}
set config_gate [and_or_of_spares $bank_gate $replaced $config_next $config_bank]
if {$read_form eq "held"} {
    set read_held_n [new_net disable_cdf_update_held_n]
    set read_next_n [new_net disable_cdf_update_read_n]
    connect_pins $held_gate [list A1 [pin_net $read_gate_29 A1] A2 [pin_net $read_gate_29 A2] \
        B1 [pin_net $read_gate_29 B1] B2 [pin_net $read_gate_29 B2] Y $read_held_n]
    connect_pins $read_gate [list A1 $config_read_n A2 $config_n B1 $read_held_n Y $read_next_n]
    connect_pins $read_inverter [list A $read_next_n Y $read_next]
} else {
    # The select's NAND2, a NOR2 with the flop's QN for the selected value, and an AO22 that
    # ANDs it with the read flag and ORs the window term (both of its B pins on that net)
    set read_select_n [new_net disable_cdf_update_select_n]
    set read_selected [new_net disable_cdf_update_selected]
    connect_pins $select_gate [list A [lindex $config_selects 0] B [lindex $config_selects 1] Y $read_select_n]
    connect_pins $read_gate [list A $read_select_n B $config_n Y $read_selected]
    connect_pins $answer_gate [list A1 $read_selected A2 $read_flag B1 $old_read_29 B2 $old_read_29 Y $read_next]
}
connect_pins $response_29 [list D $read_next]
connect_pins $frame_flop [list D $frame_next QN $frame_n CLK [pin_net $frame_bank CLK]]
set replaced [dict create]
foreach pin $frame_loaded_pins {
    dict set replaced $pin $config_value
}
foreach pin $frame_held_pins {
    dict set replaced $pin $frame_value
}
set frame_gate [and_or_of_spares $frame_gate_old $replaced $frame_next $frame_bank]
connect_pins $frame_inverter [list A $frame_n Y $frame_value]
dict for {side loads} $sides {
    set side_value [new_net frame_disable_cdf_update_$side]
    connect_pins [dict get $side_buffers $side] [list A $frame_value Y $side_value]
    foreach iterm $loads {
        move_pin $iterm $side_value
    }
    note "moved bit 21 of [llength $loads] $side channels to [$side_value getName]"
}
note "moved response_data\[29\] from [$old_read_29 getName] to [$read_next getName]"

# Route and time the edits
route_changed "edits"
define_process_corner -ext_model_index 0 X
extract_routes
note_slack "routed"

# Judge the nets into the engines' bit 21 as changed too
# The frozen engine leaves sym_data[21] open, and the ECO engine loads it with a spare buffer
# far from the pin, so each net gains load with no wire of its own changed.
set changed_names $::routed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tile_engine"} {
        set pin_net [[$inst findITerm {sym_data[21]}] getNet]
        lappend changed_names [$pin_net getName]
        note "engine pin [$inst getName]/sym_data\[21\] on [$pin_net getName]"
    }
}

# Stop on a slow net among them
# Nets that the ECO did not touch keep the wires that the flow judged.
set slow 0
dict for {net pin} [slow_nets $::env(ROUTED_SLEW_AIM)] {
    if {[lsearch -exact $changed_names $net] >= 0} {
        note "slow net $net at $pin"
        incr slow
    }
}
if {$slow > 0} {
    utl::error FLW 975 "$slow nets of the ECO are slow"
}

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
