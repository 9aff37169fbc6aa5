# ==============================================================================
# eco.tcl : saturation ECO of the correction registers
# ==============================================================================

source flow/setup.tcl
source flow/shift_mode.tcl

read_db $::env(BASE_DB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
set_wire_rc -clock -layer M5

set sdc constraints/$::env(SDC_SET)_func.sdc
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
read_shift_mode

set result $::env(RESULT_DIR)
set final  $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

set started [clock seconds]

proc elapsed {step} {
    puts [format "ECO %-16s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# The database keeps the DEF's escapes in names. They are dropped for matching
# and for the timer.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Corrections and their sources by name
set correction {^u_imbalance\.g_correction\[(\d+)\]\.u_correction\.}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp "${correction}(gain|phase)\\\[(\\d+)\\\]\\\$" $name -> copy word bit]} {
        set saturated($copy,$word,$bit) $inst
    } elseif {[regexp "${correction}u_(gain|phase)_divider\\.shifter\\\[11\\\]\\\$" $name -> copy word]} {
        set quotient_msb($copy,$word) $inst
    } elseif {[regexp "${correction}difference\\\[22\\\]\\\$" $name -> copy]} {
        set negative($copy,gain) $inst
    } elseif {[regexp "${correction}skew_cross\\\[27\\\]\\\$" $name -> copy]} {
        set negative($copy,phase) $inst
    } elseif {[regexp "${correction}total\\\[(\\d+)\\\]\\\$" $name -> copy bit]} {
        set total($copy,$bit) $inst
    } elseif {[regexp {^u_imbalance\.result_load\$} $name]} {
        set result_load $inst
    } elseif {[regexp {^u_reset\.u_smp_in_smp\.second_stage\$} $name]} {
        set reset_sync $inst
    }
}

set copies [lsort -unique [lmap key [array names saturated] {lindex [split $key ,] 0}]]
if {[llength $copies] != 2 || [array size saturated] != 48 || [array size quotient_msb] != 4
        || [array size negative] != 4 || [array size total] != 46
        || ![info exists result_load] || ![info exists reset_sync]} {
    error "ECO: registers not found as expected: [array size saturated] correction bits,\
        [array size quotient_msb] quotient MSBs, [array size negative] signs, [array size total] total bits"
}

# Registers of one copy or word, by bit
proc bits {name copy {word ""}} {
    upvar #0 $name registers
    set pattern [expr {$word eq "" ? "$copy,*" : "$copy,$word,*"}]
    set numbers [lsort -integer [lmap key [array names registers $pattern] {lindex [split $key ,] end}]]
    return [lmap bit $numbers {set registers([string map [list * $bit] $pattern])}]
}

# Every source is read at its QN, which holds the complement: the reset is high
# there, result_load, sign, quotient MSB and total bits are low.
proc inverted_output {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "ECO: [plain_name $inst] has no single QN output"
    }
    return [$iterm getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [location $inst] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest copy of a QN net of the same polarity, through buffers and inverter
# pairs
proc source_net {register point} {
    set net [inverted_output $register]
    lassign $point px py
    set queue [list [list $net 0]]
    set best $net
    set best_distance ""
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] current parity
        foreach iterm [$current getITerms] {
            if {$parity == 0 && [$iterm isOutputSignal]} {
                lassign [location [$iterm getInst]] dx dy
                set distance [expr {abs($dx - $px) + abs($dy - $py)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            } elseif {[$iterm isInputSignal]
                    && [regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName] -> kind]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
                }
            }
        }
    }
    lappend ::tapped [list [plain_name $register] [plain_name $net] [plain_name $best]]
    return $best
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set checks {setup_SS {slow max} hold_SS {slow min} setup_FF {fast max} hold_FF {fast min}}
set scenes {slow fast shift_slow shift_fast}

