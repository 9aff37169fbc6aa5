# ==============================================================================
# chip_trial.tcl : two abstracts routed on a trial chip
# ==============================================================================

source flow/chip_trial_shapes.tcl

set platform_dir $::env(PLATFORM_DIR)
set result       $::env(CHIP_TRIAL_DIR)

set_thread_count $::env(CHIP_TRIAL_THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef     $::env(CHIP_TRIAL_LEF)
read_liberty $::env(CHIP_TRIAL_LIB)
read_verilog $::env(CHIP_TRIAL_NETLIST)
link_design  chip_trial

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster merbabu_ske]
set width  [$master getWidth]
set height [$master getHeight]

# Origins go on the 48 nm grid of the M4 and M5 tracks. With the kit's 12 nm
# track offset this also holds the mirrored pins of an MY copy on the tracks.
proc on_grid {value} {
    set grid [dbu 0.048]
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Keep-outs of the integration notes, section 8. The north channel stands in
# for the gap to the front-end and holds only the bus wires to the chip pins
# above it.
set pin_keepout   [on_grid [dbu 2.0]]
set edge_keepout  [dbu 0.54]
set north_channel [on_grid [dbu 2.0]]

set r0_x  $pin_keepout
set my_x  [on_grid [expr {$r0_x + $width + 2 * $edge_keepout}]]
set row_y $pin_keepout
set die_x [expr {$my_x + $width + $pin_keepout}]
set die_y [expr {$row_y + $height + $north_channel}]

$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $platform_dir/openRoad/make_tracks.tcl

foreach {name x orient left right} [list \
        u_r0 $r0_x R0 $pin_keepout $edge_keepout \
        u_my $my_x MY $edge_keepout $pin_keepout] {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $left $pin_keepout $right $north_channel
}

# ------------------------------------------------------------------------------
# Chip pins
# ------------------------------------------------------------------------------

# Each chip pin faces the first instance pin of its net across the keep-out,
# on the same layer and track, at the die edge. A net shared by both
# instances takes the R0 pin.
foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    set iterm  [lindex $iterms 0]
    foreach candidate $iterms {
        if {[[$candidate getInst] getName] eq "u_r0"} {
            set iterm $candidate
        }
    }
    set shape  [lindex [iterm_shapes $iterm] 0]
    lassign $shape layer xlo ylo xhi yhi
    set dx [expr {$xhi - $xlo}]
    set dy [expr {$yhi - $ylo}]
    switch [pin_edge [$iterm getInst] $shape] {
        N { set box [list $xlo [expr {$die_y - $dy}] $xhi $die_y] }
        S { set box [list $xlo 0 $xhi $dy] }
        W { set box [list 0 $ylo $dx $yhi] }
        E { set box [list [expr {$die_x - $dx}] $ylo $die_x $yhi] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The chip lands on the M9 straps from the Pad layer above, at the rows of the
# 50 um landing grid of the integration notes, section 6. The abstract blocks
# M8 over the whole block, so ties on M8 would lie outside the blocks and
# reach the straps on M9 across the block edge, which the 1.0 abstract blocks
# as well. From above, every strap that an abstract leaves open is reached.
set pad_layer    [$tech findLayer Pad]
set strap_layer  [$tech findLayer M9]
set stripe_width [dbu 2.0]
set stripe_gap   [dbu 2.0]
set cut_size     [dbu 0.032]
set cut_space    [dbu 0.078]

set landing_rows {}
for {set y [dbu 25.0]} {$y < $height} {incr y [dbu 50.0]} {
    lappend landing_rows [expr {$row_y + $y}]
}

set via_params [odb::dbViaParams]
$via_params setBottomLayer $strap_layer
$via_params setCutLayer    [$tech findLayer V9]
$via_params setTopLayer    $pad_layer
$via_params setXCutSize    $cut_size
$via_params setYCutSize    $cut_size
$via_params setXCutSpacing $cut_space
$via_params setYCutSpacing $cut_space

foreach {net_name side} {VDD -1 VSS 1} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]

    foreach y $landing_rows {
        set ylo [expr {$y + $side * ($stripe_gap / 2) - ($side < 0 ? $stripe_width : 0)}]
        set yhi [expr {$ylo + $stripe_width}]
        odb::dbSBox_create $swire $pad_layer 0 $ylo $die_x $yhi STRIPE
        odb::dbBox_create $bpin $pad_layer 0 $ylo $stripe_width $yhi

        foreach iterm [$net getITerms] {
            foreach strap [iterm_shapes $iterm] {
                lassign $strap layer sxlo sylo sxhi syhi
                if {$layer ne "M9" || $sylo > $ylo || $syhi < $yhi} {
                    continue
                }
                set columns [expr {($sxhi - $sxlo + $cut_space) / ($cut_size + $cut_space)}]
                set rows    [expr {($stripe_width + $cut_space) / ($cut_size + $cut_space)}]
                set name    pad_m9_${columns}x${rows}
                if {[set via [$block findVia $name]] eq "NULL"} {
                    set via [odb::dbVia_create $block $name]
                    $via_params setNumCutCols $columns
                    $via_params setNumCutRows $rows
                    $via setViaGenerateRule [$tech findViaGenerateRule Pad_M9]
                    $via setViaParams $via_params
                }
                set x [expr {($sxlo + $sxhi) / 2}]
                odb::dbSBox_create $swire $via $x [expr {($ylo + $yhi) / 2}] STRIPE
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

write_def $result/floorplan.def

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7

puts "chip_trial: pin access"
pin_access -verbose 1

puts "chip_trial: global route"
global_route -congestion_report_file $result/congestion.rpt -verbose

puts "chip_trial: detailed route"
detailed_route -output_drc $result/route_drc.rpt -verbose 1

write_def $result/chip_trial.def
write_db  $result/chip_trial.odb

source flow/chip_trial_check.tcl
