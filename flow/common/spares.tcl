# Spare-cell modules, spread over the standard-cell area of a level
#
# Sourced after global placement, so that the registers stand where they will stay
# within a few microns. The plan is in the specification (Spare cells):
#   SPARE_ANCHORS   where modules go first, each one of
#                     ports:PATTERN       the middle of the ports that match, inside the core
#                     cells:PATTERN       the middle of the placed cells that match
#                     macro_pins:MASTER   the middle of each such macro's signal pins, outside it
#   SPARE_DISTANCE  the worst distance (um, x plus y) from a register to a complete module
#   SPARE_MARGIN    the part of it kept for legalization and the module's own extent (um)
#   SPARE_CLOCK     the port whose net clocks the spare flops
# Modules are then added, one at a time, where they cover the most registers that no module
# yet has within SPARE_DISTANCE - SPARE_MARGIN of its middle, until none is left.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spare_row [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::spare_row
set cover [expr {round(($::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)) * $dbu)}]

# The cells of one module, as (master, tie) pairs
# Tie 0 holds the inputs of the inverters, buffers and simple gates, and tie 1 those of the
# wide gates and the flop's data, scan enable and scan input, so that each has at most 19 loads.
set module_cells {
    INVx1_ASAP7_75t_R 0 INVx3_ASAP7_75t_R 0 BUFx2_ASAP7_75t_R 0 BUFx2_ASAP7_75t_R 0
    BUFx4_ASAP7_75t_R 0 NAND2x1_ASAP7_75t_R 0 NOR2x1_ASAP7_75t_R 0 AND2x2_ASAP7_75t_R 0
    AOI22x1_ASAP7_75t_R 0 OAI22x1_ASAP7_75t_R 0 AO22x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1 AO222x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
set ::spare_width [expr {round(3.3 * $dbu)}]
set module_width $::spare_width

# The core, and the boxes that modules keep out of: macros and hardened blocks, with a margin
set ::spare_core [$block getCoreArea]
set core $::spare_core
set margin [expr {round(2.0 * $dbu)}]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Move a point into the core and out of every keep-out box, to the nearest free side
# The flow sources this script inside a procedure, so the procedures share globals.
proc legal_point {x y} {
    set core $::spare_core
    set keepouts $::spare_keepouts
    set module_width $::spare_width
    set row_height $::spare_row
    set x [expr {max([$core xMin], min($x, [$core xMax] - $module_width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 3 * $row_height))}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $module_width <= $x0 || $x >= $x1 || $y + 3 * $row_height <= $y0 || $y >= $y1} {
            continue
        }
        set moves {}
        if {$x0 - $module_width >= [$core xMin]} { lappend moves [list [expr {$x + $module_width - $x0}] [expr {$x0 - $module_width}] $y] }
        if {$x1 + $module_width <= [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 - 3 * $row_height >= [$core yMin]} { lappend moves [list [expr {$y + 3 * $row_height - $y0}] $x [expr {$y0 - 3 * $row_height}]] }
        if {$y1 + 3 * $row_height <= [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
        if {[llength $moves] == 0} {
            utl::error FLW 960 "No room for a spare module beside the macro at $box"
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] cost x y
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    return [list $x $y]
}

# The middle of a list of points
proc middle {points} {
    set n [llength $points]
    if {$n == 0} {
        return {}
    }
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The anchors
set modules {}
foreach anchor $::env(SPARE_ANCHORS) {
    lassign [split $anchor :] kind pattern
    set points {}
    switch -- $kind {
        ports {
            set pins {}
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend pins [centre [$bterm getBBox]]
                }
            }
            lappend points [middle $pins]
        }
        cells {
            set cells {}
            foreach inst [$block getInsts] {
                if {[string match $pattern [$inst getName]] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
                    lappend cells [centre [$inst getBBox]]
                }
            }
            lappend points [middle $cells]
        }
        macro_pins {
            foreach inst [$block getInsts] {
                if {![string match $pattern [[$inst getMaster] getName]]} {
                    continue
                }
                set pins {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                        lassign [$iterm getAvgXY] found x y
                        if {$found} {
                            lappend pins [list $x $y]
                        }
                    }
                }
                lappend points [middle $pins]
            }
        }
        default {
            utl::error FLW 961 "Unknown spare anchor $anchor"
        }
    }
    foreach point $points {
        if {$point eq ""} {
            utl::error FLW 962 "Spare anchor $anchor matches nothing"
        }
        lappend modules [legal_point {*}$point]
        puts [format "spares: module %d at %s" [expr {[llength $modules] - 1}] $anchor]
    }
}
set anchored [llength $modules]

# The registers, counted in bins of 2 um
# A register that global placement left over a macro is skipped: legalization moves it out.
set bin [expr {2 * $dbu}]
set bins [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lassign [centre [$inst getBBox]] x y
        set inside 0
        foreach {x0 y0 x1 y1} $macro_boxes {
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        dict incr bins [list [expr {($x / $bin) * $bin + $bin / 2}] [expr {($y / $bin) * $bin + $bin / 2}]]
    }
}
set bin_points [dict keys $bins]

# The bins that a module at a point covers, by the distance from the module's middle
proc covered_bins {x y} {
    set mx [expr {$x + $::spare_width / 2}]
    set my [expr {$y + $::spare_row * 3 / 2}]
    set found {}
    set index 0
    foreach point $::spare_bins {
        if {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my) <= $::spare_cover} {
            lappend found $index
        }
        incr index
    }
    return $found
}
set ::spare_bins $bin_points
set ::spare_cover $cover

# Candidate places on a 2 um grid, each moved out of the keep-outs
set candidate_set [dict create]
for {set x [$core xMin]} {$x + $module_width <= [$core xMax]} {incr x $bin} {
    for {set y [$core yMin]} {$y + 3 * $row_height <= [$core yMax]} {incr y $bin} {
        dict set candidate_set [legal_point $x $y] 1
    }
}
set candidates [dict keys $candidate_set]
set reach [lmap candidate $candidates {covered_bins {*}$candidate}]

# Start from the bins that the anchors cover, then take the candidate that covers the most
# bins still open until none is left (a greedy set cover)
set open [dict create]
set index 0
foreach point $bin_points {
    dict set open $index 1
    incr index
}
foreach module $modules {
    foreach index [covered_bins {*}$module] {
        dict unset open $index
    }
}
while {[dict size $open] > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach bins_of $reach {
        set count 0
        foreach b $bins_of {
            if {[dict exists $open $b]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        foreach index [dict keys $open] {
            lassign [lindex $bin_points $index] x y
            puts [format "spares: no module place reaches the registers at (%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        utl::error FLW 963 "[dict size $open] register bins lie beyond SPARE_DISTANCE of every place for a module"
    }
    lappend modules [lindex $candidates $best]
    foreach b [lindex $reach $best] {
        dict unset open $b
    }
}
puts [format "spares: %d modules at anchors, %d to cover %d register bins within %.1f um of a module's middle" \
    $anchored [expr {[llength $modules] - $anchored}] [llength $bin_points] [expr {double($cover) / $dbu}]]

# Make and place the modules
# Gates and ties are kept from repair by dont_touch. Flops are left free, because a
# dont_touch flop stops the tree builder, and they take the level's clock, so that the
# tree balances them like every other register and a later ECO needs no clock cell.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set index 0
set created 0
foreach module $modules {
    lassign $module x0 y0
    set prefix [format "spare_%02d" $index]
    set ties {}
    set cells {}
    foreach tie {0 1} {
        set inst [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie_$tie"]
        set net [odb::dbNet_create $block "${prefix}_low_$tie"]
        [$inst findITerm L] connect $net
        $inst setDoNotTouch 1
        lappend ties $net
        lappend cells $inst
    }
    set counts [dict create]
    foreach {master tie} $module_cells {
        set kind [string tolower [lindex [split $master _] 0]]
        dict incr counts $kind
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [lindex $ties $tie]
            }
        }
        if {![string match SDF* $master]} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    # Three rows of about 3.3 um, left to right
    set x $x0
    set y $y0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $module_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr created
    }
    incr index
}
global_connect
puts "spares: $created cells in $index modules"
