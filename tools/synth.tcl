# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner cells, every Vt
# RVT comes first so that it sets the units and is the reference flavor.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Read the macros last
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells the layout can't use
# DFFHQx4 has no scan twin, the layout swaps in the scan flops itself, and the
# platform bars the fractional sizes to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks with the library cell
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATING_MIN_BITS)

# Read the sources
set files {}
set handle [open $::env(SYNTH_SOURCES)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
close $handle
read_rtl -top $top $files
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}

# Read the constraints without the bounds on asynchronous inputs
# A set_max_delay from the rst_n port also covers the core reset's path through the scan bypass, and
# gatesyn then leaves every register enable that reads the core reset without a clock gate (1,238
# registers of the top in release 1.0). The bound only serves sign-off, which reads the full file.
set sdc_handle [open $::env(SYNTH_SDC)]
set sdc_lines [split [read $sdc_handle] \n]
close $sdc_handle
set synth_sdc $out/[file tail $::env(SYNTH_SDC)]
set sdc_handle [open $synth_sdc w]
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s} $line]} {
        puts $sdc_handle "# dropped for synthesis: $line"
        incr dropped
        continue
    }
    puts $sdc_handle $line
}
close $sdc_handle
puts "synthesis: $dropped bounds on input ports left out of $synth_sdc"
read_sdc -read_dir /opt/signoff $synth_sdc

# Build the netlist
synthesize -effort medium -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_cell_usage -flat > $out/$top.stat
report_design_area >> $out/$top.stat
report_checks -path_count 20 -group_count 20 > $out/$top.timing
report_wns > $out/$top.wns
