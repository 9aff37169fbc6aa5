# ==============================================================================
# mend.tcl : output stream and strobe mends on spare cells
# ==============================================================================

# The netlist step of the metal-only change of release 1.5. It reads the
# routed database of a 1.4 layout, connects spare cells, and writes the
# patched DEF and the list of nets whose wiring must be routed again. No
# cell is added, removed, moved or resized.

source flow/setup.tcl

read_db $::env(BASE_DB)

set result $::env(RESULT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^${pattern}\\\$_" [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "mend: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "mend: [plain_name $inst]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "mend: net [plain_name $net] has no cell driver"
}

proc cell_type {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    return $type
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Every flip-flop of the design has a single output, QN.
proc inverted {inst} {
    if {[$inst findITerm Q] ne "NULL"} {
        error "mend: [plain_name $inst] has a Q output"
    }
    return [pin_net $inst QN]
}

# The patch may only change wiring up to the top of METAL_LAYERS, so a net
# that it taps or moves must have no old wiring above that layer.
set top_level [[[[ord::get_db] getTech] findLayer [lindex [split $::env(METAL_LAYERS) -] 1]] getRoutingLevel]

proc wiring_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# Copies of a net through the buffers and inverters that it drives, as
# {net parity} with parity 1 for a complement, the net itself first
proc copies {net} {
    set queue [list [list $net 0]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] current parity
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)x} [cell_type $inst] -> kind] && ![string match spare_* [$inst getName]]} {
                lappend queue [list [pin_net $inst Y] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
            }
        }
    }
    return $queue
}

# Nearest copy of a net's value (PARITY 0) or complement (PARITY 1) wired
# within the patch's layers, by its driver's place
proc source_net {net point parity} {
    set best {}
    foreach entry [copies $net] {
        lassign $entry current current_parity
        if {$current_parity == $parity && [wiring_level $current] <= $::top_level} {
            set here [distance [location [driver $current]] $point]
            if {$best eq "" || $here < [lindex $best 1]} {
                set best [list $current $here]
            }
        }
    }
    if {$best eq ""} {
        error "mend: no copy of [plain_name $net] with parity $parity within $::env(METAL_LAYERS)"
    }
    return [lindex $best 0]
}

# Registers whose D pin a net reaches through at most DEPTH gates
proc registers_reached {net depth} {
    set found [dict create]
    set level [list $net]
    for {set step 0} {$step <= $depth} {incr step} {
        set next {}
        foreach current $level {
            foreach iterm [input_loads $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [regexp {^S?DFF|^SDF} [cell_type $inst]]} {
                    dict set found [plain_name $inst] 1
                } elseif {[$inst findITerm Y] ne "NULL"} {
                    lappend next [pin_net $inst Y]
                }
            }
        }
        set level $next
    }
    return [dict keys $found]
}

