# ==============================================================================
# views_check.tcl : pins, size and timing arcs of the block's views
# ==============================================================================

# Run as: openroad -exit -no_init scripts/views_check.tcl with VIEWS_DIR set to
# the views' folder and FINAL_DIR to the routed design's. Prints one line a
# check and ends with "N passed, N failed"; exits 1 on any failure.

set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN_NAME)
set views        $::env(VIEWS_DIR)
set final        $::env(FINAL_DIR)

set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-28s %s" $name $detail]
    }
}

# "; LABEL a b c" for up to five items, or nothing.
proc listing {label items} {
    if {![llength $items]} {
        return ""
    }
    return "; [string trim "$label [lrange [lsort -dictionary $items] 0 4]"]"
}

# ------------------------------------------------------------------------------
# Ports and die of the routed design
# ------------------------------------------------------------------------------

set ports {}
set file [open $views/$design.v]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $file
if {![dict size $ports]} {
    error "no port declarations found in $views/$design.v"
}

set file [open $final/$design.def]
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        break
    }
}
close $file
set die_width  [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

judge "lef size" [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3}] \
    "$width x $height um, die $die_width x $die_height um"

# Each signal pin lies on one edge, on that edge's pin layer.
set edge_layer [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) \
    south $::env(IO_PLACER_V) north $::env(IO_PLACER_V)]
set lef_ports {}
set misplaced {}
set turned    {}
set supply    {}
set supply_layers {}
array set on_edge {west 0 east 0 south 0 north 0}
set right [$master getWidth]
set top   [$master getHeight]

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_layers $name [[$box getTechLayer] getName]
            }
        }
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    set edges {}
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0}      { lappend edges west }
            if {[$box xMax] == $right} { lappend edges east }
            if {[$box yMin] == 0}      { lappend edges south }
            if {[$box yMax] == $top}   { lappend edges north }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
        lappend misplaced $name
    } elseif {[lsort -unique $layers] ne [dict get $edge_layer $edges]} {
        lappend turned $name
    } else {
        incr on_edge($edges)
    }
}

set missing {}
set extra   {}
set flipped {}
dict for {name direction} $ports {
    if {![dict exists $lef_ports $name]} {
        lappend missing $name
    } elseif {[dict get $lef_ports $name] ne $direction} {
        lappend flipped $name
    }
}
dict for {name direction} $lef_ports {
    if {![dict exists $ports $name]} {
        lappend extra $name
    }
}

judge "lef signal pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports[listing missing $missing][listing extra $extra]"
judge "lef directions" [expr {![llength $flipped]}] "[llength $flipped] differ[listing "" $flipped]"
judge "lef pins on edges" [expr {![llength $misplaced] && ![llength $turned]}] \
    "north $on_edge(north), west $on_edge(west), south $on_edge(south),\
     east $on_edge(east)[listing "off an edge" $misplaced][listing "wrong layer" $turned]"

