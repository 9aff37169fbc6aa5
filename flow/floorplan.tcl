# ==============================================================================
# floorplan.tcl : outline, macros, rows, pins and power grid
# ==============================================================================

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc constraints/$::env(SDC_SET)_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Every DFFHQN is counted at the area of its SDFH twin, which it becomes after
# the floorplan. The few synchronizer flops that stay plain are counted too.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set width     [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set rows      [expr {int(round($width * $::env(CORE_ASPECT_RATIO) / $row_height))}]
set sites     [expr {int(round($width / $site_width))}]

# A grade that keeps another layout's outline gives its core in rows and
# sites, and the utilization then follows from its netlist.
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
    set rows  $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
    puts [format "Outline kept: utilization %.1f%% at the floorplan" \
        [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]
}

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %d rows x %d sites" \
    $cell_area $macro_area $rows $sites]

set margin  $::env(CORE_MARGIN)
set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -core_area [list $margin $margin $core_x1 $core_y1] \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]

source $platform_dir/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]

puts [format "Core %.3f x %.3f um at (%.3f %.3f), die %.3f x %.3f um" \
    $core_w $core_h $core_x $core_y \
    [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro origins go on a 48 nm grid, which puts their M4 pins on the M4 tracks
# (and on the M5 tracks when turned) since the die starts at 0.
proc snap {value} {
    set grid $::env(MACRO_GRID)
    return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "$count instances of $master_name as $pattern expected, [llength $found] found"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
}

# Capture row, under the input band: three facing pairs, slice 0 at the west.
# Set A (even rows) is mirrored so that its pins face east into the pair's
# channel, set B (odd rows) is not, so that its pins face west. The outer
# pairs meet the core edge.
set capture    [macros_of fakeram7_64x256 u_capture.g_slice* 6]
set capture_w  [microns [[[lindex $capture 0] getMaster] getWidth]]
set capture_h  [microns [[[lindex $capture 0] getMaster] getHeight]]
set capture_y  [snap [expr {$core_y + $core_h - $::env(INPUT_BAND) - $capture_h}]]
set pair_w     [expr {$core_w / 3.0}]
set channel_w  [expr {$pair_w - 2 * $capture_w - 2 * $::env(MACRO_PIN_HALO)}]

# Pairs meet back to back at their boundaries. Only a macro's y decides
# whether its side pins meet the tracks, so x stays where the edges fall.
set boundary [list $core_x [snap [expr {$core_x + $pair_w}]] \
    [snap [expr {$core_x + 2 * $pair_w}]] [expr {$core_x + $core_w}]]

foreach inst $capture {
    regexp {g_slice\[([0-9]+)\]\.u_sram_(even|odd)} [string map {\\ {}} [$inst getName]] -> slice rows
    if {$rows eq "even"} {
        place $inst [lindex $boundary $slice] $capture_y MY
    } else {
        place $inst [expr {[lindex $boundary $slice+1] - $capture_w}] $capture_y R0
    }
}

puts [format "Capture row at y %.3f um, channels %.3f um wide" $capture_y $channel_w]

# Reference macros at the south edge, one under each tributary column (XI, XQ,
# YI, YQ from the west), unturned so that their M4 pins face west into the
# column. Turned by 270 degrees their pins would face the lanes directly, but
# each pin's via then lands next to the macro's own supply bars and shorts.
set reference [macros_of fakeram_256x64 u_bank.g_reference* 4]
set column_w  [expr {$core_w / 4.0}]
foreach inst $reference {
    regexp {g_reference\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> column
    set reference_w [microns [[$inst getMaster] getWidth]]
    set x [snap [expr {$core_x + ($column + 0.5) * $column_w - $reference_w / 2}]]
    place $inst $x $core_y R0
}

# Score macro at the centre of the bank band, between the capture row and the
# reference macros.
set score   [lindex [macros_of fakeram7_128x64 u_refine.u_sram_score.* 1] 0]
set table_w [microns [[$score getMaster] getWidth]]
set table_h [microns [[$score getMaster] getHeight]]
set x [snap [expr {$core_x + $core_w / 2 - $table_w / 2}]]
set y [snap [expr {($core_y + $capture_y) / 2 - $table_h / 2}]]
place $score $x $y R0

# Tap-table macro in the bank band below pair 2, against the east core edge so
# that the mouth of the pair's channel stays open. Its pins face west.
set taps [lindex [macros_of fakeram7_128x64 u_coefgen.u_tap_table.* 1] 0]
set x [expr {$core_x + $core_w - $table_w}]
set y [snap [expr {$capture_y - 2 * $::env(MACRO_PIN_HALO) - $table_h}]]
place $taps $x $y R0

foreach inst [concat $capture $reference [list $score $taps]] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Halos, rows and taps
# ------------------------------------------------------------------------------

# The fakeram pins lie on the left edge of the master. An upright macro gets
# a wider halo on its side edges than on its top and bottom, and its far side
# meets another macro or the core edge. A turned macro gets the wide halo all
# round, so that it reads alike in the macro's frame and in the die's.
set pin_halo  [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set edge_halo [expr {round($::env(MACRO_EDGE_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] in {R0 MY}} {
        odb::dbBox_create $inst $pin_halo $edge_halo $pin_halo $edge_halo
    } else {
        odb::dbBox_create $inst $pin_halo $pin_halo $pin_halo $pin_halo
    }
}

tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -distance $::env(TAP_DISTANCE)

# ------------------------------------------------------------------------------
# Pins and power grid
# ------------------------------------------------------------------------------

source flow/pins.tcl
source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(RESULT_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULT_DIR)/$::env(DESIGN_NAME).def
