# ==============================================================================
# metal_final.tcl : final views and timing of the metal-only change
# ==============================================================================

source flow/setup.tcl
source flow/shift_mode.tcl

set result $::env(RESULT_DIR)
set final  $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Patch wiring
# ------------------------------------------------------------------------------

# The patched database keeps the released one's order of pins, cells and
# nets, so that the views are written as 1.3 wrote them. The routed wiring of
# the patch's nets is encoded into it from their DEF entries, whose
# statements the router writes as layer, points, vias and patches.
read_db $result/patched.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc encode_routing {net text} {
    global tech
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} $text]
    set last {}
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        switch -regexp -- $token {
            {^(ROUTED|NEW)$} {
                incr i
                set layer [$tech findLayer [lindex $tokens $i]]
                if {$layer eq "NULL"} {
                    error "metal: unknown layer [lindex $tokens $i] in [$net getName]"
                }
                $encoder newPath $layer ROUTED
                set last {}
            }
            {^\($} {
                set x [lindex $tokens [incr i]]
                set y [lindex $tokens [incr i]]
                set extension {}
                if {[lindex $tokens [incr i]] ne ")"} {
                    set extension [lindex $tokens $i]
                    if {[lindex $tokens [incr i]] ne ")"} {
                        error "metal: unread point in [$net getName]: [lrange $tokens [expr {$i - 4}] $i]"
                    }
                }
                if {$x eq "*"} {
                    set x [lindex $last 0]
                }
                if {$y eq "*"} {
                    set y [lindex $last 1]
                }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
                set last [list $x $y]
            }
            {^RECT$} {
                if {[lindex $tokens [incr i]] ne "(" || [lindex $tokens [expr {$i + 5}]] ne ")"} {
                    error "metal: unread patch in [$net getName]"
                }
                $encoder addRect {*}[lrange $tokens [expr {$i + 1}] [expr {$i + 4}]]
                incr i 5
            }
            default {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    error "metal: unread routing token $token in [$net getName]"
                }
                $encoder addTechVia $via
            }
        }
    }
    $encoder end
}

set file [open $result/patch_nets.def]
set text [read $file]
close $file
set text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set encoded 0
foreach entry [lrange [split [string map {"\n    - " "\x01"} $text] "\x01"] 1 end] {
    set name [lindex $entry 0]
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "metal: patch net $name is not in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
        error "metal: patch net $name is still wired in the patched database"
    }
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} {
        continue
    }
    set routing [string range $entry [expr {$start + 2}] [string last ";" $entry]-1]
    encode_routing $net $routing
    incr encoded
}
puts "metal: wiring of $encoded patch nets encoded"
write_def $final/$design.def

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
