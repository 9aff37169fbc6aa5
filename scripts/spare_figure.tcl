# ==============================================================================
# spare_figure.tcl : spare cell groups, ties and reach
# ==============================================================================

# Run as: openroad -exit -no_init scripts/spare_figure.tcl with SKE_DEF set to
# a placed or final DEF with spare groups (flow/spare.tcl), before or after a
# metal-only change. Prints FIGURE, USED and PASS/FAIL lines and ends with
# "N passed, N failed"; exits 1 on any failure.
# SPARE_DISTANCE_LIMIT overrides the largest allowed distance of a cell from
# its nearest group (um).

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

# A metal-only change finds its gates within gate_radius of the registers it
# changes, and the 1.1 saturation ECO needed gate_minimum gates per
# polarization.
set gate_radius    40.0
set gate_minimum   34
set distance_limit 40.0
if {[info exists ::env(SPARE_DISTANCE_LIMIT)]} {
    set distance_limit $::env(SPARE_DISTANCE_LIMIT)
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {![info exists ::env(SKE_DEF)] || ![file readable $::env(SKE_DEF)]} {
    judge spare_def 0 "no readable DEF in SKE_DEF"
    finish
}

if {![info exists ::env(PLATFORM_DIR)]} {
    judge spare_platform 0 "PLATFORM_DIR is not set"
    finish
}
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SKE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clean_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc cell_type {inst} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Group list
# ------------------------------------------------------------------------------

# The cells of a group are read from the placement script itself, so that the
# check follows any change to the group.
set spare_script [file normalize [file join [file dirname [info script]] .. flow spare.tcl]]
set spare_group {}
if {[file readable $spare_script]} {
    set handle [open $spare_script]
    set text [read $handle]
    close $handle
    if {[regexp {\nset spare_group\s+\{([^\}]*)\}} $text -> body] && [string is list $body]} {
        set spare_group [string trim $body]
    }
}
set group_parsed [expr {[llength $spare_group] > 0
    && [llength [lsearch -all -regexp $spare_group {^[A-Z][A-Za-z0-9]*$}]] == [llength $spare_group]
    && [llength [lsearch -all -glob $spare_group TIELO*]] == 1}]
judge spare_group_list $group_parsed \
    [expr {$group_parsed ? "[llength $spare_group] cells a group in $spare_script"
        : "no group list (spare_group with one TIELO) parsed from $spare_script"}]

# Instance names as flow/spare.tcl gives them, by name
proc expected_cells {group cells} {
    set expected [dict create]
    set index 0
    foreach cell $cells {
        if {[string match TIELO* $cell]} {
            dict set expected ${group}_tie $cell
        } else {
            dict set expected [format %s_%02d_%s $group $index [string tolower $cell]] $cell
        }
        incr index
    }
    return $expected
}

# ------------------------------------------------------------------------------
# Spare cells by group
# ------------------------------------------------------------------------------

set stray {}
array set members {}
foreach inst [$block getInsts] {
    set name [clean_name $inst]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^(spare_\d+)_(tie|\d+_[a-z0-9]+)$} $name -> group]} {
        lappend members($group) $inst
    } else {
        lappend stray $name
    }
}
set groups [lsort [array names members]]

set cell_count 0
set type_count [dict create]
foreach group $groups {
    foreach inst $members($group) {
        dict incr type_count [cell_type $inst]
        incr cell_count
    }
}
puts "FIGURE spare_groups [llength $groups]"
puts "FIGURE spare_cells $cell_count"
foreach type [lsort [dict keys $type_count]] {
    puts "FIGURE spare_cells_$type [dict get $type_count $type]"
}

set incomplete {}
foreach group [expr {$group_parsed ? $groups : {}}] {
    set found [dict create]
    foreach inst $members($group) {
        dict set found [clean_name $inst] [cell_type $inst]
    }
    set expected [expected_cells $group $spare_group]
    set faults {}
    dict for {name cell} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$name missing"
        } elseif {[dict get $found $name] ne $cell} {
            lappend faults "$name is [dict get $found $name]"
        }
    }
    dict for {name cell} $found {
        if {![dict exists $expected $name]} {
            lappend faults "$name extra"
        }
    }
    if {[llength $faults] > 0} {
        lappend incomplete "$group: [join [lrange $faults 0 2] {, }]"
    }
}
judge spare_groups [expr {[llength $groups] > 0}] "[llength $groups] groups (at least 1)"
if {$group_parsed} {
    judge spare_group_cells [expr {[llength $groups] > 0 && [llength $incomplete] == 0 && [llength $stray] == 0}] \
        "[expr {[llength $groups] - [llength $incomplete]}] of [llength $groups] groups hold the cells of\
        flow/spare.tcl, [llength $stray] stray spare cells [join [lrange [concat $incomplete $stray] 0 3] {; }]"
} else {
    judge spare_group_cells 0 "no group list to compare [llength $groups] groups with"
}

# ------------------------------------------------------------------------------
# Used and free spares
# ------------------------------------------------------------------------------

