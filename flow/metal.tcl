# ==============================================================================
# metal.tcl : coefficient hold mapped onto spare cells
# ==============================================================================

# The netlist step of the metal-only change of release 1.4. It reads the
# routed database of a 1.3 layout, connects spare cells to build the hold
# logic, and writes the patched DEF and the list of nets whose wiring must
# be routed again. No cell is added, removed, moved or resized.

source flow/setup.tcl

read_db $::env(BASE_DB)

# The released timing, by which the read path's flip points are chosen
set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_SET)_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

set result $::env(RESULT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# The database keeps the DEF's escapes in names. They are dropped for matching.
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
        error "metal: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: [plain_name $inst]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: net [plain_name $net] has no cell driver"
}

proc cell_type {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    return $type
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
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

# Nearest copy of a net's value or of its complement (PARITY 1), through the
# buffers and inverters that it drives, as {net driver_point}. Only copies
# wired within the patch's layers are taken.
proc source_net {net point parity} {
    set queue [list [list $net 0]]
    set best {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] current current_parity
        if {$current_parity == $parity && [wiring_level $current] <= $::top_level} {
            set where [location [driver $current]]
            if {$best eq "" || [distance $where $point] < [lindex $best 2]} {
                set best [list $current $where [distance $where $point]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [cell_type $inst] -> kind]
                    && ![string match spare_* [$inst getName]]} {
                set next [pin_net $inst Y]
                lappend queue [list $next [expr {$kind eq "INV" ? 1 - $current_parity : $current_parity}]]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [lrange $best 0 1]
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every flip-flop of the design has a single output, QN.
proc inverted {inst} {
    if {[$inst findITerm Q] ne "NULL"} {
        error "metal: [plain_name $inst] has a Q output"
    }
    return [pin_net $inst QN]
}

set control0   [register {u_command\.control\[0\]}]
set control1   [register {u_command\.control\[1\]}]
set command2   [register {u_packet\.cmd_data\[2\]}]
set active     [register {u_command\.record_active}]
set arrival    [register {u_coefgen\.row_arrival\[1\]}]
set valid      [register {u_coefgen\.coef_valid}]
set reset_sync [register {u_reset\.u_smp_in_smp\.second_stage}]
for {set bit 0} {$bit < 5} {incr bit} {
    set address($bit) [register "u_command\\.address\\\[$bit\\\]"]
    set address_reg($bit) $address($bit)
}
for {set bit 0} {$bit < 4} {incr bit} {
    set state($bit) [register "u_command\\.state\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    set response($bit) [register "u_command\\.rsp_data\\\[$bit\\\]"]
}

# The write strobe of CONTROL is the one net that both control bits' next
# state logic reads, and bit 0 holds its value through a NOR2 of its QN and
# that strobe.
set logic0 [driver [pin_net $control0 D]]
set logic1 [driver [pin_net $control1 D]]
set inputs0 [lmap iterm [$logic0 getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]
set inputs1 [lmap iterm [$logic1 getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]
set shared {}
foreach name $inputs0 {
    if {$name in $inputs1} {
        lappend shared $name
    }
}
if {[cell_type $logic0] ne "AO21x1" || [llength [lsort -unique $shared]] != 1} {
    error "metal: CONTROL next state is [cell_type $logic0] with shared inputs {$shared}"
}
set write_strobe [$block findNet [lindex $shared 0]]
set keep [driver [pin_net $logic0 B]]
if {[cell_type $keep] ne "NOR2x1"
        || [lsort [list [[pin_net $keep A] getName] [[pin_net $keep B] getName]]]
           ne [lsort [list [[inverted $control0] getName] [$write_strobe getName]]]} {
    error "metal: CONTROL bit 0 does not hold through NOR2 of QN and the write strobe"
}

# The response word loads through an AO32 whose A2 and A3 take the load
# enable and whose B pair holds the register's own value.
set response_mux [driver [pin_net $response(0) D]]
set load_enable [pin_net $response_mux A2]
set hold_term [driver [pin_net $response_mux B1]]
if {[cell_type $response_mux] ne "AO32x1" || [[pin_net $response_mux A3] getName] ne [$load_enable getName]
        || ![string match INVx* [cell_type $hold_term]]
        || [[pin_net $hold_term A] getName] ne [[inverted $response(0)] getName]} {
    error "metal: rsp_data\[0\] does not load through AO32 with its enable at A2 and A3"
}

# The coefficient set's enable is row_arrival[1]. Its QN drives the scan
# path and the enable tree, whose one load outside the set is coef_valid's
# next state.
set load_n [inverted $arrival]

proc scan_only {iterm} {
    while {1} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {![regexp {^HB} [cell_type $inst]]} {
            return 0
        }
        set loads [lmap load [[pin_net $inst Y] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} {
            return 0
        }
        set iterm [lindex $loads 0]
    }
}

set tree_roots {}
foreach iterm [$load_n getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
        lappend tree_roots $iterm
    }
}

# Nets of the enable tree, through its buffers and inverters
set tree_nets [dict create [$load_n getName] 1]
set queue [list $load_n]
for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [cell_type [$iterm getInst]]]} {
            set next [pin_net [$iterm getInst] Y]
            dict set tree_nets [$next getName] 1
            lappend queue $next
        }
    }
}

set valid_logic [driver [pin_net $valid D]]
set valid_pin {}
foreach iterm [$valid_logic getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree_nets [[$iterm getNet] getName]]} {
        lappend valid_pin $iterm
    }
}
if {[llength $tree_roots] == 0 || [llength $valid_pin] != 1 || [cell_type $valid_logic] ni {AND2x2 AND2x4 AND2x6}} {
    error "metal: coef_valid's next state ([cell_type $valid_logic]) does not read the enable tree once"
}
set valid_pin [lindex $valid_pin 0]

