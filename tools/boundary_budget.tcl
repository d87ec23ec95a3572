# Engine boundary budget at one corner

# Read the corner's libraries
set corner $::env(BOUNDARY_CORNER)
foreach lib $::env(BOUNDARY_LIBS) { read_liberty $lib }

# Link the top with the engine netlist
read_verilog $::env(BOUNDARY_ENGINE_NETLIST)
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design $::env(BOUNDARY_TOP)
set instances [llength [get_cells -hierarchical *]]
puts "boundary_budget: $corner: linked $::env(BOUNDARY_TOP) with $instances instances"

# Read each level's parasitics
read_spef $::env(BOUNDARY_TOP_SPEF)
foreach engine $::env(BOUNDARY_ENGINES) {
    read_spef -path $engine $::env(BOUNDARY_ENGINE_SPEF)
}
puts "boundary_budget: $corner: parasitics from $::env(BOUNDARY_TOP_SPEF) and $::env(BOUNDARY_ENGINE_SPEF)"

# Count the drivers left without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed]} {
    puts "BOUNDARY-ERROR no parasitic annotation report"
    exit 1
}
set ports 0
set pins 0
foreach name $listed {
    if {[string first / $name] < 0} { incr ports } else { incr pins }
}
puts "BOUNDARY-ANNOTATION $corner $instances $ports $pins"

# Apply the functional constraints over the built tree
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "boundary_budget: $corner: constraints from $::env(BOUNDARY_SDC), propagated clocks"

# Measure the clock arrival at each engine's registers
# Macros and clock gates are left out, as the mean of at_mean_arrival leaves them out.
set clock clk
set early {}
set late {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set engine [lindex [split [get_full_name $pin] /] 0]
    dict lappend early $engine [get_property $pin arrival_min_rise]
    dict lappend late $engine [get_property $pin arrival_max_rise]
}
foreach engine $::env(BOUNDARY_ENGINES) {
    if {![dict exists $early $engine]} {
        puts "BOUNDARY-ERROR $engine has no register on $clock"
        exit 1
    }
    set mins [dict get $early $engine]
    set maxes [dict get $late $engine]
    set mean [expr {([tcl::mathop::+ {*}$mins] + [tcl::mathop::+ {*}$maxes]) / (2.0 * [llength $mins])}]
    puts [format "BOUNDARY-ENGINE %s %s %d %.3f %.3f %.3f" $corner $engine [llength $mins] $mean \
        [tcl::mathfunc::min {*}$mins] [tcl::mathfunc::max {*}$maxes]]
}

# Find the earliest arrival at a pin, as {time edge}, or nothing where no path arrives
proc earliest {pin} {
    set best {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {![string is double -strict $time] || abs($time) > 1e9} continue
        if {![llength $best] || $time < [lindex $best 0]} { set best [list $time $edge] }
    }
    return $best
}

# Split the earliest path to a pin into launch, cells and wire
# The report's increment on an input pin is the wire before it, and on the next pin of the same
# cell it is that cell's arc. The launch register's first arc, or a port's external delay and
# drive, is the launch delay. The path's last step, from the top's driver to the pin, is left out
# of the cells and wire and returned on its own.
proc launch_path {pin edge} {
    sta::redirect_string_begin
    report_path -min -fields input_pins -digits 3 -no_line_splits $pin $edge
    set text [sta::redirect_string_end]
    set clock none
    set clock_arrival 0.0
    set points {}
    set external 0.0
    foreach line [split $text \n] {
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$} $line -> increment time description]} continue
        if {[regexp {^clock (\S+) \((rise|fall) edge\)} $description -> name]} {
            set clock $name
            set clock_arrival $time
        } elseif {[string match "clock *" $description]} {
            set clock_arrival $time
        } elseif {[regexp {^([\^v] )?input external delay$} $description]} {
            set external [expr {$external + $increment}]
        } elseif {[regexp {^[\^v] (\S+)} $description -> name]} {
            set slash [string last / $name]
            lappend points [list $name [expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}] $increment $time]
        }
    }
    if {[llength $points] < 2} { return {} }

    lassign [lindex $points end] load load_owner last_wire
    lassign [lindex $points end-1] driver driver_owner driver_increment driver_time
    set points [lrange $points 0 end-1]
    lassign [lindex $points 0] launch owner increment
    set launch_delay [expr {$external + $increment}]
    set rest [lrange $points 1 end]
    if {$owner ne "" && [llength $rest] && [lindex $rest 0 1] eq $owner} {
        set launch_delay [expr {$launch_delay + [lindex $rest 0 2]}]
        set rest [lrange $rest 1 end]
    }
    set previous $owner
    set cells 0.0
    set wire 0.0
    foreach point $rest {
        lassign $point name owner increment
        if {$owner ne "" && $owner eq $previous} {
            set cells [expr {$cells + $increment}]
        } else {
            set wire [expr {$wire + $increment}]
        }
        set previous $owner
    }
    return [list $clock $launch $clock_arrival $launch_delay $cells $wire $driver $driver_time $last_wire]
}

