# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of a clock's tree
# The walk from the macro's own clock net passes only the tree's buffers and
# inverters, so clock gates and their branches are never reached. A leaf clocks
# registers and carries the clock uninverted.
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
                    set box [[$iterm getInst] getBBox]
                    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    return $leaves
}

# Hang each macro clock pin on the nearest leaf of its own tree
foreach entry $::detached_clock_pins {
    lassign $entry inst_name net_name
    set pin [[$block findInst $inst_name] findITerm $::env(CLOCK_MACRO_PIN)]
    set leaves [tree_leaves [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        utl::error FLW 972 "The tree of $net_name has no buffered leaf for $inst_name"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best

    # Drive the leaf harder for the macro's clock pin
    # A macro's clock pin loads as much as dozens of registers, which slows
    # the edge at every register on the leaf.
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(CLOCK_MACRO_DRIVER)]
        }
    }
    puts [format "cts: %s clocked from %s of %s, %.1f um away" $inst_name [$best getName] $net_name [expr {double($best_distance) / $dbu}]]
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
