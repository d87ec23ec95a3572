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

# Turn FRAME_CONFIG's hold term into an OR2
# The cell keeps its pins, so only the logic differs from the frozen top.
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
set hold_gate [logic_driver [[$bank_gate findITerm A1] getNet]]
set was [[$hold_gate getMaster] getName]
$hold_gate swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
puts "mutant: [$hold_gate getName] changed from $was to [[$hold_gate getMaster] getName]"
write_db $::env(ECO_MUTANT_DB)