puts "metal: write strobe [plain_name $write_strobe], response load enable [plain_name $load_enable],\
    enable tree roots [llength $tree_roots], coef_valid reads it at [plain_name [$valid_pin getInst]]/[[$valid_pin getMTerm] getName]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Free spares by type, with their groups' tie nets.
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
        dict lappend free [cell_type $inst] $inst
    }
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
        error "metal: no free spare $type"
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    set touch_state [$best isDoNotTouch]
    $best setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        touch $tie
        set tie_state [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $tie_state
        $iterm connect $net
        touch $net
    }
    set output_pin [expr {$type eq "DFFHQNx1" ? "QN" : "Y"}]
    set output [odb::dbNet_create $block metal_$name]
    [$best findITerm $output_pin] connect $output
    touch $output
    $best setDoNotTouch $touch_state
    lappend used [list $name [$best getName] [$output getName] [um [lindex [location $best] 0]] \
        [um [lindex [location $best] 1]] [um $best_distance]]
    return $output
}

proc spare_location {net} {
    return [location [driver $net]]
}

# Loads of a net moved onto another net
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

# ------------------------------------------------------------------------------
# Hold, delivered and acting registers
# ------------------------------------------------------------------------------

# The hold and delivered registers take the ungated clk_smp leaf nearest to
# them whose wiring lies within the patch's layers, the hold register beside
# the write strobe, which arrives late. The acting register sits at the
# root of the coefficient enable, since the 312 data registers lie some
# 200 um from the decoder and the path from the root to them takes half the
# cycle.
proc ungated_leaf {point} {
    set best ""
    foreach net [$::block getNets] {
        if {[regexp {^clknet_leaf_\d+_clk_smp_ungated} [$net getName]]
                && [wiring_level $net] <= $::top_level} {
            set here [distance [location [driver $net]] $point]
            if {$best eq "" || $here < $best_distance} {
                set best $net
                set best_distance $here
            }
        }
    }
    return $best
}

# The flip-flops are made first, so that their outputs have nets to feed
# back, and their D pins are connected once the logic exists. Each takes
# the spare nearest the driver of its leaf.
proc spare_flop {name point} {
    set leaf [ungated_leaf $point]
    set flop_n [spare_gate $name DFFHQNx1 {} [location [driver $leaf]]]
    move_load [[driver $flop_n] findITerm CLK] $leaf
    return $flop_n
}

set strobe_point  [location [driver $write_strobe]]
set arrival_point [location $arrival]
set valid_point   [location $valid]
set root_point    [centre [concat [list $arrival_point] [lmap iterm $tree_roots {location [$iterm getInst]}]]]

