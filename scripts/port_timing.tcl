# ==============================================================================
# port_timing.tcl : port slacks of the routed block or its model
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(DESIGN_NAME)
set kit_corner   $::env(PORT_CORNER)
set netlist      $::env(PORT_NETLIST)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$macro.lef
}

# The timer passes no clock through an ICG whose SE is held high, as scan_en
# holds it in the shift mode, and leaves the registers behind it untimed. A
# copy of each SEQ library without the when condition on the gate's falling
# clock arc is read instead, as the sign-off's timing does.
set gate_lib_dir [file dirname $::env(PORT_OUT)]/lib
file mkdir $gate_lib_dir

proc ungated_copy {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
        error "no ICG arc condition found in $path"
    }
    set copy $::gate_lib_dir/[file tail $path]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        if {$group eq "SEQ"} {
            set file [ungated_copy $file]
        }
        read_liberty $file
    }
}

# The macros are read in both cases, because the constraints derate them by
# name, and a derate that names no cell would apply to the whole design.
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The model is timed as the only cell of a shell that has the block's ports,
# written from the port declarations of the routed netlist.
proc write_shell {netlist path} {
    global design
    set input [open $netlist]
    set output [open $path w]
    set connections {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(wire|assign|endmodule)\M} $line] ||
            ([regexp {^\s*\S+\s+\S+\s*\(} $line] && ![regexp {^\s*module\M} $line])} {
            break
        }
        regsub "^module $design\\M" $line "module ${design}_shell" line
        if {[regexp {^\s*(input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction name]} {
            lappend connections ".$name\($name\)"
        }
        puts $output $line
    }
    close $input
    if {![llength $connections]} {
        error "no port declarations found in $netlist"
    }
    puts $output " $design u_model ([join $connections ",\n    "]);"
    puts $output "endmodule"
    close $output
}

if {[info exists ::env(PORT_MODEL)]} {
    read_lef $::env(PORT_LEF)
    read_liberty $::env(PORT_MODEL)
    set shell [file rootname $::env(PORT_OUT)]_shell.v
    write_shell $netlist $shell
    read_verilog $shell
    link_design ${design}_shell
} else {
    read_def $::env(PORT_DEF)
    read_spef $::env(PORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints are read with the clock tree taken as absent, so that every
# port delay counts from the clock's edge at its port, which is the reference
# of the model's arcs. The clocks are propagated afterwards.
set ::clock_tree_built 0
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

proc slack_of {port key} {
    set value [get_property $port $key]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return "-"
    }
    return [format %.2f $value]
}

# Ports held by case analysis are marked held and have no slack. On the model,
# an input whose worst setup path ends on a set_max_delay bound rather than a
# register check is marked bounded, because a setup arc can't hold such a
# bound. The search is made on the model alone, where it is short, since the
# routed design takes the same constraints.
proc setup_kind {port setup} {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return held
    }
    if {$setup eq "-"} {
        return -
    }
    if {![info exists ::env(PORT_MODEL)] || [get_property $port direction] ne "input"} {
        return clocked
    }
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no setup path from [get_full_name $port], which has a slack of $setup"
    }
    return [expr {[[lindex $ends 0] is_path_delay] ? "bounded" : "clocked"}]
}

set output [open $::env(PORT_OUT) w]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set setup [slack_of $port slack_max]
    set hold  [slack_of $port slack_min]
    set kind  [setup_kind $port $setup]
    if {$kind eq "held"} {
        set setup -
        set hold  -
    }
    puts $output "[get_full_name $port] $setup $hold $kind"
    incr count
}
close $output
puts "$count ports written to $::env(PORT_OUT)"