proc reaches {net depth pattern} {
    foreach name [registers_reached $net $depth] {
        if {[regexp "^${pattern}\\\$_" $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Free spares by type: a spare whose output drives a metal_* net is used.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {[cell_type $inst] eq "DFFHQNx1" ? "QN" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match metal_* [[$output getNet] getName]]} {
        continue
    }
    dict lappend free [cell_type $inst] $inst
}

set touched [dict create]
set used    {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# The nearest free spare of a type takes the gate. Each listed pin leaves its
# tie for the net given, the rest stay on the tie, and the output drives a
# new net of the gate's name.
proc spare_gate {name type pins point} {
    global free used block
    set best ""
    foreach inst [dict get $free $type] {
        set here [distance [location $inst] $point]
        if {$best eq "" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "mend: no free spare $type"
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    set touch_state [$best isDoNotTouch]
    $best setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        if {![string match spare_*_lo [$tie getName]]} {
            error "mend: [$best getName]/$pin is on [$tie getName], not on its tie"
        }
        touch $tie
        set tie_state [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $tie_state
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $block metal_$name]
    [$best findITerm Y] connect $output
    touch $output
    $best setDoNotTouch $touch_state
    lappend used [list $name [$best getName] [$output getName] [um [lindex [location $best] 0]] \
        [um [lindex [location $best] 1]] [um $best_distance]]
    return $output
}

# Load of a net moved onto another net
proc move_load {iterm net} {
    set old [$iterm getNet]
    touch $old
    set inst [$iterm getInst]
    set inst_state [$inst isDoNotTouch]
    set net_state [$old isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch $net_state
    $inst setDoNotTouch $inst_state
    touch $net
}

proc scan_only {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

# ------------------------------------------------------------------------------
# Output stream valid
# ------------------------------------------------------------------------------

# The port and the handshake read valid & ~link_rst_mgmt, where
# link_rst_mgmt is the OR2 of the two clk_mgmt reset synchronizers' QN. Each
# inverter that makes valid's true value from the register's QN, or from a
# buffered copy of it, reads OR3 of the QN and link_rst_mgmt instead, or of
# the QN and both synchronizers' QN where link_rst_mgmt is wired above the
# patch's layers, so that it and every copy made from it show the gated
# value and its own net keeps its wiring. The register's next state reads
# the gated value too, which changes nothing, as a link reset clears the
# register anyway.
set valid_inst [register {u_packet\.pkt_out_valid}]
set valid_n    [inverted $valid_inst]
set mgmt_n     [inverted [register {u_reset\.u_mgmt_in_mgmt\.second_stage}]]
set smp_n      [inverted [register {u_reset\.u_smp_in_mgmt\.second_stage}]]

set link {}
foreach iterm [input_loads $mgmt_n] {
    set inst [$iterm getInst]
    if {[regexp {^OR2x} [cell_type $inst]]} {
        set inputs [lsort [list [[pin_net $inst A] getName] [[pin_net $inst B] getName]]]
        if {$inputs eq [lsort [list [$mgmt_n getName] [$smp_n getName]]]} {
            lappend link [pin_net $inst Y]
        }
    }
}
if {[llength $link] != 1} {
    error "mend: [llength $link] OR2 gates of both clk_mgmt reset synchronizers"
}
set link [lindex $link 0]

set inverters {}
set queue [list $valid_n]
for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [input_loads [lindex $queue $i]] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)x} [cell_type $inst] -> kind]} {
            continue
        }
        if {$kind eq "BUF"} {
            lappend queue [pin_net $inst Y]
        } else {
            lappend inverters $iterm
        }
    }
}
if {[llength $inverters] == 0} {
    error "mend: no inverter makes valid's true value"
}

set gated_names {}
foreach iterm $inverters {
    set inst  [$iterm getInst]
    set point [location $inst]
    set name  [expr {[llength $gated_names] == 0 ? "out_valid_n" : "out_valid_n_[llength $gated_names]"}]
    if {[catch {source_net $link $point 0} link_near]} {
        set pins [list A $valid_n B [source_net $mgmt_n $point 0] C [source_net $smp_n $point 0]]
    } else {
        set pins [list A $valid_n B $link_near]
    }
    set gated_n [spare_gate $name OR3x1 $pins $point]
    move_load $iterm $gated_n
    lappend gated_names "[plain_name $inst] ([join [lmap {pin net} $pins {plain_name $net}] {, }])"
}
puts "mend: valid [plain_name $valid_n], inverters [join $gated_names {, }] read the gate"

# ------------------------------------------------------------------------------
# Memory access start
# ------------------------------------------------------------------------------

# mem_start reads ~(strobe & enable) where it read ~strobe. The gate of
# mem_start is the load of strobe that reaches mem_active and not busy; its
# strobe input takes OR3(~strobe, ~enable) in the complement, or
# NOR2(~strobe, ~enable) in the true value, with the OR3's third input left
# on its tie.
set strobe_n [inverted [register {u_sequencer\.strobe}]]
set enable_n [inverted [register {u_command\.control\[0\]}]]

set start_pins {}
foreach entry [copies $strobe_n] {
    lassign $entry net parity
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)x} [cell_type $inst]] || [scan_only $iterm] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        set output [pin_net $inst Y]
        set to_access [reaches $output 3 {u_sequencer\.mem_active}]
        set to_burst  [reaches $output 3 {u_sequencer\.busy}]
        if {$to_access && $to_burst} {
            error "mend: [plain_name $inst] reads strobe for both the access start and the burst"
        }
        if {$to_access} {
            lappend start_pins [list $iterm $parity]
        }
    }
}
if {[llength $start_pins] != 1} {
    error "mend: [llength $start_pins] gates read strobe for the access start"
}
lassign [lindex $start_pins 0] start_pin start_parity
set start_point [location [$start_pin getInst]]
set strobe_near [source_net $strobe_n $start_point 0]
set enable_near [source_net $enable_n $start_point 0]
if {$start_parity == 0} {
    set strobe_live [spare_gate strobe_ignored_n OR3x1 [list A $strobe_near B $enable_near] $start_point]
} else {
    set strobe_live [spare_gate strobe_enabled NOR2x1 [list A $strobe_near B $enable_near] $start_point]
}
move_load $start_pin $strobe_live
puts "mend: access start [plain_name [$start_pin getInst]]/[[$start_pin getMTerm] getName] ([cell_type [$start_pin getInst]]),\
    strobe [plain_name $strobe_near], enable [plain_name $enable_near]"

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------