set hold_n [spare_flop hold_n $strobe_point]
set hold_inst [driver $hold_n]

# The acting register is clocked as the coefficient register is, from the
# output region's leaf nearest the enable's root.
set output_leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^u_coefgen\.coef_(delay|taps|gain|phase)\[} [plain_name $inst]]} {
        set net [pin_net $inst CLK]
        if {[wiring_level $net] <= $top_level} {
            lappend output_leaves $net
        }
    }
}
set output_leaves [lsort -unique $output_leaves]
if {[llength $output_leaves] == 0} {
    error "metal: no leaf of the coefficient register is wired within $::env(METAL_LAYERS)"
}
proc nearest_leaf {leaves point} {
    set best ""
    foreach net $leaves {
        set here [distance [location [driver $net]] $point]
        if {$best eq "" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    return $best
}
set acting_n [spare_gate acting_n DFFHQNx1 {} $root_point]
set acting_inst [driver $acting_n]
move_load [$acting_inst findITerm CLK] [nearest_leaf $output_leaves [location $acting_inst]]
set delivered_n [spare_flop delivered_n [centre [list $valid_point [location $acting_inst]]]]
set delivered_inst [driver $delivered_n]

set hold_point      [location $hold_inst]
set acting_point    [location $acting_inst]
set delivered_point [location $delivered_inst]

# The write strobe holds the clk_smp reset, as its AO21 takes the reset at
# B, so an OAI22 selects between cmd_data[2] & ~rst and the old hold.
set reset_nets [dict create]
foreach net [list [inverted $reset_sync]] {
    set queue [list [list $net 0]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] current parity
        dict set reset_nets [$current getName] $parity
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [cell_type $inst] -> kind]} {
                lappend queue [list [pin_net $inst Y] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
            }
        }
    }
}
set strobe_logic [driver $write_strobe]
set strobe_reset [[pin_net $strobe_logic B] getName]
if {[cell_type $strobe_logic] ne "AO21x1" || ![dict exists $reset_nets $strobe_reset]
        || [dict get $reset_nets $strobe_reset] != 0} {
    error "metal: the CONTROL write strobe ([cell_type $strobe_logic]) does not take the reset at B"
}

lassign [source_net [inverted $reset_sync] $hold_point 0] reset
set strobe_n [spare_gate write_strobe_n INVx1 [list A $write_strobe] $strobe_point]
set clear_n [spare_gate hold_data_n OR3x1 [list A [inverted $command2] B $reset] $hold_point]
set hold_next [spare_gate hold_next OAI22x1 [list A1 $strobe_n A2 $clear_n B1 $write_strobe B2 $hold_n] \
    $hold_point]
move_load [$hold_inst findITerm D] $hold_next

# delivered = ~rst & (delivered | coef_valid), with the reset on the whole
# B pair.
# coef_valid is clocked from the output region, whose leaves arrive before
# the ungated ones, so its path to the flag takes a spare buffer for hold.
lassign [source_net [inverted $reset_sync] $delivered_point 0] reset
set valid_delayed [spare_gate valid_delayed_n BUFx2 [list A [inverted $valid]] \
    [centre [list $valid_point $delivered_point]]]
set delivered_next [spare_gate delivered_next AOI22x1 [list A1 $delivered_n A2 $valid_delayed \
    B1 $reset B2 $reset] $delivered_point]
move_load [$delivered_inst findITerm D] $delivered_next

# acting = ~rst & hold & delivered, with the third AND3 input joined to the
# second.
lassign [source_net [inverted $reset_sync] $acting_point 1] reset_n
set both [spare_gate hold_delivered NOR2x1 [list A $hold_n B $delivered_n] $acting_point]
set acting_next [spare_gate acting_next AND3x1 [list A $both B $reset_n C $reset_n] $acting_point]
move_load [$acting_inst findITerm D] $acting_next

