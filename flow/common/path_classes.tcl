# Setup paths of a placed database by class, at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLASSES_DATABASE)
read_sdc $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Class of a setup path, from its start and end pins
# The reset input and the crossings between clocks are told apart first, because their bounds are
# set_max_delay exceptions and not a clock edge.
proc setup_class {start_pin end_pin start_clock end_clock} {
    if {[get_property $start_pin is_port]} {
        set start_port [get_full_name $start_pin]
        if {$start_port eq "rst_n"} {
            return reset_bound
        }
        if {[get_property $end_pin is_port]} {
            return feedthrough
        }
        set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
        if {$end_cell eq "tile_engine"} {
            return input_to_partition
        }
        if {[string match fakeram* $end_cell]} {
            return input_to_sram
        }
        return input
    }
    set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    if {[get_property $end_pin is_port]} {
        if {$start_cell eq "tile_engine"} {
            return partition_to_output
        }
        if {[string match fakeram* $start_cell]} {
            return sram_to_output
        }
        return output
    }
    set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
    if {$start_cell eq "tile_engine" && $end_cell eq "tile_engine"} {
        return partition_to_partition
    }
    if {$start_cell eq "tile_engine"} {
        return partition_output
    }
    if {$end_cell eq "tile_engine"} {
        return partition_input
    }
    if {[string match fakeram* $start_cell]} {
        return sram_read
    }
    if {[string match fakeram* $end_cell]} {
        return sram_write
    }
    return register
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

# One line for each class: endpoints, endpoints under 0 ps, worst slack and its path
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
array set count {}
array set failing {}
array set worst {}
array set worst_path {}
foreach path_end $ends {
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path pin]
    set class [setup_class $start_pin $end_pin [clock_name [$path_end source_clk]] \
        [clock_name [$path_end target_clk]]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![info exists count($class)]} {
        set count($class) 0
        set failing($class) 0
        set worst($class) $slack
        set worst_path($class) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
    }
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
    }
}
if {[llength $ends] == 0} {
    utl::error FLW 981 "No setup paths were found"
}
set handle [open $::env(CLASSES_REPORT) w]
puts $handle "# setup by class at the slow corner, placed database $::env(CLASSES_DATABASE), constraints [file tail $::env(CLASSES_SDC)]"
puts $handle "# class endpoints failing worst_ps path"
foreach class [lsort [array names count]] {
    puts $handle [format "%s %d %d %.1f %s" $class $count($class) $failing($class) $worst($class) $worst_path($class)]
}
close $handle
puts "classes: [llength $ends] endpoints, report in $::env(CLASSES_REPORT)"
