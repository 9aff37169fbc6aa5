# ==============================================================================
# views_check.tcl : hand-off views held to the routed design
# ==============================================================================

# Run as: openroad -exit -no_init scripts/views_check.tcl with VIEWS_DIR set to
# the views' folder, FINAL_DIR to the routed design's and VIEW_MODES to the
# modes. Prints one line a check and ends with "N passed, N failed"; exits 1
# on any failure.

set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN_NAME)
set views        $::env(VIEWS_DIR)
set final        $::env(FINAL_DIR)
set modes        $::env(VIEW_MODES)
# Wire ends and vias of other nets that may lie in the pin channels, each a
# fault at the chip's wire on that pin (see flow/views.mk).
set intruders_max $::env(VIEW_INTRUDERS_MAX)
set corners      {SS FF}

# A model's port slack, in ps, may lie this far above the routed design's
# (optimistic) or below it (pessimistic). Optimism hides misses at the chip,
# so it is held to rounding. Pessimism only costs the chip margin.
set optimism_limit  2.0
set pessimism_limit 3.0

set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-34s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-34s %s" $name $detail]
    }
}

# "; LABEL a b c" for up to five items, or nothing.
proc listing {label items} {
    if {![llength $items]} {
        return ""
    }
    return "; [string trim "$label [join [lrange [lsort -dictionary $items] 0 4]]"]"
}

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------

set ports {}
set buses {}
set file [open $views/$design.v]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            dict set buses $name [expr {max($msb, $lsb) + 1}]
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

# ------------------------------------------------------------------------------
# Die and pins of the routed design
# ------------------------------------------------------------------------------

# Pin shapes in nm as {layer xmin ymin xmax ymax}, from the PINS section. Only
# pins placed without rotation (N) occur in this layout; any other
# orientation stops the check.
proc def_shapes {boxes x y orient} {
    if {$orient ne "N"} {
        error "pin placed with orientation $orient"
    }
    return [lmap box $boxes {
        lassign $box layer x0 y0 x1 y1
        list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }]
}

set def_pins {}
set file [open $final/$design.def]
set in_pins 0
while {[gets $file line] >= 0} {
    if {!$in_pins} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
        if {[regexp {^PINS \d+} $line]} {
            set in_pins 1
        }
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) } $line -> name]} {
        dict set def_pins $name {}
        set boxes {}
    } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set def_pins $name [concat [dict get $def_pins $name] [def_shapes $boxes $x $y $orient]]
        set boxes {}
    }
}
close $file
if {!$in_pins || ![dict size $def_pins]} {
    error "no pins found in $final/$design.def"
}

set scale [expr {1000.0 / $def_units}]
set die_width  [expr {($die_x1 - $die_x0) * $scale / 1000}]
set die_height [expr {($die_y1 - $die_y0) * $scale / 1000}]
dict for {name shapes} $def_pins {
    dict set def_pins $name [lsort [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    }]]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "no macro $design in $views/$design.lef"
}
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

judge "lef size" [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3}] \
    "$width x $height um, die $die_width x $die_height um"

proc nm {value} {
    return [expr {round($value * 1000.0 / $::dbu)}]
}

proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [nm [$box xMin]] [nm [$box yMin]] \
                [nm [$box xMax]] [nm [$box yMax]]]
        }
    }
    return [lsort $shapes]
}

# Each signal pin lies on one edge, on that edge's pin layer, with the shape
# that it has in the routed design.
set edge_layer [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) \
    south $::env(IO_PLACER_V) north $::env(IO_PLACER_V)]