# Location of the nearest free spare of a type
proc nearest_spare_point {type point} {
    set best ""
    foreach inst [dict get $::free $type] {
        set here [distance [location $inst] $point]
        if {$best eq "" || $here < $best_distance} {
            set best [location $inst]
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $type"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Coefficient load
# ------------------------------------------------------------------------------

# The set loads on load & ~acting. The gate sits at the root of the enable
# tree, and coef_valid's next state reads the old enable again through an
# inverter of its own.
set acting [spare_gate acting INVx1 [list A $acting_n] [centre [list $acting_point $root_point]]]
set load_gated_n [spare_gate load_gated_n OR3x1 [list A $load_n B $acting] $root_point]
foreach iterm $tree_roots {
    move_load $iterm $load_gated_n
}
set load [spare_gate load INVx1 [list A $load_n] [location $valid_logic]]
move_load $valid_pin $load

# Synthesis may also load data registers of the set from coef_valid's gate,
# which now stays on the old enable (in the 1.25 GHz layout 9 of them, the
# gate's net wired up to M7). Such a register keeps its old value through
# the gated B pair of its AO32, so its new data on A1 is cut with ~acting.
set gated_nets [dict create [$load_gated_n getName] 1]
set queue [list $load_gated_n]
for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC|OR2)x} [cell_type [$iterm getInst]]]} {
            set next [pin_net [$iterm getInst] Y]
            dict set gated_nets [$next getName] 1
            lappend queue $next
        }
    }
}
set valid_copies [dict create [[pin_net $valid_logic Y] getName] 1]
foreach iterm [[pin_net $valid_logic Y] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUFx} [cell_type [$iterm getInst]]]} {
        dict set valid_copies [[pin_net [$iterm getInst] Y] getName] 1
    }
}
set ungated_loads {}
foreach inst [$block getInsts] {
    if {![regexp {^u_coefgen\.coef_(delay|taps|gain|phase)\[} [plain_name $inst]]} {
        continue
    }
    set mux [driver [pin_net $inst D]]
    set gated [lmap pin {A1 A2 A3 B1 B2} {dict exists $gated_nets [[pin_net $mux $pin] getName]}]
    if {[cell_type $mux] ne "AO32x1" || ![lindex $gated 3] && ![lindex $gated 4]} {
        error "metal: [plain_name $inst] does not load through AO32 with a gated hold pair"
    }
    if {![lindex $gated 0] && ![lindex $gated 1] && ![lindex $gated 2]} {
        set data [lmap pin {A1 A2 A3} {expr {[dict exists $valid_copies [[pin_net $mux $pin] getName]] ? [continue] : $pin}}]
        if {[llength $data] != 1} {
            error "metal: [plain_name $inst] loads from coef_valid's gate with data pins {$data}"
        }
        lappend ungated_loads [list $mux [lindex $data 0]]
    }
}
# The cut takes the nearest free spare that can make it: where an inverter
# drives the data, a NOR2 of the data's complement and acting, or an AOI22
# or OAI22 with those two on joined pairs; else an AND3 of the data and
# acting_n twice.
set cut_loads {}
foreach entry $ungated_loads {
    lassign $entry mux pin
    set data [$mux findITerm $pin]
    set source [driver [$data getNet]]
    set name [regsub -all {\W+} [plain_name $mux] {}]_data
    set types [expr {[string match INVx* [cell_type $source]] ? {NOR2x1 AOI22x1 OAI22x1} : {AND3x1}}]
    set best ""
    foreach type $types {
        if {[llength [dict get $free $type]] == 0} {
            continue
        }
        set here [distance [nearest_spare_point $type [location $mux]] [location $mux]]
        if {$best eq "" || $here < $best_distance} {
            set best $type
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "metal: no free spare cuts the data of [plain_name $mux]"
    }
    set complement [expr {$best eq "AND3x1" ? "" : [pin_net $source A]}]
    switch $best {
        NOR2x1  {set pins [list A $complement B $acting]}
        AOI22x1 {set pins [list A1 $complement A2 $complement B1 $acting B2 $acting]}
        OAI22x1 {set pins [list A1 $complement B1 $complement A2 $acting B2 $acting]}
        AND3x1  {set pins [list A [$data getNet] B $acting_n C $acting_n]}
    }
    set cut [driver [spare_gate $name $best $pins [location $mux]]]
    move_load $data [pin_net $cut Y]
    foreach iterm [$cut getITerms] {
        if {[$iterm getNet] eq $acting} {
            lappend cut_loads $iterm
        }
    }
}

# acting's inverter drives the enable root's OR3 alone, on the enable's
# critical path, and a spare buffer beside it drives the cuts: those within
# 10 um of it directly and each other group of cuts (gates within 10 um of
# the group's first) through a spare buffer of its own. A single x1
# inverter that drove 11 cut pins 30 um each way reached 350 ps of slew at
# SS against the 320 ps limit.
if {[llength $cut_loads] > 0} {
    set cut_root [spare_gate acting_cuts BUFx2 [list A $acting] [location [driver $acting]]]
    set radius [expr {10 * $dbu}]
    set groups {}
    foreach iterm $cut_loads {
        set here [location [$iterm getInst]]
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            if {[distance [lindex $groups $g 0] $here] <= $radius} {
                lset groups $g 1 [concat [lindex $groups $g 1] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $here [list $iterm]]
        }
    }
    set g 0
    foreach group $groups {
        lassign $group first iterms
        set point [centre [lmap iterm $iterms {location [$iterm getInst]}]]
        if {[distance $point [location [driver $cut_root]]] <= $radius} {
            set net $cut_root
        } else {
            set net [spare_gate acting_cuts_$g BUFx2 [list A $cut_root] $point]
            incr g
        }
        foreach iterm $iterms {
            move_load $iterm $net
        }
    }
}
puts "metal: [llength $ungated_loads] coefficient registers load from coef_valid's gate and have their data cut, [llength $cut_loads] cut pins on acting"

# ------------------------------------------------------------------------------
# Register read path
# ------------------------------------------------------------------------------

# A READ_REG word is loaded while the state is READ_REG (8) and no record is
# being sent. At address 0 bits 0 and 1 of the ID flip (0x534B4501 to
# 0x534B4502), and at address 1 bit 2 reads hold; all three old bits are
# constants there. The load enable arrives late, so each bit is flipped by a
# spare gate on a data input of its load logic, one whose value decides the
# D pin whenever the enable is high and which the enable masks otherwise.

# The flip points are found by simulating the D pin's logic cone with the
# libraries' cell functions, 256 random patterns at a time, with the
# address, state and record registers set to the read of that word. A point
# is an input of a gate whose output reaches only this D pin. Flipping it
# must flip the D pin exactly where the load enable is high, so that an XOR2
# of it with the word's select (or an OR3, where the point is 0 in that
# read) changes that word alone. Of the points whose net lies within the
# patch's layers, the one with the most estimated setup margin is taken.
set patterns 256
# Estimated delays of a spare XOR2 and OR3 (ps), and of their wires (ps per
# um), from the first routed trials
set xor_delay       50
set or_delay        55
set inverter_delay  30
set gate_wire_delay 1.0

set mask [expr {(1 << $patterns) - 1}]
expr {srand(1)}

proc random_vector {} {
    set value 0
    for {set i 0} {$i < $::patterns / 16} {incr i} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return $value
}

set cell_functions [dict create]
proc cell_function {master output} {
    global cell_functions
    set key $master/$output
    if {![dict exists $cell_functions $key]} {
        set pin [lindex [get_lib_pins */$master/$output] 0]
        set text [get_property $pin function]
        if {$text eq ""} {
            error "metal: no function for $key"
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} body
        dict set cell_functions $key [string map {* & + | ! ~} $body]
    }
    return [dict get $cell_functions $key]
}

proc is_leaf {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match TIE* [$master getName]]}]
}