# A spare is used when its output drives a net of a metal-only change, which
# flow/metal.tcl names metal_*. Every other spare is free.
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_used {inst} {
    set iterm [output_term $inst]
    return [expr {$iterm ne "" && [$iterm getNet] ne "NULL" && [string match metal_* [clean_name [$iterm getNet]]]}]
}

set used {}
set free {}
set used_count [dict create]
set free_count [dict create]
foreach group $groups {
    dict set used_count $group 0
    dict set free_count $group 0
    foreach inst $members($group) {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            continue
        }
        if {[is_used $inst]} {
            lappend used $inst
            dict incr used_count $group
            dict incr used_count [cell_type $inst]
        } else {
            lappend free $inst
            dict incr free_count $group
            dict incr free_count [cell_type $inst]
        }
    }
}
puts "FIGURE spare_cells_used [llength $used]"
puts "FIGURE spare_cells_free [llength $free]"
foreach type [lsort [dict keys $type_count]] {
    if {![string match TIELO* $type]} {
        puts "FIGURE spare_cells_used_$type [expr {[dict exists $used_count $type] ? [dict get $used_count $type] : 0}]"
        puts "FIGURE spare_cells_free_$type [expr {[dict exists $free_count $type] ? [dict get $free_count $type] : 0}]"
    }
}
foreach group $groups {
    puts "FIGURE ${group}_used_free [dict get $used_count $group] [dict get $free_count $group]"
}
foreach inst $used {
    puts [format "USED %-24s %-10s %s" [clean_name $inst] [cell_type $inst] [clean_name [[output_term $inst] getNet]]]
}

# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------

# The instances that drive an input's net
proc drivers {iterm} {
    set net [$iterm getNet]
    set found {}
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend found [$term getInst]
            }
        }
    }
    return $found
}

proc signal_terms {inst} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }]
}

# Every input of a free spare counts, the flip-flop's CLK (USE CLOCK)
# included.
set inputs 0
set untied {}
set outputs 0
set driving {}
set tie_faults {}
foreach group $groups {
    set tie [$block findInst ${group}_tie]
    set tie_net [$block findNet ${group}_lo]
    set tied [expr {$tie ne "NULL" && [string match TIELO* [[$tie getMaster] getName]]}]
    set faults {}
    if {!$tied} {
        lappend faults "no TIELO"
    }
    if {$tie_net eq "NULL"} {
        lappend faults "no net ${group}_lo"
    } else {
        foreach iterm [$tie_net getITerms] {
            if {![string match ${group}_* [clean_name [$iterm getInst]]]} {
                lappend faults "reaches [clean_name [$iterm getInst]]"
            }
        }
        if {[llength [$tie_net getBTerms]] > 0} {
            lappend faults "reaches a port"
        }
    }
    if {[llength $faults] > 0} {
        lappend tie_faults "$group: [join $faults {, }]"
    }
    set group_tied($group) $tied
}
foreach inst $free {
    regexp {^(spare_\d+)_} [clean_name $inst] -> group
    foreach iterm [signal_terms $inst] {
        set mterm [$iterm getMTerm]
        set pin "[clean_name $inst]/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {!$group_tied($group) || [lmap driver [drivers $iterm] {clean_name $driver}] ne [list ${group}_tie]} {
                lappend untied $pin
            }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend driving "$pin on [clean_name $net]"
            }
        }
    }
}
judge spare_inputs_tied [expr {$inputs > 0 && [llength $untied] == 0}] \
    "[expr {$inputs - [llength $untied]}] of $inputs free spare inputs on their group's TIELO\
    [join [lrange $untied 0 3]]"
judge spare_outputs_open [expr {$outputs > 0 && [llength $driving] == 0}] \
    "[expr {$outputs - [llength $driving]}] of $outputs free spare gate and flip-flop outputs open\
    [join [lrange $driving 0 3] {; }]"
judge spare_tie_nets [expr {[llength $groups] > 0 && [llength $tie_faults] == 0}] \
    "[expr {[llength $groups] - [llength $tie_faults]}] of [llength $groups] tie nets hold their own\
    group's pins alone [join [lrange $tie_faults 0 3] {; }]"

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

# A used input may stay on its group's tie only where 0 does not control the
# gate, and an AOI22 pair only as a whole. Every other input, the
# flip-flop's CLK and D included, must leave the tie.
set tie_allowed [dict create OR3x1 {A B C} NOR2x1 {A B} XOR2x2 {A B} AOI22x1 {{A1 A2} {B1 B2}}]

