# Frozen top with one changed gate, for the ECO script's test

read_db $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]

# Find the cell that drives a net, through buffers
proc logic_driver {net} {
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Change FRAME_CONFIG's hold term
# The cell keeps its pins, so only the logic differs from the frozen top. In the AO32 form the
# hold term's gate becomes an OR2. In the AO33 form the inverter of the write decode, the input
# inverter of one term alone that no register drives, becomes a buffer.
foreach inst [$block getInsts] {
    if {[string match {u_registers.init_bank$*} [string map {\\ {}} [$inst getName]]]} {
        set bank $inst
    }
}
foreach iterm [[[$bank findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set bank_gate [$iterm getInst]
    }
}
if {[string match AO33* [[$bank_gate getMaster] getName]]} {
    set hold_gate ""
    set term_a [lmap pin {A1 A2 A3} {[$bank_gate findITerm $pin] getNet}]
    set term_b [lmap pin {B1 B2 B3} {[$bank_gate findITerm $pin] getNet}]
    foreach net [concat $term_a $term_b] {
        if {[lsearch -exact $term_a $net] >= 0 && [lsearch -exact $term_b $net] >= 0} {
            continue
        }
        set gate [logic_driver $net]
        set source [[logic_driver [[$gate findITerm A] getNet]] getMaster]
        if {[string match INV* [[$gate getMaster] getName]] && ![string match SDF* [$source getName]]
            && ![string match DFF* [$source getName]]} {
            set hold_gate $gate
        }
    }
    if {$hold_gate eq ""} {
        error "no inverter of the write decode at [$bank_gate getName]"
    }
    set was [[$hold_gate getMaster] getName]
    $hold_gate swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
} else {
    set hold_gate [logic_driver [[$bank_gate findITerm A1] getNet]]
    set was [[$hold_gate getMaster] getName]
    $hold_gate swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
}
puts "mutant: [$hold_gate getName] changed from $was to [[$hold_gate getMaster] getName]"
write_db $::env(ECO_MUTANT_DB)