# A patch net whose loads lie more than METAL_BUFFER_SPAN um from its
# driver drives a chain of spare buffers instead, one every
# METAL_BUFFER_SPAN um toward the far loads, the last of which drives them.
set span [expr {$::env(METAL_BUFFER_SPAN) * $dbu}]
foreach entry $used {
    set net [$block findNet [lindex $entry 2]]
    set from [location [driver $net]]
    set far {}
    foreach iterm [input_loads $net] {
        if {[distance [location [$iterm getInst]] $from] > $span} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    lassign $from x0 y0
    set x1 0
    set y1 0
    foreach iterm $far {
        lassign [location [$iterm getInst]] x y
        incr x1 $x
        incr y1 $y
    }
    set x1 [expr {$x1 / [llength $far]}]
    set y1 [expr {$y1 / [llength $far]}]
    set stages [expr {max(1, int(ceil([distance $from [list $x1 $y1]] / double($span))))}]
    set buffered $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set point [list [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]]
        set buffered [spare_gate [lindex $entry 0]_buffer_$stage BUFx2 [list A $buffered] $point]
    }
    foreach iterm $far {
        move_load $iterm $buffered
    }
}

# ------------------------------------------------------------------------------
# Patched database
# ------------------------------------------------------------------------------

# The old wiring of every touched net is removed, so that the routing step
# draws it anew with every other net held. None may reach above the patch's
# layers, which stay as they are.
set high {}
dict for {name net} $touched {
    if {[wiring_level $net] > $top_level} {
        lappend high [plain_name $net]
    }
}
if {[llength $high] > 0} {
    error "mend: [llength $high] touched nets are wired above $::env(METAL_LAYERS): $high"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $result/patched.def
write_db  $result/patched.odb

set file [open $result/patch_nets.txt w]
puts $file "# nets of the metal-only change, routed anew with every other net held"
foreach name [lsort -dictionary [dict keys $touched]] {
    puts $file $name
}
close $file

set file [open $result/spares_used.rpt w]
puts $file [format "%-22s %-24s %-28s %8s %8s %8s" gate spare net x_um y_um from_um]
foreach entry $used {
    puts $file [format "%-22s %-24s %-28s %8s %8s %8s" {*}$entry]
}
close $file
puts "mend: [llength $used] spares used, [dict size $touched] nets to route"
