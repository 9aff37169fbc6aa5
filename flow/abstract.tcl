# ==============================================================================
# abstract.tcl : block obstructions cut back around its pins
# ==============================================================================

# Channel clearances of one metal layer in database units: the width kept
# free beside a pin, and the length kept free beyond its inner end. The router
# spaces wires from an obstruction by the obstruction's drawn width, so the
# clearance is the layer's spacing to wide metal over the channel's length,
# plus any overhang of a via's enclosure, and never less than one pitch.
proc channel_clearance {layer pin_width length} {
    set spacing [$layer getSpacing 1000000 $length]
    set side    [expr {max([$layer getPitch], $spacing)}]
    set beyond  $side
    foreach via [[[ord::get_db] getTech] getVias] {
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            set across [expr {min([$box getDX], [$box getDY])}]
            set along  [expr {max([$box getDX], [$box getDY])}]
            set side   [expr {max($side, ($across - $pin_width) / 2 + $spacing)}]
            set beyond [expr {max($beyond, $along / 2 + $spacing)}]
        }
    }
    return [list $side $beyond]
}

# The free channel of one pin shape, from the die edge that the shape
# touches to one clearance beyond its inner end. Supply straps keep a
# channel over the whole die along the layer's direction, so that the chip's
# own straps can run over them.
proc pin_channel {layer box width height supply} {
    lassign $box x0 y0 x1 y1
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pin_width  [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    set pin_length [expr {$supply ? ($vertical ? $height : $width) : ($vertical ? $y1 - $y0 : $x1 - $x0)}]
    lassign [channel_clearance $layer $pin_width $pin_length] side beyond
    if {$supply} {
        if {$vertical} {
            return [list [expr {$x0 - $side}] 0 [expr {$x1 + $side}] $height]
        }
        return [list 0 [expr {$y0 - $side}] $width [expr {$y1 + $side}]]
    }
    if {$x0 <= 0} {
        return [list 0 [expr {$y0 - $side}] [expr {$x1 + $beyond}] [expr {$y1 + $side}]]
    } elseif {$x1 >= $width} {
        return [list [expr {$x0 - $beyond}] [expr {$y0 - $side}] $width [expr {$y1 + $side}]]
    } elseif {$y0 <= 0} {
        return [list [expr {$x0 - $side}] 0 [expr {$x1 + $side}] [expr {$y1 + $beyond}]]
    } elseif {$y1 >= $height} {
        return [list [expr {$x0 - $side}] [expr {$y0 - $beyond}] [expr {$x1 + $side}] $height]
    }
    error "pin shape $box on [$layer getName] touches no edge of the die"
}

# Wire and via shapes of the routed nets within reach of the die's edges, as
# {net layer xmin ymin xmax ymax} in database units, read from the final DEF.
# Segments extend half their width past each end, as DEF routes do.
proc edge_shapes {path reach width height} {
    set tech [[ord::get_db] getTech]
    set shapes {}
    set file [open $path]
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
        if {![regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)(.*)$} $line -> layer_name x y rest]} {
            continue
        }
        set found {}
        if {[regexp {^ \( (\S+) (\S+) \)} $rest -> x2 y2]} {
            set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
            set x2 [expr {$x2 eq "*" ? $x : $x2}]
            set y2 [expr {$y2 eq "*" ? $y : $y2}]
            lappend found [list $net $layer_name [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
                [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]
        } elseif {[regexp {^ RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest -> a b c d]} {
            lappend found [list $net $layer_name [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        } elseif {[regexp {^ (\S+)} $rest -> via_name]} {
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} {
                error "unknown via $via_name in $path"
            }
            foreach box [$via getBoxes] {
                lappend found [list $net [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
        foreach shape $found {
            lassign $shape net layer_name x0 y0 x1 y1
            if {$x0 < $reach || $x1 > $width - $reach || $y0 < $reach || $y1 > $height - $reach} {
                lappend shapes $shape
            }
        }
    }
    close $file
    if {!$in_nets} {
        error "no NETS section in $path"
    }
    return $shapes
}

# Shapes of other nets inside a channel, cut to the channel, as {net xmin
# ymin xmax ymax}.
proc intruders {name channel shapes} {
    lassign $channel x0 y0 x1 y1
    set found {}
    foreach shape $shapes {
        lassign $shape net layer_name sx0 sy0 sx1 sy1
        if {$net ne $name && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            lappend found [list $net [expr {max($sx0, $x0)}] [expr {max($sy0, $y0)}] \
                [expr {min($sx1, $x1)}] [expr {min($sy1, $y1)}]]
        }
    }
    return $found
}

# The die minus the channels, as rectangles. The die is cut into bands at
# every channel's lower and upper edge, each band's free intervals are the
# complement of the channels that span it, and equal intervals of adjacent
# bands are joined.
proc die_minus {channels width height} {
    set levels [list 0 $height]
    foreach channel $channels {
        lappend levels [lindex $channel 1] [lindex $channel 3]
    }
    set levels [lsort -integer -unique $levels]

    set open {}
    set rectangles {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set cuts {}
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend cuts [list [expr {max($x0, 0)}] [expr {min($x1, $width)}]]
            }
        }
        set spans {}
        set left 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $left} {
                lappend spans [list $left $x0]
            }
            set left [expr {max($left, $x1)}]
        }
        if {$left < $width} {
            lappend spans [list $left $width]
        }

        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span bottom} $open {
            if {![dict exists $next $span]} {
                lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span bottom} $open {
        lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $height]
    }
    return $rectangles
}

# A coordinate as the abstract writer prints it, in um without trailing zeros.
proc microns {value dbu} {
    return [string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .]
}

# Every pin shape of the block with its channel, as {pin layer shape channel
# supply}, and the shapes of other nets in each signal channel, as a dict
# from the pin to {layer net xmin ymin xmax ymax} items.
proc pin_channels {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "die does not start at the origin"
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set channel [pin_channel $layer $shape [$die xMax] [$die yMax] $supply]
                lappend pins [list [$bterm getName] [$layer getName] $shape $channel $supply]
            }
        }
    }
    return $pins
}