set top_layer $::env(PDN_TOP_LAYER)
foreach {net type} {VDD POWER VSS GROUND} {
    set layers [expr {[dict exists $supply_layers $net] ? [dict get $supply_layers $net] : {}}]
    set ok [expr {[dict exists $supply $net] && [dict get $supply $net] eq $type &&
        [llength $layers] && [lsort -unique $layers] eq $top_layer}]
    judge "lef supply $net" $ok "[llength $layers] shapes on [lsort -unique $layers]"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The arcs of each pin, read from the model's text as {pin {clock BOOL arcs
# {{related type early} ...} late VALUE latency VALUE period VALUE}}. Late is
# the first entry of an output's late clock-to-output table, latency that of
# a clock's longest tree path, and period its minimum period.
proc model_arcs {path} {
    set found {}
    set file [open $path]
    set pin ""
    set group ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set found $pin arcs {}
            dict set found $pin clock 0
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*clock : true;} $line]} {
            dict set found $pin clock 1
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set group [dict create related "" type "" early 0 value ""]
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*sdf_cond :} $line]} {
            dict set group early 1
        } elseif {$group ne "" && [dict get $group value] eq "" &&
                  [regexp {^\s*values\("([-0-9.e]+)} $line -> value]} {
            dict set group value $value
            dict with group {
                dict set found $pin arcs [concat [dict get $found $pin arcs] [list [list $related $type $early]]]
                if {$type eq "rising_edge" && !$early} {
                    dict set found $pin late $value
                }
                if {$type eq "max_clock_tree_path"} {
                    dict set found $pin latency $value
                }
                if {$type eq "minimum_period"} {
                    dict set found $pin period $value
                }
            }
        }
    }
    close $file
    return $found
}

# The functional mode holds these ports by case analysis, so the models give
# them no arcs.
set held {scan_clk scan_en test_mode scan_out*}

proc is_held {name} {
    foreach pattern $::held {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

foreach corner {SS FF} {
    set path $views/${design}_$corner.lib
    set ok [expr {![catch {read_liberty $path} message]}]
    judge "liberty $corner reads" $ok [expr {$ok ? [file tail $path] : $message}]
    if {!$ok} {
        continue
    }

    set cell [get_lib_cells ${design}_$corner/$design]
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set flipped {}
    dict for {name direction} $ports {
        if {![dict exists $lib_ports $name]} {
            lappend missing $name
        } elseif {[dict get $lib_ports $name] ne $direction} {
            lappend flipped $name
        }
    }
    set extra {}
    dict for {name direction} $lib_ports {
        if {![dict exists $ports $name] && ![llength [dict filter $ports key "$name\\\[*"]]} {
            lappend extra $name
        }
    }
    judge "liberty $corner ports" [expr {![llength $missing] && ![llength $extra]}] \
        "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports[listing missing $missing][listing extra $extra]"
    judge "liberty $corner directions" [expr {![llength $flipped]}] "[llength $flipped] differ[listing "" $flipped]"

    set arcs($corner) [model_arcs $path]
    set bare {}
    set counts {setup 0 hold 0 output 0}
    dict for {name direction} $ports {
        if {[is_held $name] || ![dict exists $arcs($corner) $name] || [dict get $arcs($corner) $name clock]} {
            continue
        }
        set types [lmap arc [dict get $arcs($corner) $name arcs] {lindex $arc 1}]
        if {$direction eq "output"} {
            set needed rising_edge
            dict incr counts output
        } else {
            set needed setup_rising
            dict incr counts setup
            if {"hold_rising" in $types} {
                dict incr counts hold
            }
        }
        if {$needed ni $types} {
            lappend bare $name
        }
    }
    judge "liberty $corner arcs" [expr {![llength $bare]}] \
        "[dict get $counts setup] inputs with setup, [dict get $counts hold] with hold,\
         [dict get $counts output] clocked outputs[listing "no arc" $bare]"
}

# Slow figures in the fast model are the known failure of writing both
# corners in one session.
if {[info exists arcs(SS)] && [info exists arcs(FF)]} {
    set slower {}
    set ratios {}
    dict for {name fields} $arcs(SS) {
        foreach key {late latency period} {
            if {[dict exists $fields $key] && [dict exists $arcs(FF) $name $key]} {
                set slow [dict get $fields $key]
                set fast [dict get $arcs(FF) $name $key]
                lappend ratios [expr {$fast / $slow}]
                if {$fast >= $slow} {
                    lappend slower $name
                }
            }
        }
    }
    set ratios [lsort -real $ratios]
    judge "liberty FF faster than SS" [expr {[llength $ratios] && ![llength $slower]}] \
        [format "%d arcs, FF/SS %.2f to %.2f%s" [llength $ratios] \
            [lindex $ratios 0] [lindex $ratios end] [listing "not faster" $slower]]
} else {
    judge "liberty FF faster than SS" 0 "a model is missing"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