# The cone of a net in topological order, with its leaf nets
proc logic_cone {net} {
    set order {}
    set leaves [dict create]
    set seen [dict create]
    set stack [list [list $net 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] current expanded
        set stack [lrange $stack 0 end-1]
        set inst [driver_or_none $current]
        if {$inst eq "" || [is_leaf $inst]} {
            dict set leaves [$current getName] $current
            continue
        }
        if {$expanded} {
            lappend order $inst
            continue
        }
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        lappend stack [list $current 1]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [list [$iterm getNet] 0]
            }
        }
    }
    return [list $order $leaves]
}

proc driver_or_none {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "metal: [plain_name $inst] has no connected output"
}

# Net values over the cone; FLIP names an instance and a net whose inputs
# on that gate are inverted.
proc simulate {order leaf_values flip} {
    global mask
    set values $leaf_values
    lassign $flip flip_inst flip_net
    foreach inst $order {
        array unset in
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getNet] getName]
            if {![dict exists $values $name]} { error "metal: simulation of [plain_name $inst] reads $name, which the cone does not hold" }
            set value [dict get $values $name]
            if {[$inst getName] eq $flip_inst && $name eq $flip_net} {
                set value [expr {$value ^ $mask}]
            }
            set in([[$iterm getMTerm] getName]) $value
        }
        set output [output_iterm $inst]
        set function [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
        dict set values [[$output getNet] getName] [expr "($function) & $mask"]
    }
    return $values
}

