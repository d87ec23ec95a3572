# Spare-cell modules, spread over the standard-cell area of a level
#
# Sourced after detailed placement. The modules take free sites, so no placed cell moves, and
# are fixed there. Settings (the plan is in the specification, Spare cells):
#   SPARE_ANCHORS       where modules go first, each one of
#                         ports:PATTERN              the middle of the level's ports that match
#                         macro_pins:MASTER[:PINS]   the middle of each such macro's signal pins
#   SPARE_DISTANCE      the worst distance (um, x plus y) from a register to a complete module
#   SPARE_MARGIN        the part of it kept for the module's own extent (um)
#   SPARE_MACRO_MARGIN  the distance that modules keep from macros and blocks (um)
#   SPARE_CLOCK_PORTS   the level's clock ports, which modules keep clear of
#   SPARE_CLOCK_CLEAR   the distance that modules keep from those ports and from macro clock pins (um)
# Modules are then added where they reach the most registers that no module reaches yet, until
# every register lies within SPARE_DISTANCE - SPARE_MARGIN of a module's middle.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spare_row [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height $::spare_row
set cover [expr {round(($::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)) * $dbu)}]

# The cells of one module, as (master, tie) pairs
# Tie 0 holds the inputs of the inverters, buffers and simple gates, and tie 1 those of the
# wide gates and the flop, clock included, so that each has at most 20 loads.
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
set margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set ::spare_keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend ::spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Keep clear of the clock's entry: the level's clock ports and every macro's clock pin
# The tree puts its first buffers and the leaves of the SRAM clocks there.
set clear [expr {round($::env(SPARE_CLOCK_CLEAR) * $dbu)}]
set clock_points {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $::env(SPARE_CLOCK_PORTS) [$bterm getName]] >= 0} {
        set box [$bterm getBBox]
        lappend clock_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match -nocase clk* [[$iterm getMTerm] getName]]} {
                lassign [$iterm getAvgXY] ok x y
                if {$ok} {
                    lappend clock_points [list $x $y]
                }
            }
        }
    }
}
foreach point $clock_points {
    lassign $point x y
    lappend ::spare_keepouts [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
}
puts "spares: [llength $clock_points] clock pins kept clear by $::env(SPARE_CLOCK_CLEAR) um"

# The rows, as stretches of x at each y
set row_stretches [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_stretches [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_rows $row_stretches

# Tell whether a module at a point stands on rows
proc on_rows {x y stretches} {
    for {set row 0} {$row < 3} {incr row} {
        set found 0
        set row_y [expr {$y + $row * $::spare_row}]
        if {[dict exists $stretches $row_y]} {
            foreach stretch [dict get $stretches $row_y] {
                lassign $stretch x0 x1
                if {$x >= $x0 && $x + $::spare_width <= $x1} {
                    set found 1
                }
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Tell whether a box lies in the core and clear of a list of boxes
# The flow sources this script inside a procedure, so the procedures share globals.
proc clear_box {x0 y0 x1 y1 boxes} {
    set core $::spare_core
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

# Tell whether a module at a point lies in the core and clear of every keep-out box
proc free_point {x y} {
    clear_box $x $y [expr {$x + $::spare_width}] [expr {$y + 3 * $::spare_row}] $::spare_keepouts
}

# Snap a point to the rows and sites
proc row_point {x y} {
    set core $::spare_core
    list [expr {[$core xMin] + (($x - [$core xMin]) / $::spare_site) * $::spare_site}] \
        [expr {[$core yMin] + (($y - [$core yMin]) / $::spare_row) * $::spare_row}]
}

# Find the free point nearest a point, in rings of 1 um
proc legal_point {x y} {
    set step [[ord::get_db_block] getDbUnitsPerMicron]
    for {set ring 0} {$ring <= 80} {incr ring} {
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            set rest [expr {$ring - abs($dx)}]
            foreach dy [lsort -unique [list [expr {-$rest}] $rest]] {
                lassign [row_point [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] px py
                if {[free_point $px $py] && [on_rows $px $py $::spare_rows]} {
                    return [list $px $py]
                }
            }
        }
    }
    utl::error FLW 960 "No room for a spare module within 80 um of [expr {$x / $step}] [expr {$y / $step}]"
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

# Place the anchors
set modules {}
foreach anchor $::env(SPARE_ANCHORS) {
    lassign [split $anchor :] kind pattern pins
    set points {}
    switch -- $kind {
        ports {
            set found {}
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend found [centre [$bterm getBBox]]
                }
            }
            lappend points [middle $found]
        }
        macro_pins {
            foreach inst [$block getInsts] {
                if {![string match $pattern [[$inst getMaster] getName]]} {
                    continue
                }
                set found {}
                foreach iterm [$inst getITerms] {
                    if {($pins eq "" || [string match $pins [[$iterm getMTerm] getName]])
                        && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                        lassign [$iterm getAvgXY] ok x y
                        if {$ok} {
                            lappend found [list $x $y]
                        }
                    }
                }
                lappend points [middle $found]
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
        lassign $point x y
        lappend modules [legal_point [expr {$x - $module_width / 2}] [expr {$y - 3 * $row_height / 2}]]
        puts [format "spares: module %d at %s" [expr {[llength $modules] - 1}] $anchor]
    }
}
set anchored [llength $modules]

# The registers, counted in bins of 2 um
# A register that global placement left over a macro is counted at the macro's nearest edge,
# where legalization will put it.
set step [expr {2 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [regexp {^spare_} [$inst getName]]} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
        }
    }
    dict incr bins [list [expr {($x / $step) * $step + $step / 2}] [expr {($y / $step) * $step + $step / 2}]]
}
set samples [dict keys $bins]

# List the samples that a module at a point reaches, by the distance from its middle
proc reached {x y samples cover} {
    set mx [expr {$x + $::spare_width / 2}]
    set my [expr {$y + $::spare_row * 3 / 2}]
    set found {}
    set index 0
    foreach point $samples {
        if {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my) <= $cover} {
            lappend found $index
        }
        incr index
    }
    return $found
}

# Candidate places every 2 um along each row stretch, from both its ends, on rows and clear of
# the keep-outs
# Starting from the stretch's ends keeps narrow channels, such as the top's root gap, open.
set candidates {}
for {set y [$core yMin]} {$y + 3 * $row_height <= [$core yMax]} {incr y $step} {
    lassign [row_point [$core xMin] $y] unused row_y
    if {![dict exists $row_stretches $row_y]} {
        continue
    }
    foreach stretch [dict get $row_stretches $row_y] {
        lassign $stretch x0 x1
        set places {}
        for {set x $x0} {$x + $module_width <= $x1} {incr x $step} {
            lappend places $x
        }
        for {set x [expr {$x1 - $module_width}]} {$x >= $x0} {incr x -$step} {
            lappend places $x
        }
        foreach x $places {
            lassign [row_point $x $row_y] px py
            if {$px < $x} {
                incr px $::spare_site
            }
            if {[free_point $px $py] && [on_rows $px $py $row_stretches]} {
                lappend candidates [list $px $py]
            }
        }
    }
}
set candidates [lsort -unique $candidates]
set reach [lmap candidate $candidates {reached {*}$candidate $samples $cover}]

# Cover the samples, the anchors' first, then the candidate that reaches the most still open
set open [dict create]
for {set index 0} {$index < [llength $samples]} {incr index} {
    dict set open $index 1
}
foreach module $modules {
    foreach index [reached {*}$module $samples $cover] {
        dict unset open $index
    }
}
while {[dict size $open] > 0} {
    set best -1
    set best_count 0
    set index 0
    foreach samples_of $reach {
        set count 0
        foreach sample $samples_of {
            if {[dict exists $open $sample]} {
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
            lassign [lindex $samples $index] x y
            utl::warn FLW 963 [format "No module place reaches the registers at (%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        break
    }
    lappend modules [lindex $candidates $best]
    foreach sample [lindex $reach $best] {
        dict unset open $sample
    }
}
puts [format "spares: %d modules at anchors, %d to cover %d register bins within %.1f um of a module's middle" \
    $anchored [expr {[llength $modules] - $anchored}] [llength $samples] [expr {double($cover) / $dbu}]]

# The occupied stretches of each row: every placed cell, and the modules placed so far
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}
dict for {y stretches} $occupied {
    dict set occupied $y [lsort -integer -index 0 $stretches]
}

# Find the free gap nearest a point for a cell of a width, on a row of the given stretches
# Returns the x of the gap, or -1 if none lies within reach of the point.
proc nearest_gap {occupied rows x y width reach} {
    if {![dict exists $rows $y]} {
        return -1
    }
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set best -1
    foreach row [dict get $rows $y] {
        lassign $row row_x0 row_x1
        set gaps {}
        set start $row_x0
        foreach stretch $taken {
            lassign $stretch x0 x1
            if {$x1 <= $row_x0 || $x0 >= $row_x1} {
                continue
            }
            lappend gaps [list $start [expr {min($x0, $row_x1)}]]
            set start [expr {max($start, $x1)}]
        }
        lappend gaps [list $start $row_x1]
        foreach gap $gaps {
            lassign $gap g0 g1
            if {$g1 - $g0 < $width} {
                continue
            }
            set gx [expr {max($g0, min($x, $g1 - $width))}]
            if {abs($gx - $x) <= $reach && ($best < 0 || abs($gx - $x) < abs($best - $x))} {
                set best $gx
            }
        }
    }
    return $best
}

# Record a placed cell in the occupied stretches
proc take_gap {occupied y x0 x1} {
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    lappend taken [list $x0 $x1]
    dict set occupied $y [lsort -integer -index 0 $taken]
    return $occupied
}

# The orientation of the row at y
set orients [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set orients $ry [$row getOrient]
}

# Make and place the modules
# Each module's cells take the free sites nearest its middle, row by row outwards, so no placed
# cell moves, and they are fixed there. Gates and ties are kept from repair by dont_touch. The
# flop takes no clock until an ECO uses it, so the tree is that of the function.
set index 0
set created 0
set reach [expr {4 * $dbu}]
foreach module $modules {
    lassign $module x0 y0
    set mx [expr {$x0 + $module_width / 2}]
    set my [expr {$y0 + $row_height}]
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
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex $ties $tie]
            }
        }
        if {![string match SDF* $master]} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set found 0
        for {set ring 0} {$ring <= 12 && !$found} {incr ring} {
            foreach side [lsort -unique [list $ring [expr {-$ring}]]] {
                set y [expr {$y0 + $side * $row_height}]
                set x [nearest_gap $occupied $::spare_rows [expr {$mx - $width / 2}] $y $width [expr {$reach + $ring * $::spare_row}]]
                if {$x >= 0} {
                    set core_x [$core xMin]
                    set x [expr {$core_x + (($x - $core_x) / $::spare_site) * $::spare_site}]
                    if {[nearest_gap $occupied $::spare_rows $x $y $width 0] != $x} {
                        incr x $::spare_site
                    }
                    if {[nearest_gap $occupied $::spare_rows $x $y $width 0] == $x} {
                        set found 1
                        break
                    }
                }
            }
        }
        if {!$found} {
            utl::error FLW 964 "No free site for [$inst getName] near its module"
        }
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set occupied [take_gap $occupied $y $x [expr {$x + $width}]]
        incr created
    }
    incr index
}
global_connect
puts "spares: $created cells in $index modules"
