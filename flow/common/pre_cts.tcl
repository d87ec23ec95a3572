# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on the tree's layer
# The platform's clock wire has about three times the resistance of the upper
# layers that the tree is routed on, so the tree would be sized for slow wires.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. The pins join the register tree after it is built.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CLOCK_MACROS)} {
        continue
    }
    set pin [$inst findITerm $::env(CLOCK_MACRO_PIN)]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 971 "Macro [$inst getName] has no clock on $::env(CLOCK_MACRO_PIN)"
    }

    # Leave a macro behind a clock gate of its own on that gate
    set gated 0
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} {
        continue
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $::detached_clock_pins] macro clock pins held off the tree"

# Hold the engines' clock gates where the floorplan puts them
# The tree builder moves a clock gate toward its loads, which would carry the ungated clock out to
# each engine and leave the gated span short. FIRM keeps every later step from moving them.
if {[info exists ::env(CLOCK_ENGINE_GATES)]} {
    foreach name $::env(CLOCK_ENGINE_GATES) {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            utl::error FLW 995 "Clock gate $name is not in the design"
        }
        $gate setPlacementStatus FIRM
        lassign [$gate getLocation] x y
        puts [format "cts: %s held at %.3f %.3f" $name [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }
}