# Flip point of response bit BIT, read at ADDRESS with old value OLD
proc flip_point {bit address old select_net select_time} {
    global response mask address_reg state active load_enable load_enable_n top_level free
    set register $response($bit)
    set d_net [pin_net $register D]
    lassign [logic_cone $d_net] order leaves

    # Fixed registers: the word's address, READ_REG and no record, at their QN
    set fixed [dict create]
    for {set i 0} {$i < 5} {incr i} {
        dict set fixed [[inverted $address_reg($i)] getName] [expr {($address >> $i) & 1 ? 0 : $mask}]
    }
    for {set i 0} {$i < 4} {incr i} {
        dict set fixed [[inverted $state($i)] getName] [expr {(8 >> $i) & 1 ? 0 : $mask}]
    }
    dict set fixed [[inverted $active] getName] $mask
    set leaf_values [dict create]
    dict for {name net} $leaves {
        set source [driver_or_none $net]
        if {[dict exists $fixed $name]} {
            dict set leaf_values $name [dict get $fixed $name]
        } elseif {$source ne "" && [string match TIELO* [[$source getMaster] getName]]} {
            dict set leaf_values $name 0
        } elseif {$source ne "" && [string match TIEHI* [[$source getMaster] getName]]} {
            dict set leaf_values $name $mask
        } else {
            dict set leaf_values $name [random_vector]
        }
    }
    if {[dict size [dict filter $leaf_values key {*}[dict keys $fixed]]] != 10} {
        error "metal: rsp_data\[$bit\] does not read every address, state and record register"
    }
    set base [simulate $order $leaf_values {}]
    if {[dict exists $base [$load_enable getName]]} {
        set enable [dict get $base [$load_enable getName]]
    } elseif {[dict exists $base [$load_enable_n getName]]} {
        set enable [expr {[dict get $base [$load_enable_n getName]] ^ $mask}]
    } else {
        error "metal: rsp_data\[$bit\] does not read the load enable"
    }
    if {$enable == 0 || $enable == $mask} {
        error "metal: the load enable of rsp_data\[$bit\] is constant in the read"
    }
    set expected [expr {$old ? $mask : 0}]
    set d_value [dict get $base [$d_net getName]]
    set d_base_values $base
    if {(($d_value ^ $expected) & $enable) != 0} {
        error "metal: rsp_data\[$bit\] D is not $old where the word at $address is loaded"
    }

    # Gates whose output reaches this D pin alone
    set exclusive [dict create]
    foreach inst [lreverse $order] {
        set net [[output_iterm $inst] getNet]
        set alone [expr {[llength [$net getBTerms]] == 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {!([$load getName] eq [$register getName] && [[$iterm getMTerm] getName] eq "D")
                    && ![dict exists $exclusive [$load getName]]} {
                set alone 0
            }
        }
        if {$alone} {
            dict set exclusive [$inst getName] 1
        }
    }

    set best {}
    foreach inst $order {
        if {![dict exists $exclusive [$inst getName]]} {
            continue
        }
        foreach name [lsort -unique [lmap iterm [$inst getITerms] \
                {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]] {
            set net [$::block findNet $name]
            if {[wiring_level $net] > $top_level} {
                continue
            }
            set flipped [simulate $order $leaf_values [list [$inst getName] $name]]
            if {([dict get $flipped [$d_net getName]] ^ $d_value) != $enable} {
                continue
            }
            set pins [lmap iterm [$inst getITerms] \
                {expr {[$iterm isInputSignal] && [[$iterm getNet] getName] eq $name ? $iterm : [continue]}}]
            # The gate delays the pin to the later of its own and the
            # select's arrival, plus its own delay, which grows with the
            # wires to the nearest free spare and back. An XOR2 always
            # serves, and an OR3 too where the pin is 0 in the read.
            set types [list XOR2x2 $::xor_delay]
            if {[dict get $d_base_values $name] == 0} {
                lappend types OR3x1 $::or_delay
            }
            set gate_point [location $inst]
            foreach {type delay} $types {
                if {[llength [dict get $::free $type]] == 0} {
                    continue
                }
                set spare_point [nearest_spare_point $type $gate_point]
                set gate_delay [expr {$delay + $::gate_wire_delay * 2 * [distance $spare_point $gate_point] / double($::dbu)}]
                set select_delay [expr {$::gate_wire_delay * [distance [location [driver $select_net]] $spare_point] / double($::dbu)}]
                set margin ""
                foreach iterm $pins {
                    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
                    set arrival [get_property $pin arrival_max]
                    set required [expr {$arrival + [get_property $pin slack_max]}]
                    set here [expr {$required - max($arrival, $select_time + $select_delay) - $gate_delay}]
                    set margin [expr {$margin eq "" ? $here : min($margin, $here)}]
                }
                if {$best eq "" || $margin > [lindex $best 1]} {
                    set best [list $pins $margin $type]
                }
            }
        }
    }
    if {$best eq ""} {
        error "metal: no flip point for rsp_data\[$bit\] within $::env(METAL_LAYERS)"
    }
    return $best
}

set load_enable_n [pin_net $response_mux B2]

set read_point [centre [lmap bit {0 1 2} {location $response($bit)}]]
set decode_point [centre [list $read_point [location $address(0)] [location $state(0)]]]

# A register's value or complement for the select: the copy through the
# design's buffers and inverters, or a spare inverter of its QN, whichever
# arrives first at POINT, taking 1 ps per um of wire.
proc literal {inst parity point} {
    set qn [inverted $inst]
    set best ""
    set queue [list [list $qn 0]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] current current_parity
        set source [driver $current]
        if {$current_parity == $parity && [wiring_level $current] <= $::top_level} {
            set pin [get_pins [plain_name $source]/[[[output_iterm $source] getMTerm] getName]]
            set time [expr {[get_property $pin arrival_max] + [distance [location $source] $point] / double($::dbu)}]
            if {$best eq "" || $time < [lindex $best 1]} {
                set best [list $current $time]
            }
        }
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [cell_type $load] -> kind]
                    && ![string match spare_* [$load getName]]} {
                lappend queue [list [pin_net $load Y] [expr {$kind eq "INV" ? 1 - $current_parity : $current_parity}]]
            }
        }
    }
    if {$parity == 1 && [llength [dict get $::free INVx1]] > 0} {
        set spare_point [nearest_spare_point INVx1 $point]
        set pin [get_pins [plain_name $inst]/QN]
        set time [expr {[get_property $pin arrival_max] + $::inverter_delay \
            + ([distance [location $inst] $spare_point] + [distance $spare_point $point]) / double($::dbu)}]
        if {$best eq "" || $time < [lindex $best 1]} {
            return [spare_gate [regsub -all {\W+} [plain_name $inst] _]_true INVx1 [list A $qn] $point]
        }
    }
    if {$best eq ""} {
        error "metal: no copy of [plain_name $inst] within $::env(METAL_LAYERS)"
    }
    return [lindex $best 0]
}

