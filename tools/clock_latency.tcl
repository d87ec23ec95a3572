# Clock insertion delay at each level of the flat top, one corner in this session

# Read the corner's libraries and link the top with the engine netlist
foreach lib $::env(TARGETS_LIBS) { read_liberty $lib }
read_verilog $::env(TARGETS_ENGINE_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design $::env(TARGETS_TOP)
puts "clock_latency: linked $::env(TARGETS_TOP) with [llength [get_cells -hierarchical *]] instances"

# Read the corner's parasitics of the top and of each engine
read_spef $::env(TARGETS_TOP_SPEF)
foreach engine $::env(TARGETS_ENGINES) {
    read_spef -path $engine $::env(TARGETS_ENGINE_SPEF)
}
puts "clock_latency: $::env(TARGETS_CORNER) parasitics from $::env(TARGETS_TOP_SPEF) and $::env(TARGETS_ENGINE_SPEF)"

# The functional constraints over the built tree
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
puts "clock_latency: constraints from $::env(TARGETS_SDC), propagated clocks"

# The pin of an instance by its port name
proc pin_of {instance port} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin name] eq $port} { return $pin }
    }
    puts "TARGETS-ERROR [get_full_name $instance] has no pin $port"
    exit 1
}

# The latency of a pin is its rising-edge clock arrival midway between early and late,
# as the sign-off's mean clock arrival takes it.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Sort the clock pins into the levels of the tree
set engines $::env(TARGETS_ENGINES)
set groups {top_registers_clk top_registers_hclk engine_registers engine_gates_clk engine_gates_gclk
    engine_icgs top_icgs_clk top_icgs_hclk top_srams engine_srams}
foreach group $groups { set pins($group) {} }
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    set inside [expr {[lsearch -exact $engines [lindex [split $name /] 0]] >= 0 && [string first / $name] > 0}]
    if {[string match fakeram* [get_name [get_lib_cells -of_objects $instance]]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$inside} {
        lappend pins(engine_registers) $pin
    } elseif {"hclk" in $clocks} {
        lappend pins(top_registers_hclk) $pin
    } else {
        lappend pins(top_registers_clk) $pin
    }
}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set cell [get_name [get_lib_cells -of_objects $instance]]
    set name [get_full_name $instance]
    set inside [expr {[lsearch -exact $engines [lindex [split $name /] 0]] >= 0 && [string first / $name] > 0}]
    if {[string match fakeram* $cell]} {
        lappend pins([expr {$inside ? "engine_srams" : "top_srams"}]) [pin_of $instance clk]
    } elseif {[string match ICG* $cell]} {
        set clock_pin [pin_of $instance CLK]
        if {$inside} {
            lappend pins(engine_icgs) $clock_pin
        } elseif {[string match u_engine_gate* $name]} {
            lappend pins(engine_gates_clk) $clock_pin
            lappend pins(engine_gates_gclk) [pin_of $instance GCLK]
        } elseif {"hclk" in [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} {
            lappend pins(top_icgs_hclk) $clock_pin
        } else {
            lappend pins(top_icgs_clk) $clock_pin
        }
    }
}

# Write each level's count, minimum, mean and maximum in ps, and the worst pins
set handle [open $::env(TARGETS_REPORT) w]
puts $handle "# corner group pins min_ps mean_ps max_ps earliest_pin latest_pin"
foreach group $groups {
    set values {}
    set earliest ""
    set latest ""
    foreach pin $pins($group) {
        set value [latency $pin]
        if {$value eq ""} {
            puts "TARGETS-ERROR no clock arrival at [get_full_name $pin]"
            exit 1
        }
        if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest [list $value [get_full_name $pin]] }
        if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value [get_full_name $pin]] }
        lappend values $value
    }
    if {![llength $values]} {
        puts "TARGETS-ERROR no pins in group $group"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %d %.1f %.1f %.1f %s %s" $::env(TARGETS_CORNER) $group [llength $values] \
        [lindex $earliest 0] $mean [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
    puts $handle $line
    puts "TARGETS-LATENCY $line"
}
puts $handle "# end [llength $groups] groups"
close $handle
puts "clock_latency: wrote $::env(TARGETS_REPORT)"