set used_inputs 0
set used_faults {}
set unloaded {}
foreach inst $used {
    regexp {^(spare_\d+)_} [clean_name $inst] -> group
    set type [cell_type $inst]
    set on_tie {}
    set signals 0
    foreach iterm [signal_terms $inst] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        incr used_inputs
        set name [[$iterm getMTerm] getName]
        set source [drivers $iterm]
        if {[lmap driver $source {clean_name $driver}] eq [list ${group}_tie]} {
            lappend on_tie $name
        } elseif {[llength $source] != 1} {
            lappend used_faults "[clean_name $inst]/$name has [llength $source] drivers"
        } elseif {[string match TIE* [[[lindex $source 0] getMaster] getName]]} {
            lappend used_faults "[clean_name $inst]/$name on [clean_name [lindex $source 0]]"
        } else {
            incr signals
        }
    }
    set allowed {}
    if {[dict exists $tie_allowed $type]} {
        foreach pins [dict get $tie_allowed $type] {
            if {[llength [lmap pin $pins {expr {$pin in $on_tie ? [continue] : $pin}}]] == 0} {
                lappend allowed {*}$pins
            }
        }
    }
    foreach pin $on_tie {
        if {$pin ni $allowed} {
            lappend used_faults "[clean_name $inst]/$pin on the tie ($type)"
        }
    }
    if {$signals == 0} {
        lappend used_faults "[clean_name $inst] has no input off the tie"
    }

    set net [[output_term $inst] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        lappend unloaded "[clean_name $inst] on [clean_name $net]"
    }
}
judge spare_used_inputs [expr {[llength $used_faults] == 0}] \
    "[llength $used] used spares with $used_inputs inputs, [llength $used_faults] input faults\
    [join [lrange $used_faults 0 3] {; }]"
judge spare_used_outputs [expr {[llength $unloaded] == 0}] \
    "[expr {[llength $used] - [llength $unloaded]}] of [llength $used] used spare outputs drive a load\
    [join [lrange $unloaded 0 3] {; }]"

# ------------------------------------------------------------------------------
# Spare gates at the correction registers
# ------------------------------------------------------------------------------

# Copy 0 drives GAIN_X and PHASE_X, copy 1 GAIN_Y and PHASE_Y
# (rtl/ske_imbalance.sv, imbalance[24*p +: 24]).
set correction {^u_imbalance\.g_correction\[(\d+)\]\.u_correction\.(gain|phase)\[(\d+)\]\$}
array set registers {}
set register_count [dict create 0 0 1 0]
foreach inst [$block getInsts] {
    if {[regexp $correction [clean_name $inst] -> copy word bit] && $copy in {0 1}} {
        set registers($copy,$word,$bit) $inst
        dict incr register_count $copy
    }
}

# Used gates are taken, so only the free ones count.
set gates {}
foreach inst $free {
    if {![regexp {^DFF} [cell_type $inst]]} {
        lappend gates $inst
    }
}

foreach {copy polarization} {0 x 1 y} {
    set found [array names registers $copy,*]
    set complete [expr {[dict get $register_count $copy] == 24 && [llength $found] == 24
        && [llength [array names registers $copy,gain,*]] == 12}]
    puts "FIGURE registers_$polarization [dict get $register_count $copy]"
    judge registers_$polarization $complete \
        "[dict get $register_count $copy] gain and phase registers of g_correction\[$copy\] (exactly 24)"
    if {!$complete} {
        judge spare_gates_$polarization 0 "no register centroid to measure from"
        continue
    }
    set x 0.0
    set y 0.0
    foreach key $found {
        lassign [centre $registers($key)] cx cy
        set x [expr {$x + $cx / 24.0}]
        set y [expr {$y + $cy / 24.0}]
    }
    set near 0
    foreach inst $gates {
        lassign [centre $inst] cx cy
        if {hypot($cx - $x, $cy - $y) <= $gate_radius * $dbu} {
            incr near
        }
    }
    puts [format "FIGURE register_centroid_%s %.3f %.3f" $polarization [um $x] [um $y]]
    puts "FIGURE spare_gates_$polarization $near"
    judge spare_gates_$polarization [expr {$near >= $gate_minimum}] \
        [format "%d free spare gates within %.0f um of (%.3f, %.3f) (at least %d)" \
            $near $gate_radius [um $x] [um $y] $gate_minimum]
}

# ------------------------------------------------------------------------------
# Distance to the nearest group
# ------------------------------------------------------------------------------

set centres {}
foreach group $groups {
    set boxes [lmap inst $members($group) {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

set farthest -1.0
set farthest_cell ""
set measured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
            || [string match spare_* [clean_name $inst]] || ![$inst isPlaced]} {
        continue
    }
    lassign [centre $inst] cx cy
    set nearest ""
    foreach {gx gy} $centres {
        set distance [expr {hypot($cx - $gx, $cy - $gy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    incr measured
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [clean_name $inst]
        set farthest_at [list [um $cx] [um $cy]]
    }
}
if {[llength $centres] == 0 || $measured == 0} {
    judge spare_distance 0 "no group centre or no placed cell to measure"
} else {
    set farthest [um $farthest]
    puts [format "FIGURE spare_distance_um %.3f" $farthest]
    judge spare_distance [expr {$farthest <= $distance_limit}] \
        [format "%d cells, farthest %.3f um from a group centre, %s at (%.3f, %.3f) (at most %s um)" \
            $measured $farthest $farthest_cell {*}$farthest_at $distance_limit]
}

finish