# The select of each word, in NAND2 and NOR2 pairs near the registers they
# read, so that it arrives early: address bits 1 to 4 and state bits 0 to 2
# with the record flag, then state bit 3 with address bit 0 (and hold).
set address_point [centre [lmap bit {0 1 2 3 4} {location $address($bit)}]]
set state_point [centre [concat [lmap bit {0 1 2 3} {location $state($bit)}] [list [location $active]]]]
set address_pair_high [spare_gate address_43_n NAND2x1 [list A [inverted $address(4)] B [inverted $address(3)]] \
    $address_point]
set address_pair_low [spare_gate address_21_n NAND2x1 [list A [inverted $address(2)] B [inverted $address(1)]] \
    $address_point]
set address_high [spare_gate address_4to1_zero NOR2x1 [list A $address_pair_high B $address_pair_low] $address_point]
set state_pair [spare_gate state_21_n NAND2x1 [list A [inverted $state(2)] B [inverted $state(1)]] $state_point]
set state_record [spare_gate state_0_record_n NAND2x1 [list A [inverted $state(0)] B [inverted $active]] \
    $state_point]
set state_low [spare_gate state_low_idle NOR2x1 [list A $state_pair B $state_record] $state_point]
set address0 [literal $address(0) 1 $read_point]
set id_term [spare_gate read_reg_address0 NOR2x1 [list A [inverted $state(3)] B $address0] $read_point]
set hold_word_n [spare_gate address1_hold_n OR3x1 [list A [inverted $address(0)] B $hold_n] $read_point]
set hold_term [spare_gate read_reg_address1_hold NOR2x1 [list A [inverted $state(3)] B $hold_word_n] $read_point]
set read_id [spare_gate read_id AND3x1 [list A $address_high B $state_low C $id_term] $read_point]
set read_hold [spare_gate read_hold AND3x1 [list A $address_high B $state_low C $hold_term] $read_point]

