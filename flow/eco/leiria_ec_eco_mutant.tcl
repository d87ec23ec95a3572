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
# The inverter that gives INIT_BANK's load gate the register's value becomes a buffer, so the
# hold term takes the complement. The cell keeps its pins, so only the logic differs from the
# frozen top.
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
set hold_gate ""
foreach iterm [$bank_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set gate [logic_driver [$iterm getNet]]
    if {[string match INV* [[$gate getMaster] getName]] && [logic_driver [[$gate findITerm A] getNet]] eq $bank} {
        set hold_gate $gate
    }
}
if {$hold_gate eq ""} {
    error "no inverter of u_registers.init_bank's value at [$bank_gate getName]"
}
set was [[$hold_gate getMaster] getName]
$hold_gate swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "mutant: [$hold_gate getName] changed from $was to [[$hold_gate getMaster] getName]"
write_db $::env(ECO_MUTANT_DB)
