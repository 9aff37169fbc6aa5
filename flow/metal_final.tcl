# ==============================================================================
# metal_final.tcl : final views and timing of the metal-only change
# ==============================================================================

source flow/setup.tcl
source flow/shift_mode.tcl

read_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def

set result $::env(RESULT_DIR)
set final  $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)

set sdc constraints/$::env(SDC_SET)_func.sdc
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
read_shift_mode

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Both reports are empty when the layout is clean. A line that is no part of
# a violation stops the stage, so that a changed format cannot pass.
proc drc_violations {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type} $text]
    if {$count == 0 && [regexp {\S} $text]} {
        error "metal: $file holds lines that are no violations"
    }
    return $count
}

check_placement -verbose
drt::check_drc -output_file $result/drc.rpt
set drc [expr {[drc_violations $result/patch_route_drc.rpt] + [drc_violations $result/drc.rpt]}]
set antennas [check_antennas -report_file $result/antenna.rpt]
if {$drc > 0 || $antennas > 0} {
    error "metal: $drc DRC and $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Views and timing
# ------------------------------------------------------------------------------

write_verilog $final/$design.v
write_db      $final/$design.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $final/timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $final/timing.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 1 >> $final/timing.rpt
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -digits 1 >> $final/timing.rpt
foreach scene {slow fast shift_slow shift_fast} {
    report_clock_latency -scenes $scene -digits 1 >> $final/timing.rpt
}
report_worst_slack -max -digits 1 >> $final/timing.rpt
report_worst_slack -min -digits 1 >> $final/timing.rpt
report_tns -digits 1 >> $final/timing.rpt
report_tns -min -digits 1 >> $final/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final/timing.rpt

# Paths through the patch, from and to every spare pin that it uses
set patch_pins {}
foreach inst [get_cells -quiet spare_*] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {![string match spare_*_lo [get_full_name [get_nets -of_objects $pin]]]} {
            lappend patch_pins $pin
        }
    }
}
set file [open $result/patch_timing.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -through $patch_pins -scenes $scene -path_delay $delay -group_path_count 10 \
                -format full_clock_expanded -fields {slew cap} -digits 1
        }
        puts $file $text
    }
}
close $file
puts "metal: [llength $patch_pins] patch input pins timed"