# Worst slack of the reported paths, to one pin or over every path group
proc worst_slack {scene delay {pin ""}} {
    set to [expr {$pin eq "" ? {} : [list -to $pin]}]
    with_output_to_variable text {
        report_checks {*}$to -scenes $scene -path_delay $delay -format end -group_path_count 1 -digits 1
    }
    set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    if {[llength $slacks] == 0} {
        error "ECO: no $delay path at $scene $pin"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc report_eco_timing {label} {
    global saturated checks scenes result slack_of
    foreach scene $scenes {
        foreach delay {max min} {
            set slack_of($label,design,$scene,$delay) [worst_slack $scene $delay]
        }
    }
    set file [open $result/timing_$label.rpt w]
    foreach key [lsort -dictionary [array names saturated]] {
        set pin [sta::find_pin [plain_name $saturated($key)]/D]
        dict for {check corner} $checks {
            lassign $corner scene delay
            set slack_of($label,$key,$check) [worst_slack $scene $delay $pin]
            with_output_to_variable text {report_checks -to $pin -scenes $scene -path_delay $delay -digits 1}
            puts $file $text
        }
    }
    close $file
}

# Release timing
read_spef $::env(BASE_SPEF)
report_eco_timing before
elapsed "timing before"

# ------------------------------------------------------------------------------
# Saturation logic
# ------------------------------------------------------------------------------

# A quotient with its MSB set now gives 12'h801 when negative and 12'h7ff
# otherwise. The old logic gave the negated quotient in the negative case,
# which differs from 12'h801 in every bit for some quotient, so all twelve bits
# of both words change. With
#   clear = result_load & negative & quotient[11]
#   limit = clear & ~rst & (total != 0)
# bits 0 and 11 become D | limit and bits 1 to 10 become D & ~clear. The reset
# and a zero total clear D in the old logic already, so clear needs neither.
global_route -start_incremental

# Places and wires before the edit
set old_place [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set old_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}
set old_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set old_wires [$net getName] [list [$wire getLength] [$wire length]]
    }
}

set added   {}
set tapped  {}
set drivers {}
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# New gate at its start point
proc add_gate {name master inputs point} {
    global block added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $output
    foreach pin {A B C D E} net $inputs {
        if {$net ne ""} {
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
    touch $output
    lappend added $inst
    return $output
}

# total == 0 as a tree of AND gates on the inverted total bits
proc zero_tree {name nets point} {
    set masters {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R 5 AND5x1_ASAP7_75t_R}
    set level 0
    while {[llength $nets] > 1} {
        set size [expr {int(ceil([llength $nets] / ceil([llength $nets] / 5.0)))}]
        set next {}
        for {set i 0} {$i < [llength $nets]} {incr i $size} {
            set group [lrange $nets $i [expr {$i + $size - 1}]]
            lappend next [add_gate ${name}_${level}_[expr {$i / $size}] [dict get $masters [llength $group]] $group $point]
        }
        set nets $next
        incr level
    }
    return [lindex $nets 0]
}

foreach copy $copies {
    set total_bits [bits total $copy]
    set total_zero [zero_tree eco_saturation_${copy}_total_zero \
        [lmap inst $total_bits {source_net $inst [location $inst]}] [centre $total_bits]]

    foreach word {gain phase} {
        set registers [bits saturated $copy $word]
        set point [centre $registers]
        set prefix eco_saturation_${copy}_$word

        set clear_n [add_gate ${prefix}_clear_n OR3x1_ASAP7_75t_R [list \
            [source_net $result_load $point] \
            [source_net $negative($copy,$word) $point] \
            [source_net $quotient_msb($copy,$word) $point]] $point]
        set limit [add_gate ${prefix}_limit NOR3x1_ASAP7_75t_R [list \
            $clear_n [source_net $reset_sync $point] $total_zero] $point]

        # Each D behind a gate of its own
        foreach register $registers {
            regexp {\[(\d+)\]\$[^$]*$} [plain_name $register] -> bit
            set d [$register findITerm D]
            set old_net [$d getNet]
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [list [plain_name $register] [plain_name [$iterm getInst]] [plain_name $old_net]]
                }
            }
            $d disconnect
            touch $old_net
            if {$bit == 0 || $bit == 11} {
                set new_net [add_gate ${prefix}_$bit OR2x2_ASAP7_75t_R [list $old_net $limit] [location $register]]
            } else {
                set new_net [add_gate ${prefix}_$bit AND2x2_ASAP7_75t_R [list $old_net $clear_n] [location $register]]
            }
            $d connect $new_net
        }
    }
}

