# ==============================================================================
# path_classes.tcl : worst clk_smp paths of a layout, by register class
# ==============================================================================

# Run as: openroad -exit -no_init scripts/path_classes.tcl with SKE_DEF set to
# a routed DEF, SKE_SPEF to its parasitics, SDC_SET to the grade whose
# constraints time it (constraints/SDC_SET_func.sdc), PLATFORM_DIR to the
# kit's platform folder and SKE_SLACK_MAX to the slack (ps) under which an
# endpoint is counted. An endpoint's class is its register's name with every
# index replaced by *, and ports form classes of their own. Prints, for setup
# at SS and hold at FF, one line a class for the 20 worst classes: endpoints
# under the bound, worst slack, the worst path's start and the flavours of the
# cells that drive its stages (R/L/SL counts), then the slacks of the
# regional clock gates' enables and the worst slack of the clk_smp and
# clk_mgmt path groups. Exits 1 if no path is found.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}
set slack_max    $::env(SKE_SLACK_MAX)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_def $::env(SKE_DEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_SET)_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(SKE_SPEF)
read_spef -corner fast $::env(SKE_SPEF)

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc class_of {pin_name} {
    set name [string map {\\ {}} $pin_name]
    regsub {/[A-Za-z0-9_]+$} $name {} name
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# The share of each flavour among the path's cells, as R/L/SL counts.
proc flavours {path} {
    set count [dict create R 0 L 0 SL 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        foreach inst [get_cells -quiet -of_objects $pin] {
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> vt]} {
                dict incr count $vt
            }
        }
    }
    return "R[dict get $count R]/L[dict get $count L]/SL[dict get $count SL]"
}

proc report_classes {label corner delay} {
    set paths [find_timing_paths -path_group clk_smp -corner $corner -path_delay $delay \
        -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $::slack_max]
    if {![llength $paths]} {
        puts "$label: no clk_smp path under $::slack_max ps"
        return 0
    }
    set classes [dict create]
    foreach path $paths {
        set end   [get_full_name [get_property $path endpoint]]
        set class [class_of $end]
        set slack [get_property $path slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack $path]
        }
        lassign [dict get $classes $class] count worst worst_path
        dict set classes $class [list [expr {$count + 1}] $worst $worst_path]
    }
    set rows {}
    dict for {class row} $classes {
        lappend rows [list $class {*}$row]
    }
    puts "$label: [llength $paths] endpoints under $::slack_max ps in [llength $rows] classes"
    foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
        lassign $row class count worst path
        puts [format "  %8.1f ps %6d  %-70s from %s (%s)" $worst $count $class \
            [class_of [get_full_name [get_property $path startpoint]]] [flavours $path]]
    }
    return 1
}

# The regional clock gates' enables, checked against the clock by the
# gate's own setup arc at SS and hold arc at FF.
proc report_gate_enables {} {
    puts "regional gate enables: setup SS, hold FF"
    set gates {}
    foreach inst [get_cells -quiet *u_cg_*] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend gates [get_full_name $inst]
        }
    }
    foreach cell [lsort $gates] {
        set pin [get_pins $cell/ENA]
        set line [format "  %-24s" $cell]
        foreach {corner delay} {slow max fast min} {
            set path [find_timing_paths -to $pin -corner $corner -path_delay $delay]
            if {![llength $path]} {
                append line "  no path"
                continue
            }
            append line [format "  %7.1f ps from %-40s" [get_property $path slack] \
                [class_of [get_full_name [get_property $path startpoint]]]]
        }
        puts $line
    }
}

set found 0
incr found [report_classes "setup SS" slow max]
incr found [report_classes "hold FF" fast min]
report_gate_enables

# Worst setup at SS and hold at FF of each clock's path group.
foreach group {clk_smp clk_mgmt} {
    set line [format "group %-9s" $group]
    foreach {corner delay label} {slow max "setup SS" fast min "hold FF"} {
        set path [find_timing_paths -path_group $group -corner $corner -path_delay $delay]
        if {[llength $path]} {
            append line [format "  %s %8.1f ps" $label [get_property $path slack]]
        } else {
            append line "  $label no path"
        }
    }
    puts $line
}
report_wns -digits 1
report_tns -digits 1
puts "paths from $::env(SKE_DEF) with constraints/$::env(SDC_SET)_func.sdc"
exit [expr {$found ? 0 : 1}]