set lef_ports {}
set lef_shapes {}
set misplaced {}
set turned    {}
set supply    {}
set north     {}
array set on_edge {west 0 east 0 south 0 north 0}
set right [nm [$master getWidth]]
set top   [nm [$master getHeight]]

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [lef_shapes $mterm]
    dict set lef_shapes $name $shapes
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [$mterm getSigType]
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    set edges {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == 0}      { lappend edges west }
        if {$x1 == $right} { lappend edges east }
        if {$y0 == 0}      { lappend edges south }
        if {$y1 == $top}   { lappend edges north }
    }
    set edges [lsort -unique $edges]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {[llength $edges] != 1} {
        lappend misplaced $name
    } elseif {$layers ne [dict get $edge_layer $edges]} {
        lappend turned $name
    } else {
        incr on_edge($edges)
        if {$edges eq "north"} {
            lappend north [list [lindex $shapes 0 1] $name]
        }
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

set moved  {}
set absent {}
dict for {name shapes} $def_pins {
    if {![dict exists $lef_shapes $name]} {
        lappend absent $name
    } elseif {[dict get $lef_shapes $name] ne $shapes} {
        lappend moved $name
    }
}
set equal [expr {[dict size $def_pins] - [llength $moved] - [llength $absent]}]
judge "lef pins as in def" [expr {$equal == [dict size $def_pins] && $equal == [dict size $lef_shapes]}] \
    "$equal of [dict size $def_pins] pins with equal shapes, [dict size $lef_shapes] in the lef[listing moved $moved][listing "not in lef" $absent]"

# The north edge carries the tap in bit order from the west, then the
# coefficient fields in their order, each in ascending bits.
set sequence {}
foreach bus {tap_data coef_delay coef_taps coef_gain coef_phase} {
    if {![dict exists $buses $bus]} {
        error "no bus $bus in $views/$design.v"
    }
    for {set bit 0} {$bit < [dict get $buses $bus]} {incr bit} {
        lappend sequence "$bus\[$bit\]"
    }
}
lappend sequence coef_valid
set placed {}
foreach item [lsort -integer -index 0 $north] {
    if {[lindex $item 1] in $sequence} {
        lappend placed [lindex $item 1]
    }
}
set first_wrong [lsearch -exact [lmap want $sequence have $placed {expr {$want eq $have}}] 0]
judge "lef north order" [expr {$placed eq $sequence}] \
    "[llength $placed] of [llength $sequence] tap and coefficient pins from the west[expr {$placed eq $sequence ? "" :
        "; [lindex $placed $first_wrong] where [lindex $sequence $first_wrong] belongs"}]"

set top_layer $::env(PDN_TOP_LAYER)
foreach {net type} {VDD POWER VSS GROUND} {
    set shapes [expr {[dict exists $lef_shapes $net] ? [dict get $lef_shapes $net] : {}}]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set same [expr {[dict exists $def_pins $net] && [dict get $def_pins $net] eq $shapes}]
    set ok [expr {[dict exists $supply $net] && [dict get $supply $net] eq $type &&
        [llength $shapes] && $layers eq $top_layer && $same}]
    judge "lef supply $net" $ok "[llength $shapes] straps on $layers,\
        [expr {$same ? "as" : "unlike"}] the def's [llength [expr {[dict exists $def_pins $net] ? [dict get $def_pins $net] : {}}]]"
}

# Every metal that the block uses, from M1 to the top of the supply mesh, is
# blocked over the whole die but for one channel a pin. A signal pin's
# channel runs from its edge to one clearance beyond its inner end, and is
# one clearance wider than the pin on each side. The clearance is a routing
# pitch, or the layer's spacing plus a via's enclosure where that is more. A
# supply strap's channel spans the die along the strap.
proc clearances {layer across length} {
    set spacing [$layer getSpacing 1000000 $length]
    set side    [expr {max([$layer getPitch], $spacing)}]
    set beyond  $side
    foreach via [[[ord::get_db] getTech] getVias] {
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                set narrow [expr {min([$box getDX], [$box getDY])}]
                set long   [expr {max([$box getDX], [$box getDY])}]
                set side   [expr {max($side, ($narrow - $across) / 2 + $spacing)}]
                set beyond [expr {max($beyond, $long / 2 + $spacing)}]
            }
        }
    }
    return [list [nm $side] [nm $beyond]]
}

set tech [[ord::get_db] getTech]
set channels {}
dict for {name shapes} $def_pins {
    set strap [expr {$name in {VDD VSS}}]
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set across [expr {round(($vertical ? $x1 - $x0 : $y1 - $y0) * $dbu / 1000.0)}]
        set length [expr {$strap ? ($vertical ? $top : $right) : ($vertical ? $y1 - $y0 : $x1 - $x0)}]
        lassign [clearances $layer $across [expr {round($length * $dbu / 1000.0)}]] side beyond
        if {$strap && $vertical} {
            set channel [list [expr {$x0 - $side}] 0 [expr {$x1 + $side}] $top]
        } elseif {$strap} {
            set channel [list 0 [expr {$y0 - $side}] $right [expr {$y1 + $side}]]
        } elseif {$x0 == 0} {
            set channel [list 0 [expr {$y0 - $side}] [expr {$x1 + $beyond}] [expr {$y1 + $side}]]
        } elseif {$x1 == $right} {
            set channel [list [expr {$x0 - $beyond}] [expr {$y0 - $side}] $right [expr {$y1 + $side}]]
        } elseif {$y0 == 0} {
            set channel [list [expr {$x0 - $side}] 0 [expr {$x1 + $side}] [expr {$y1 + $beyond}]]
        } else {
            set channel [list [expr {$x0 - $side}] [expr {$y0 - $beyond}] [expr {$x1 + $side}] $top]
        }
        dict lappend channels $layer_name [list $name {*}$channel]
    }
}

