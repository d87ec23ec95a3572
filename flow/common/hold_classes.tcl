# Hold endpoint classes

# Class of a hold endpoint, from its pin and the path's startpoint
proc hold_class {end_pin start_pin} {
    set end_name [get_full_name $end_pin]
    if {[get_property $end_pin is_port]} {
        return output_port
    }
    set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
    if {[string match fakeram* $end_cell]} {
        return sram_input
    }
    if {$end_cell eq "tile_engine"} {
        return partition_input
    }
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        return scan_in
    }
    if {[get_property $start_pin is_port]} {
        return input_port
    }
    set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
    if {$start_cell eq "tile_engine"} {
        return partition_output
    }
    if {[string match fakeram* $start_cell]} {
        return sram_output
    }
    return other
}

# Report hold endpoints under the repair target by class
# Each line gives the count, the median and worst slack and the median clock
# skew (capture minus launch arrival) in ps at the fast corner.
proc report_hold_classes {label target} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $target]
    array set slacks {}
    array set skews {}
    foreach path_end $ends {
        set path [$path_end path]
        set start_pin [[$path start_path] pin]
        set class [hold_class [$path pin] $start_pin]
        lappend slacks($class) [sta::time_sta_ui [$path_end slack]]
        set launch [sta::time_sta_ui [[$path start_path] arrival]]
        set capture [sta::time_sta_ui [$path_end target_clk_delay]]
        lappend skews($class) [expr {$capture - $launch}]
    }
    puts [format "holdclass %s: %d endpoints under %s ps at the fast corner" $label [llength $ends] $target]
    foreach class [lsort [array names slacks]] {
        set sorted [lsort -real $slacks($class)]
        set skew_sorted [lsort -real $skews($class)]
        set middle [expr {[llength $sorted] / 2}]
        puts [format "holdclass %s: %-17s %6d  median %7.1f  worst %7.1f  skew %7.1f" $label $class \
            [llength $sorted] [lindex $sorted $middle] [lindex $sorted 0] [lindex $skew_sorted $middle]]
    }
}

# Repair hold with the HB delay cells freed
# The cell bars keep the HB cells out of every other step, where they would serve as slow port,
# clock and repair buffers. In hold repair one of them gives the delay of two or three buffers.
proc repair_hold {args} {
    set cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    if {[llength $cells] == 0} {
        utl::error FLW 996 "No HB delay cells in the libraries"
    }
    unset_dont_use $cells
    repair_timing -hold {*}$args
    set_dont_use $cells
}
