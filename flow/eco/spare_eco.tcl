# Metal-only ECO procedures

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

# Record the base layers: outline, pins and every cell with its place
proc record_base {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $pins $cells]
}

# Stop unless the base layers are as recorded, fill included
proc check_base {before} {
    lassign $before die_before pins_before cells_before
    lassign [record_base] die_after pins_after cells_after
    if {$die_after ne $die_before} {
        utl::error FLW 990 "The outline changed"
    }
    if {$pins_after ne $pins_before} {
        utl::error FLW 991 "A pin changed"
    }
    set changes 0
    dict for {name entry} $cells_before {
        if {![dict exists $cells_after $name]} {
            note "cell $name ([lindex $entry 0]) was removed"
            incr changes
        } elseif {[dict get $cells_after $name] ne $entry} {
            note "cell $name changed from {$entry} to {[dict get $cells_after $name]}"
            incr changes
        }
    }
    dict for {name entry} $cells_after {
        if {![dict exists $cells_before $name]} {
            note "new cell $name ([lindex $entry 0])"
            incr changes
        }
    }
    if {$changes > 0} {
        utl::error FLW 992 "$changes cells were added, removed, moved or resized"
    }
    note "outline, pins and all [dict size $cells_after] cells unchanged, fill included"
    note "spares taken: [join [lsort [dict keys $::spare_taken]] {, }]"
}

# Tell whether a spare is unused
# An unused spare drives no net, and each input but the clock is on its module's tie net.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Take the free spare of a kind nearest a point
proc spare_near {pattern x y} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_[0-9]+_} $name] || [string match spare_*_tie_* $name]
            || ![string match $pattern [[$inst getMaster] getName]] || [dict exists $::spare_taken $name]
            || ![spare_is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 993 "No free spare $pattern is left"
    }
    dict set ::spare_taken [$best getName] 1
    return $best
}
set ::spare_taken [dict create]

# Take the free spare of a kind nearest a cell
proc spare_beside {pattern inst} {
    lassign [$inst getLocation] x y
    spare_near $pattern $x $y
}

# Connect a spare's pins, keeping the nets whose pins change
# The spare's dont_touch is lifted for the edit and set again.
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
set ::changed {}

# Make a net of the ECO
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::changed $net
    return $net
}

# Move a cell's pin to another net
proc move_pin {iterm net} {
    lappend ::changed [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# Route the changed nets and count the violations left
# Only the changed nets lose their wires. The router may still move neighbouring wires.
proc route_changed {label} {
    set ::changed [lsort -unique $::changed]
    foreach net $::changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "$label: removed the wires of [llength $::changed] nets"
    set ::routed [concat $::routed [lmap net $::changed {$net getName}]]
    set ::changed {}
    global_route -end_incremental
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
    check_antennas
    global_connect
}
set ::routed {}

# Extract the routed wires and time every corner on them
proc extract_routes {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT).spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_OUTPUT).spef
    }
}

# Mend hold misses with spare buffers
# Each missed endpoint takes the free BUFx2 nearest it in front of its pin, and the round is
# routed and timed again. Nothing is placed, so only the metal changes. An endpoint that the
# frozen layout already had below zero in the flow's own timing is left as it was, because
# sign-off judged that layout, and the ECO mends only what it made worse.
proc repair_hold_with_spares {corner rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[worst_slack -min -corner $corner] >= $::hold_floor} {
            return
        }
        set ends [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_floor -group_path_count 200 -endpoint_path_count 1]
        global_route -start_incremental
        set count 0
        foreach path_end $ends {
            set pin [$path_end pin]
            lassign [sta::sta_to_db_pin $pin] iterm bterm
            if {$iterm eq "NULL" || $iterm eq ""} {
                utl::error FLW 995 "Hold miss at [get_full_name $pin], which no spare can mend"
            }
            set load [$iterm getInst]
            set buffer [spare_beside BUFx2* $load]
            set net [$iterm getNet]
            set delayed [new_net "eco_hold_[$buffer getName]"]
            connect_pins $buffer [list A $net Y $delayed]
            move_pin $iterm $delayed
            note [format "hold %.1f ps at %s: %s in front" [$path_end slack] [get_full_name $pin] [$buffer getName]]
            incr count
        }
        route_changed "hold round $round, $count spare buffers"
        extract_routes
        note_slack "hold round $round"
    }
    if {[worst_slack -min -corner $corner] < $::hold_floor} {
        utl::error FLW 996 "Hold still missed at $corner after $rounds rounds"
    }
}

# Stop if a corner misses setup
proc check_setup {} {
    foreach corner $::env(CORNERS) {
        if {[worst_slack -max -corner $corner] < 0} {
            report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {capacitance slew fanout}
            utl::error FLW 997 "Setup missed at $corner after the ECO"
        }
    }
}

# Set the hold floor from the frozen layout's worst hold slack at a corner
proc set_hold_floor {corner} {
    set ::hold_floor [expr {min(0.0, [worst_slack -min -corner $corner])}]
    note [format "hold floor at %s: %.2f ps" $corner $::hold_floor]
}