# Gates left without loads are swept, and their drivers in turn. The old D
# nets keep their drivers as inputs of the new gates, so none is expected.
set swept {}
set queue [lmap entry $drivers {lindex $entry 1}]
while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            incr loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                incr loads [$load isInputSignal]
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    if {$loads > 0} {
        continue
    }
    lappend swept [plain_name $inst]
    foreach net $inputs {
        touch $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend queue [[$iterm getInst] getName]
            }
        }
    }
    odb::dbInst_destroy $inst
}

write_db $result/eco_netlist.odb
elapsed "netlist"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Fillers are cleared only around each new cell's start point, so that the
# rest of the fill keeps its names and places. The placer warns about the
# fillers left in place (DPL-0037); they are locked with the old cells.
set fill_x [expr {2 * $dbu}]
set fill_y [expr {round(0.81 * $dbu)}]
set windows [dict create]
foreach inst $added {
    lassign [$inst getLocation] x y
    set window [list [expr {$x - $fill_x}] [expr {$y - $fill_y}] [expr {$x + $fill_x}] [expr {$y + $fill_y}]]
    for {set bin [expr {($y - $fill_y) / $dbu}]} {$bin <= ($y + $fill_y) / $dbu} {incr bin} {
        dict lappend windows $bin $window
    }
}

set fill_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    dict set fill_before [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation]]
    set box [$inst getBBox]
    set bin [expr {[$box yMin] / $dbu}]
    if {![dict exists $windows $bin]} {
        continue
    }
    foreach window [dict get $windows $bin] {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# Old cells and the remaining fill are locked, so only the new cells move.
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
set old_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set old_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name status} $old_status {
    [$block findInst $name] setPlacementStatus $status
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

set moved {}
dict for {name place} $old_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved [plain_name $inst]
    }
}
if {[llength $moved] > 0} {
    error "ECO: [llength $moved] old cells moved: [lrange $moved 0 9]"
}
check_placement -verbose

write_db  $result/eco_place.odb
write_def $result/eco_place.def
elapsed "placement"

# ------------------------------------------------------------------------------
# Pin channels
# ------------------------------------------------------------------------------

# A wire of another net beside a pin, inside the pin's channel, lies in the
# end-of-line keep-out of the chip's wire on that pin. Each such net is routed
# anew, with the channel blocked beside the pin while it is routed.
source flow/abstract.tcl
set pins [pin_channels]
set channel_blockages {}
set cleared {}
dict for {name items} [channel_intruders $pins $::env(BASE_DEF)] {
    foreach item $pins {
        lassign $item pin layer_name shape channel supply
        if {$pin ne $name} {
            continue
        }
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set spacing [$layer getSpacing]
        lassign $shape px0 py0 px1 py1
        lassign $channel cx0 cy0 cx1 cy1
        if {[$layer getDirection] eq "VERTICAL"} {
            set sides [list [list $cx0 $cy0 [expr {$px0 - $spacing}] $cy1] [list [expr {$px1 + $spacing}] $cy0 $cx1 $cy1]]
        } else {
            set sides [list [list $cx0 $cy0 $cx1 [expr {$py0 - $spacing}]] [list $cx0 [expr {$py1 + $spacing}] $cx1 $cy1]]
        }
        # At the drawn width the router would space the pin's own wire from
        # the blockage as from wide metal, so it takes the width of one wire.
        foreach side $sides {
            set blockage [odb::dbObstruction_create $block $layer {*}$side]
            $blockage setEffectiveWidth [$layer getWidth]
            lappend channel_blockages $blockage
        }
    }
    foreach item $items {
        set net [$block findNet [lindex $item 1]]
        if {$net eq "NULL"} {
            error "ECO: net [lindex $item 1] in the channel of $name is not in the database"
        }
        touch $net
        lappend cleared "[plain_name $net] from $name"
    }
}
set cleared [lsort -unique $cleared]
puts "ECO: [llength $cleared] nets cleared from pin channels: [join $cleared {, }]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Touched nets are routed anew, the others keep their wires unless the router
# moves them aside.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

write_db $result/eco_global_route.odb
elapsed "global route"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $result/route_drc.rpt -verbose 1

foreach blockage $channel_blockages {
    odb::dbObstruction_destroy $blockage
}

write_db $result/eco_detailed_route.odb
elapsed "detailed route"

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
        error "ECO: $file holds lines that are no violations"
    }
    return $count
}

drt::check_drc -output_file $result/drc.rpt
set drc_violations [expr {[drc_violations $result/route_drc.rpt] + [drc_violations $result/drc.rpt]}]

