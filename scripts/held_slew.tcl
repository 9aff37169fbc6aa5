# ==============================================================================
# held_slew.tcl : slew of the nets held by case analysis
# ==============================================================================

# Run as: openroad -exit -no_init scripts/held_slew.tcl with SKE_DEF and
# SKE_SPEF set to a routed layout, SKE_SDC to the entry file of one mode's
# constraints and PLATFORM_DIR to the kit's platform folder. Prints FIGURE and
# PASS/FAIL lines and ends with "N passed, N failed"; exits 1 on any failure.
# HELD_SLEW_REPORT names a file for the slew of every load pin, and
# HELD_SLEW_LIMIT (ps) lowers the library's max transition limit.

set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $name $detail]
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set missing {}
foreach variable {SKE_DEF SKE_SPEF SKE_SDC PLATFORM_DIR ASAP7_USE_VT MACRO_NAMES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        lappend missing "$variable not set"
    } elseif {$variable in {SKE_DEF SKE_SPEF SKE_SDC} && ![file readable $::env($variable)]} {
        lappend missing "no file $::env($variable)"
    }
}
if {[llength $missing] > 0} {
    judge held_inputs 0 [join $missing {, }]
    finish
}

set limit_override ""
if {[info exists ::env(HELD_SLEW_LIMIT)] && $::env(HELD_SLEW_LIMIT) ne ""} {
    set limit_override $::env(HELD_SLEW_LIMIT)
    if {![string is double -strict $limit_override] || $limit_override <= 0} {
        judge held_inputs 0 "HELD_SLEW_LIMIT is $limit_override, not a positive number of ps"
        finish
    }
}

# ------------------------------------------------------------------------------
# Layout and slow-corner views
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$macro.lef
}

foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        read_liberty $file
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}

read_def $::env(SKE_DEF)
read_spef $::env(SKE_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Slews do not depend on the port delays, so the constraints are read as
# before the clock tree, which spares the search for the mean arrival.
set ::clock_tree_built 0
read_sdc $::env(SKE_SDC)
set_propagated_clock [all_clocks]
if {$limit_override ne ""} {
    set_max_transition $limit_override [current_design]
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc net_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

# The ports that the mode's case analysis holds, then every net whose value
# the timer finds constant downstream of them. The constant is followed
# through any cell whose output the timer holds, not only buffers and
# inverters.
set held_ports {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    set value [sta::pin_case_logic_value $pin]
    if {$value ne "X"} {
        lappend held_ports [list [get_full_name $port] $value $port $pin]
    }
}

set held  [dict create]
set queue {}
foreach entry $held_ports {
    lassign $entry name value port pin
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
        continue
    }
    set net [$term net]
    dict set held [get_full_name $net] [list $net $name port]
    lappend queue [list $net $name]
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net origin
    foreach pin [net_pins $net] {
        if {![$pin is_load] || [$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        set kind [expr {[regexp {^(BUF|INV|HB)} [[$inst cell] name]] ? "buffer" : "logic"}]
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[sta::pin_sim_logic_value $output] eq "X"} {
                continue
            }
            set next [get_nets -quiet -of_objects $output]
            if {$next eq "" || [dict exists $held [get_full_name $next]]} {
                continue
            }
            dict set held [get_full_name $next] [list $next $origin $kind]
            lappend queue [list $next $origin]
        }
    }
}

set through [dict create port 0 buffer 0 logic 0]
dict for {name entry} $held {
    dict incr through [lindex $entry 2]
}
set port_list [join [lmap entry $held_ports {format %s=%s [lindex $entry 0] [lindex $entry 1]}] {, }]
judge held_nets [expr {[llength $held_ports] > 0 && [dict get $through port] == [llength $held_ports]}] \
    "[dict size $held] nets held by case analysis on [llength $held_ports] ports ($port_list),\
    [dict get $through buffer] through buffers and inverters, [dict get $through logic] through other logic"
if {[dict size $held] == 0} {
    finish
}

# ------------------------------------------------------------------------------
# Slew as if not held
# ------------------------------------------------------------------------------

# Case analysis is taken off the held ports before the slews are read, which
# times the nets as the constraints would without their set_case_analysis
# lines.
foreach entry $held_ports {
    unset_case_analysis [lindex $entry 2]
}

# An output port has no library limit, so it takes the lowest limit that the
# timer gives the other pins of its net.
set loads    0
set unparsed {}
set results  {}
dict for {name entry} $held {
    lassign $entry net origin kind
    set load_pins [lmap pin [net_pins $net] {expr {[$pin is_load] ? $pin : [continue]}}]
    if {[llength $load_pins] == 0} {
        continue
    }
    with_output_to_variable text [list report_check_types -max_slew -net $net \
        -max_count [expr {[llength $load_pins] + 1}] -no_line_splits]
    set checks [dict create]
    set net_limit ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
                -> pin limit slew slack]} {
            dict set checks [plain $pin] [list $limit $slew $slack]
            set net_limit [expr {$net_limit eq "" ? $limit : min($net_limit, $limit)}]
        }
    }
    foreach pin $load_pins {
        incr loads
        set pin_name [plain [get_full_name $pin]]
        if {[dict exists $checks $pin_name]} {
            lassign [dict get $checks $pin_name] limit slew slack
        } elseif {[$pin is_top_level_port] && $net_limit ne ""
                && [string is double -strict [set slew [get_property $pin slew_max]]]} {
            set limit $net_limit
            set slew  [format %.2f $slew]
            set slack [format %.2f [expr {$limit - $slew}]]
        } else {
            lappend unparsed $pin_name
            continue
        }
        lappend results [list $pin_name [plain $name] $origin $slew $limit $slack]
    }
}

judge held_slew_report [expr {$loads > 0 && [llength $unparsed] == 0}] \
    "[expr {$loads - [llength $unparsed]}] of $loads load pins of the held nets measured against a limit\
    [join [lrange $unparsed 0 3]]"

# ------------------------------------------------------------------------------
# Worst slew by held port
# ------------------------------------------------------------------------------

set results [lsort -real -decreasing -index 3 $results]
if {[llength $results] > 0} {
    lassign [lindex $results 0] pin net origin slew limit slack
    puts [format "FIGURE held_slew_ps %.2f %s" $slew $pin]
}

foreach entry $held_ports {
    set origin [lindex $entry 0]
    set mine [lsearch -all -inline -exact -index 2 $results $origin]
    set nets [llength [lsort -unique [lmap result $mine {lindex $result 1}]]]
    if {[llength $mine] == 0} {
        judge held_slew_$origin 0 "no load pin measured on the nets held by $origin"
        continue
    }
    set over [lmap result $mine {expr {[lindex $result 5] < 0 ? [lindex $result 0] : [continue]}}]
    lassign [lindex $mine 0] pin net origin slew limit slack
    judge held_slew_$origin [expr {[llength $over] == 0}] \
        [format "worst %.2f ps at %s on %s of %d loads on %d nets (limit %.2f ps), %d over %s" \
            $slew $pin $net [llength $mine] $nets $limit [llength $over] [join [lrange $over 0 3]]]
}

if {[info exists ::env(HELD_SLEW_REPORT)] && $::env(HELD_SLEW_REPORT) ne ""} {
    set file [open $::env(HELD_SLEW_REPORT) w]
    puts $file [format "%-60s %-40s %-10s %8s %8s %8s" pin net held_by slew_ps limit_ps slack_ps]
    foreach result $results {
        puts $file [format "%-60s %-40s %-10s %8s %8s %8s" {*}$result]
    }
    close $file
}

finish