# Arrival of the selects on placement estimates, for choosing the flip points
estimate_parasitics -placement
set select_arrival [dict create]
foreach net [list $read_id $read_hold] {
    set pin [get_pins [plain_name [driver $net]]/Y]
    dict set select_arrival [$net getName] [get_property $pin arrival_max]
}

# The word with the least margin takes its spare first.
set flips {}
set words [dict create 0 [list 0 1 $read_id] 1 [list 0 0 $read_id] 2 [list 1 0 $read_hold]]
while {[dict size $words] > 0} {
    set next ""
    dict for {bit entry} $words {
        lassign $entry word old select
        set point [flip_point $bit $word $old $select [dict get $select_arrival [$select getName]]]
        if {$next eq "" || [lindex $point 1] < [lindex $next 1 1]} {
            set next [list $bit $point]
        }
    }
    lassign $next bit point
    lassign [dict get $words $bit] word old select
    dict unset words $bit
    lassign $point pins margin type
    set pin [lindex $pins 0]
    set inputs [list A [$pin getNet] B $select]
    set flipped [spare_gate response_$bit $type $inputs [location [$pin getInst]]]
    lappend flips [list $bit [join [lmap iterm $pins {string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName]}] ", "] \
        [plain_name [$pin getNet]] [format %.1f $margin] $type]
    foreach iterm $pins {
        move_load $iterm $flipped
    }
}
foreach flip $flips {
    puts "metal: rsp_data\[[lindex $flip 0]\] flipped by [lindex $flip 4] at [lindex $flip 1], net [lindex $flip 2], estimated margin [lindex $flip 3] ps"
}

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------

# A patch net whose loads lie more than METAL_BUFFER_SPAN um from its
# driver drives a chain of spare buffers instead, the first beside the
# driver (unless the driver is a buffer itself) and one every
# METAL_BUFFER_SPAN um toward the far loads, the last of which drives them.
# The spares are x1 and x2 cells: a flip-flop's QN that drove a 95 um
# branch reached 413 ps of slew at SS against the 320 ps limit, and a BUFx2
# that drove 180 um reached 488 ps.
set span [expr {$::env(METAL_BUFFER_SPAN) * $dbu}]
foreach entry $used {
    set net [$block findNet [lindex $entry 2]]
    set from [location [driver $net]]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [distance [location [$iterm getInst]] $from] > $span} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    lassign $from x0 y0
    lassign [centre [lmap iterm $far {location [$iterm getInst]}]] x1 y1
    set stages [expr {max(1, int(ceil([distance $from [list $x1 $y1]] / double($span))))}]
    set buffered $net
    set first [expr {[string match BUFx* [cell_type [driver $net]]] && $stages > 1 ? 1 : 0}]
    for {set stage $first} {$stage < $stages} {incr stage} {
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
    error "metal: [llength $high] touched nets are wired above $::env(METAL_LAYERS): $high"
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
puts "metal: [llength $used] spares used, [dict size $touched] nets to route"