# The technology LEF holds no antenna rules, so none is expected.
set antenna_violations [check_antennas -report_file $result/antenna.rpt]
if {$drc_violations > 0 || $antenna_violations > 0} {
    error "ECO: $drc_violations DRC and $antenna_violations antenna violations"
}

check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
write_def     $final/$design.def
write_verilog $final/$design.v
write_db      $final/$design.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef

report_eco_timing after
elapsed "timing after"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Fill before and after
set fill_after [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill_after [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set fill_removed 0
dict for {name place} $fill_before {
    if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $place} {
        incr fill_removed
    }
}
set fill_added 0
dict for {name place} $fill_after {
    if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $place} {
        incr fill_added
    }
}

# Wires moved beside the touched nets
set neighbours {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length]]}]
    set was [expr {[dict exists $old_wires $name] ? [dict get $old_wires $name] : ""}]
    if {![dict exists $touched $name] && $now ne $was} {
        lappend neighbours [plain_name $net]
    }
}

# Report
set file [open $result/eco_figures.rpt w]
puts $file [format "%-30s %6d" "cells added" [llength $added]]
puts $file [format "%-30s %6d" "cells removed" [llength $swept]]
puts $file [format "%-30s %6d" "old cells moved" [llength $moved]]
puts $file [format "%-30s %6d" "fillers removed" $fill_removed]
puts $file [format "%-30s %6d" "fillers added" $fill_added]
puts $file [format "%-30s %6d" "nets rerouted" [dict size $touched]]
puts $file [format "%-30s %6d" "other nets with moved wires" [llength $neighbours]]
puts $file [format "%-30s %6d" "DRC violations" $drc_violations]
puts $file [format "%-30s %6d" "antenna violations" $antenna_violations]

puts $file "\nWorst slack of the design (ps)"
puts $file [format "%-12s %13s %13s" "" setup hold]
puts $file [format "%-12s %6s %6s %6s %6s" scene before after before after]
foreach scene $scenes {
    set row {}
    foreach delay {max min} {
        lappend row $slack_of(before,design,$scene,$delay) $slack_of(after,design,$scene,$delay)
    }
    puts $file [format "%-12s %6s %6s %6s %6s" $scene {*}$row]
}

puts $file "\nSlack at the changed registers' D pins (ps)"
puts $file [format "%-60s %13s %13s %13s %13s" "" {*}[dict keys $checks]]
puts $file [format "%-60s %13s %13s %13s %13s" register {*}[lrepeat 4 " before  after"]]
foreach key [lsort -dictionary [array names saturated]] {
    set row {}
    foreach check [dict keys $checks] {
        lappend row [format "%6s %6s" $slack_of(before,$key,$check) $slack_of(after,$key,$check)]
    }
    puts $file [format "%-60s %13s %13s %13s %13s" [plain_name $saturated($key)] {*}$row]
}
set row {}
foreach check [dict keys $checks] {
    set worst {}
    foreach label {before after} {
        lappend worst [tcl::mathfunc::min {*}[lmap key [array names saturated] {set slack_of($label,$key,$check)}]]
    }
    lappend row [format "%6s %6s" {*}$worst]
}
puts $file [format "%-60s %13s %13s %13s %13s" worst {*}$row]

puts $file "\nCells added"
foreach inst $added {
    puts $file [format "  %-36s %-20s %s" [plain_name $inst] [[$inst getMaster] getName] [$inst getLocation]]
}
puts $file "\nD pins moved behind the new gates (register, old driver, old net)"
foreach entry $drivers {
    puts $file [format "  %-60s %-12s %s" {*}$entry]
}
puts $file "\nSources tapped (register, QN net, net tapped)"
foreach entry [lsort -unique $tapped] {
    puts $file [format "  %-60s %-12s %s" {*}$entry]
}
puts $file "\nCells removed: $swept"
puts $file "\nNets cleared from pin channels: $cleared"
puts $file "\nNets rerouted: [lsort -dictionary [lmap net [dict values $touched] {plain_name $net}]]"
puts $file "\nOther nets with moved wires: [lsort -dictionary $neighbours]"
close $file

set file [open $result/eco_figures.rpt]
puts [read $file]
close $file

elapsed "done"
