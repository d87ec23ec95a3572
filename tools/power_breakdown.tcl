# Power of every leaf instance in one activity window

# Read the libraries and link the netlists
foreach lib $::env(TARGETS_LIBS) { read_liberty $lib }
foreach netlist $::env(TARGETS_NETLISTS) { read_verilog $netlist }
link_design $::env(TARGETS_TOP)
puts "power_breakdown: linked $::env(TARGETS_TOP) with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, the top's and then each instance's
foreach {path spef} $::env(TARGETS_SPEFS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    puts "power_breakdown: parasitics of [expr {$path eq "-" ? "the top" : $path}] from $spef"
}

# Apply the functional constraints for the clocks and loads
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(TARGETS_SDC)
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Annotate the activity of the window
read_saif -scope $::env(TARGETS_SCOPE) $::env(TARGETS_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "TARGETS-ERROR no activity annotation report"
    exit 1
}
puts "TARGETS-ACTIVITY $annotated $unannotated"
puts "power_breakdown: activity from $::env(TARGETS_SAIF) under $::env(TARGETS_SCOPE)"

# The design's own totals, which the sum of the instances must repeat
report_power -digits 6
set json $::env(TARGETS_REPORT).json
report_power -digits 6 -format json > $json
set handle [open $json]
set text [read $handle]
close $handle
if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.eE]+)} $text -> design_total]} {
    puts "TARGETS-ERROR no total power in $json"
    exit 1
}

# One line for each leaf instance: name, library cell and its power in watts
# The report opens with a header and closes with the count, so a cut file shows.
set corner [sta::cmd_corner]
set handle [open $::env(TARGETS_REPORT) w]
puts $handle "# instance cell internal_w switching_w leakage_w total_w"
set count 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set cell [get_lib_cells -of_objects $instance]
    if {[llength $cell] != 1} {
        puts "TARGETS-ERROR no library cell for [get_full_name $instance]"
        exit 1
    }
    set power [sta::instance_power $instance $corner]
    if {[llength $power] != 4} {
        puts "TARGETS-ERROR no power for [get_full_name $instance]"
        exit 1
    }
    puts $handle "[get_full_name $instance] [get_name $cell] [join $power { }]"
    incr count
}
puts $handle "# end $count instances, design total [format %.9e $design_total] W"
close $handle
puts "power_breakdown: wrote $count instances to $::env(TARGETS_REPORT)"