proc channel_intruders {pins def_path} {
    set die    [[ord::get_db_block] getDieArea]
    set width  [$die xMax]
    set height [$die yMax]
    set reach 0
    foreach item $pins {
        lassign $item name layer_name shape channel supply
        if {!$supply} {
            lassign $channel x0 y0 x1 y1
            set reach [expr {max($reach, min($x1, $width - $x0, $y1, $height - $y0))}]
        }
    }
    set others {}
    foreach shape [edge_shapes $def_path $reach $width $height] {
        dict lappend others [lindex $shape 1] $shape
    }
    set found {}
    foreach item $pins {
        lassign $item name layer_name shape channel supply
        if {$supply || ![dict exists $others $layer_name]} {
            continue
        }
        foreach intruder [intruders $name $channel [dict get $others $layer_name]] {
            dict lappend found $name [list $layer_name {*}$intruder]
        }
    }
    return $found
}

# Rewrites the OBS section of a LEF that the abstract writer gave with one
# rectangle a layer. Layers that carry pins get the die minus their pins'
# channels, and the shapes of other nets inside a channel stay blocked.
# Every other layer keeps its whole-die rectangle.
proc cut_back_obstructions {path def_path} {
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set dbu    [$tech getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [$die xMax]
    set height [$die yMax]

    set pins [pin_channels]
    set channels {}
    foreach item $pins {
        lassign $item name layer_name shape channel supply
        dict lappend channels $layer_name $channel
    }
    set blocked {}
    dict for {name items} [channel_intruders $pins $def_path] {
        foreach item $items {
            lassign $item layer_name net x0 y0 x1 y1
            dict lappend blocked $layer_name [list $x0 $y0 $x1 $y1]
        }
        puts "abstract: $name channel holds [llength $items] shapes of other nets"
    }

    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
        error "no OBS section in $path"
    }
    lassign $section first last
    set lines {}
    set layer ""
    foreach line [split [string range $text $first $last] "\n"] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend lines $line
        } elseif {[dict exists $channels $layer]} {
            if {![regexp {^\s*RECT\s+0 0 (\S+) (\S+) ;} $line -> right top] ||
                round($right * $dbu) != $width || round($top * $dbu) != $height} {
                error "$layer obstruction is not one whole-die rectangle: $line"
            }
            foreach rectangle [die_minus [dict get $channels $layer] $width $height] {
                lappend lines "     RECT  [join [lmap value $rectangle {microns $value $dbu}]] ;"
            }
            if {[dict exists $blocked $layer]} {
                foreach rectangle [dict get $blocked $layer] {
                    lassign $rectangle x0 y0 x1 y1
                    set narrow [microns [expr {max(min($x1 - $x0, $y1 - $y0), [[$tech findLayer $layer] getWidth])}] $dbu]
                    lappend lines "    LAYER $layer DESIGNRULEWIDTH $narrow ;"
                    lappend lines "     RECT  [join [lmap value $rectangle {microns $value $dbu}]] ;"
                }
            }
        } else {
            lappend lines $line
        }
    }

    set file [open $path w]
    puts -nonewline $file [string range $text 0 [expr {$first - 1}]]
    puts -nonewline $file [join $lines "\n"]
    puts -nonewline $file [string range $text [expr {$last + 1}] end]
    close $file

    dict for {layer list} $channels {
        puts "abstract: $layer cut back around [llength $list] pin shapes"
    }
}