set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict lappend obstructions [$layer getName] \
            [list [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
    }
}

# A layer is blocked if every band between two rectangle edges is covered,
# from the west edge to the east, by its obstructions and channels together.
proc covered {rectangles right top} {
    set levels [list 0 $top]
    foreach rectangle $rectangles {
        lappend levels [lindex $rectangle 1] [lindex $rectangle 3]
    }
    set levels [lsort -integer -unique $levels]
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            lassign $rectangle x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend spans [list $x0 $x1]
            }
        }
        set reach 0
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} {
                return 0
            }
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $right} {
            return 0
        }
    }
    return 1
}

# Wire ends and vias of other nets inside a channel, from the routed design.
# The abstract must keep each of them blocked, and may block a channel only
# where one lies.
set reach 0
dict for {layer_name ways} $channels {
    foreach way $ways {
        lassign $way name x0 y0 x1 y1
        if {$name ni {VDD VSS}} {
            set reach [expr {max($reach, min($x1, $right - $x0, $y1, $top - $y0))}]
        }
    }
}
set intruders {}
set points 0
set file [open $final/$design.def]
set in_nets 0
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS \d+} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        set net [string map {\\ ""} $net]
    }
    if {![regexp {(?:ROUTED|NEW) M(\d+) (.*)$} $line -> number rest] ||
        (![dict exists $channels M$number] && ![dict exists $channels M[expr {$number + 1}]])} {
        continue
    }
    set layers [list M$number]
    if {[regexp {\)\s+[Vv][Ii][Aa]} $rest]} {
        lappend layers M[expr {$number + 1}]
    }
    set x ""
    set y ""
    set ends [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest]
    if {[regexp {^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $rest \
            -> px py a b c d]} {
        set ends [list - $px $py - [expr {$px + ($a + $c) / 2}] [expr {$py + ($b + $d) / 2}]]
    }
    foreach {-> px py} $ends {
        if {$px ne "*"} { set x [expr {round($px * $scale)}] }
        if {$py ne "*"} { set y [expr {round($py * $scale)}] }
        if {min($x, $right - $x, $y, $top - $y) > $reach} {
            continue
        }
        incr points
        foreach layer_name $layers {
            if {![dict exists $channels $layer_name]} {
                continue
            }
            foreach way [dict get $channels $layer_name] {
                lassign $way name x0 y0 x1 y1
                if {$name ne $net && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    dict lappend intruders $name [list $layer_name $x $y $net]
                }
            }
        }
    }
}
close $file
if {!$in_nets} {
    error "no NETS section in $final/$design.def"
}

set top_number [string range $top_layer 1 end]
set open_layers {}
set entered {}
set pins_entered 0
set straps_entered 0
for {set number 1} {$number <= $top_number} {incr number} {
    set layer_name M$number
    set blocks [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
    set ways   [expr {[dict exists $channels $layer_name] ? [dict get $channels $layer_name] : {}}]
    if {![covered [concat $blocks [lmap way $ways {lrange $way 1 end}]] $right $top]} {
        lappend open_layers $layer_name
    }
    foreach way $ways {
        lassign $way name x0 y0 x1 y1
        set causes [expr {[dict exists $intruders $name] ? [dict get $intruders $name] : {}}]
        foreach block $blocks {
            lassign $block bx0 by0 bx1 by1
            if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
                continue
            }
            set held 0
            foreach cause $causes {
                lassign $cause cause_layer px py
                if {$cause_layer eq $layer_name && $px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
                    set held 1
                }
            }
            if {!$held} {
                lappend entered $name
                if {$name in {VDD VSS}} {
                    incr straps_entered
                } else {
                    incr pins_entered
                }
                break
            }
        }
    }
}
set entered [lsort -unique [lsearch -all -inline -not -regexp $entered {^(VDD|VSS)$}]]
set signal_channels 0
set strap_channels 0
dict for {layer_name ways} $channels {
    foreach way $ways {
        if {[lindex $way 0] in {VDD VSS}} {
            incr strap_channels
        } else {
            incr signal_channels
        }
    }
}