# Time the engine inputs
# The timer has no vertex on a hierarchical pin, so the earliest path runs to the first cell inside
# the engine, and its top-side driver's output stands for the pin. The engine pin lies between the
# two, on the channel's wire.
foreach engine $::env(BOUNDARY_ENGINES) {
    set count 0
    foreach pin [get_pins $engine/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $engine/] end]
        if {[get_property $pin direction] ne "input"} continue
        if {$port in {clk scan_en}} {
            puts "BOUNDARY-SKIP $corner $engine $port [expr {$port eq "clk" ? "clock" : "constant"}]"
            continue
        }
        set loads [lmap load [get_fanout -from $pin -pin_levels 1] {
            if {[get_property $load direction] ne "input" || ![string match $engine/* [get_full_name $load]]} continue
            set load
        }]
        if {![llength $loads]} {
            puts "BOUNDARY-UNTIMED $corner $engine $port input unloaded"
            continue
        }
        set first {}
        foreach load $loads {
            set found [earliest $load]
            if {[llength $found] && (![llength $first] || [lindex $found 0] < [lindex $first 1])} {
                set first [list $load {*}$found]
            }
        }
        if {![llength $first]} {
            puts "BOUNDARY-UNTIMED $corner $engine $port input no_arrival"
            continue
        }
        lassign $first load inside edge
        set path [launch_path $load $edge]
        if {![llength $path]} {
            puts "BOUNDARY-ERROR no earliest path to [get_full_name $load] ($edge)"
            exit 1
        }
        lassign $path launch_clock launch clock_arrival launch_delay cells wire driver time channel
        puts [format "BOUNDARY-IN %s %s %s %.3f %s %.3f %.3f %s %s %.3f %.3f %.3f %.3f %s %s" $corner $engine \
            $port $time $edge $inside [get_property $load slack_min] $launch_clock $launch $clock_arrival \
            $launch_delay $cells $wire $driver [get_full_name $load]]
        incr count
    }
    puts "boundary_budget: $corner: $engine: $count inputs"
}

# Time the engine outputs and the top registers that capture them
foreach engine $::env(BOUNDARY_ENGINES) {
    set count 0
    foreach pin [get_pins $engine/*] {
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        set port [string range $name [string length $engine/] end]
        set found [earliest $pin]
        if {![llength $found]} {
            puts "BOUNDARY-UNTIMED $corner $engine $port output no_arrival"
            continue
        }
        lassign $found time edge
        set captures 0
        set to_ports 0
        set soonest none
        set latest none
        set latest_end none
        set ends [find_timing_paths -path_delay min -through $pin -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set clock_pin [get_property $end endpoint_clock_pin]
            if {$clock_pin eq "" || [string first / [get_full_name $clock_pin]] < 0} {
                incr to_ports
                continue
            }
            incr captures
            set middle [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
            if {$latest eq "none" || $middle > $latest} {
                set latest [format %.3f $middle]
                set latest_end [get_full_name [get_property $end endpoint]]
            }
            if {$soonest eq "none" || $middle < $soonest} { set soonest [format %.3f $middle] }
        }
        puts [format "BOUNDARY-OUT %s %s %s %.3f %s %.3f %d %d %s %s %s" $corner $engine $port $time $edge \
            [get_property $pin slack_min] $captures $to_ports $soonest $latest $latest_end]
        incr count
    }
    puts "boundary_budget: $corner: $engine: $count outputs"
}
puts "BOUNDARY-DONE $corner"