# Every wire end and via of another net in a channel lies in an obstruction.
set exposed {}
set intruding 0
set intruding_nets {}
dict for {name causes} $intruders {
    foreach cause $causes {
        lassign $cause layer_name px py net
        incr intruding
        lappend intruding_nets "$net in $name"
        set held 0
        foreach block [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
            lassign $block bx0 by0 bx1 by1
            if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
                set held 1
                break
            }
        }
        if {!$held} {
            lappend exposed "$net in $name"
        }
    }
}

judge "lef obstructions" [expr {![llength $open_layers]}] \
    "M1 to $top_layer blocked over the die but for the pin channels[listing open $open_layers]"
judge "lef pin channels free" [expr {$pins_entered == 0}] \
    "$pins_entered of $signal_channels signal pin channels entered by an obstruction over no other net[listing "" $entered]"
judge "lef other nets blocked" [expr {$points > 0 && ![llength $exposed]}] \
    "$intruding of $points wire ends and vias near an edge lie in another pin's channel, [llength $exposed] not blocked[listing "" [lsort -unique $exposed]]"
judge "lef pin channels clear" [expr {$intruding <= $intruders_max}] \
    "$intruding wire ends and vias of other nets in pin channels, at most $intruders_max[listing "" [lsort -unique $intruding_nets]]"
judge "lef supply straps free" [expr {$straps_entered == 0 && $strap_channels > 0}] \
    "$straps_entered of $strap_channels strap channels on $top_layer entered by an obstruction"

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

# Case analysis holds these ports in each mode, so the models give them no
# arcs.
set held [dict create \
    func  {scan_clk scan_en test_mode scan_out*} \
    shift {clk_smp clk_mgmt scan_en test_mode}]

proc is_held {mode name} {
    foreach pattern [dict get $::held $mode] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Every model names the same cell, so the timer warns of each pin that it
# can't match across the libraries.
suppress_message STA 1111

foreach mode $modes {
    foreach corner $corners {
        set label "liberty $mode $corner"
        set path $views/${design}_${mode}_$corner.lib
        set ok [expr {![catch {read_liberty $path} message]}]
        judge "$label reads" $ok [expr {$ok ? [file tail $path] : $message}]
        if {!$ok} {
            continue
        }

        set cell [get_lib_cells ${design}_${mode}_$corner/$design]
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
            if {![dict exists $ports $name] && ![dict exists $buses $name]} {
                lappend extra $name
            }
        }
        judge "$label ports" [expr {![llength $missing] && ![llength $extra]}] \
            "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] ports[listing missing $missing][listing extra $extra]"
        judge "$label directions" [expr {![llength $flipped]}] "[llength $flipped] differ[listing "" $flipped]"

        set arcs($mode,$corner) [model_arcs $path]
        set bare {}
        set counts {setup 0 hold 0 output 0}
        dict for {name direction} $ports {
            if {[is_held $mode $name] || ![dict exists $arcs($mode,$corner) $name] ||
                [dict get $arcs($mode,$corner) $name clock]} {
                continue
            }
            set types [lmap arc [dict get $arcs($mode,$corner) $name arcs] {lindex $arc 1}]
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
        judge "$label arcs" [expr {![llength $bare]}] \
            "[dict get $counts setup] inputs with setup, [dict get $counts hold] with hold,\
             [dict get $counts output] clocked outputs[listing "no arc" $bare]"
    }

    # Slow figures in the fast model are the known failure of writing both
    # corners in one session.
    if {[info exists arcs($mode,SS)] && [info exists arcs($mode,FF)]} {
        set slower {}
        set ratios {}
        dict for {name fields} $arcs($mode,SS) {
            foreach key {late latency period} {
                if {[dict exists $fields $key] && [dict exists $arcs($mode,FF) $name $key]} {
                    set slow [dict get $fields $key]
                    set fast [dict get $arcs($mode,FF) $name $key]
                    lappend ratios [expr {$fast / $slow}]
                    if {$fast >= $slow} {
                        lappend slower $name
                    }
                }
            }
        }
        set ratios [lsort -real $ratios]
        judge "liberty $mode FF faster than SS" [expr {[llength $ratios] && ![llength $slower]}] \
            [format "%d arcs, FF/SS %.2f to %.2f%s" [llength $ratios] \
                [lindex $ratios 0] [lindex $ratios end] [listing "not faster" $slower]]
    } else {
        judge "liberty $mode FF faster than SS" 0 "a model is missing"
    }
}

# ------------------------------------------------------------------------------
# Model timing against the routed design
# ------------------------------------------------------------------------------

# Each port's worst setup and hold slack, timed once on the routed design
# with its parasitics and once on the model alone, with the same constraints
# (scripts/port_timing.tcl). Lines are "port setup hold kind", with "-" where
# the port has no path. Inputs of the kind bounded end on a set_max_delay,
# which the model's setup arcs can't represent, so only their hold is
# compared.
proc port_slacks {path} {
    set found {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+) (-|-?[0-9.]+) (-|-?[0-9.]+) (held|bounded|clocked|-)$} $line -> name setup hold kind]} {
            error "$path: unreadable line '$line'"
        }
        dict set found $name [list $setup $hold $kind]
    }
    close $file
    if {![dict size $found]} {
        error "$path holds no ports"
    }
    return $found
}

foreach mode $modes {
    foreach corner $corners {
        set flat  [port_slacks $views/port_timing/flat_${mode}_$corner.txt]
        set model [port_slacks $views/port_timing/model_${mode}_$corner.txt]
        foreach {index check} {0 setup 1 hold} {
            set compared 0
            set bounded {}
            set low  0.0
            set high 0.0
            set off {}
            set one_sided {}
            dict for {name slacks} $flat {
                set routed [lindex $slacks $index]
                set modeled "-"
                set kind "-"
                if {[dict exists $model $name]} {
                    lassign [dict get $model $name] model_setup model_hold kind
                    set modeled [expr {$index ? $model_hold : $model_setup}]
                }
                if {$routed eq "-" && $modeled eq "-"} {
                    continue
                }
                if {$check eq "setup" && $kind eq "bounded"} {
                    lappend bounded $name
                    continue
                }
                if {$routed eq "-" || $modeled eq "-"} {
                    lappend one_sided $name
                    continue
                }
                set difference [expr {$modeled - $routed}]
                set low  [expr {min($low, $difference)}]
                set high [expr {max($high, $difference)}]
                if {$difference > $optimism_limit || -$difference > $pessimism_limit} {
                    lappend off [list [expr {abs($difference)}] $name]
                }
                incr compared
            }
            set worst [lmap item [lrange [lsort -real -decreasing -index 0 $off] 0 4] {lindex $item 1}]
            judge "timing $mode $corner $check" [expr {$compared && ![llength $off] && ![llength $one_sided]}] \
                [format "%d ports, model minus routed %+.1f to %+.1f ps%s%s%s" $compared $low $high \
                    [expr {[llength $bounded] ? ", [llength $bounded] bounded left out" : ""}] \
                    [listing "off" $worst] [listing "one side only" $one_sided]]
        }
    }
}

# ------------------------------------------------------------------------------
# Hand-off constraints and headers
# ------------------------------------------------------------------------------

# A hand-off SDC holds plain commands only: no sourced file, installation
# path or environment variable.
foreach mode $modes {
    set path $views/${design}_$mode.sdc
    set file [open $path]
    set outside {}
    set clocks 0
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {^\s*source\M|/opt/|\.sdc\M|\.tcl\M|::env} $line]} {
            lappend outside $number
        }
        if {[regexp {^\s*create_clock\M} $line]} {
            incr clocks
        }
    }
    close $file
    judge "sdc $mode stands alone" [expr {$clocks && ![llength $outside]}] \
        "$number lines, $clocks clocks[listing "outside reference on line" $outside]"
}

set unnamed {}
set named {}
foreach mode $modes {
    foreach corner $corners {
        lappend named ${design}_${mode}_$corner.lib
    }
}
lappend named $design.lef
foreach name $named {
    set file [open $views/$name]
    set head [read $file 400]
    close $file
    if {![string match "*$name : generated by flow/views.tcl*" $head] || [string match "*generated-by*" $head]} {
        lappend unnamed $name
    }
}
judge "views name their generator" [expr {![llength $unnamed]}] \
    "[expr {[llength $named] - [llength $unnamed]}] of [llength $named] files[listing "not named" $unnamed]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
