# ==============================================================================
# metal_route.tcl : route the patch's nets with all other wiring held
# ==============================================================================

# A scratch session on the patched DEF. Every net outside the patch becomes
# a special net whose shapes are its old wires and vias, so that the router
# sees them as fixed metal and cannot push them aside. Only the patch's nets
# are routed, on METAL_LAYERS. The result is this session's DEF, from which
# the patch's wiring is taken into the patched DEF.

set platform_dir $::env(PLATFORM_DIR)
set result       $::env(RESULT_DIR)

set_thread_count $::env(NUM_CORES)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $result/patched.def

set block [ord::get_db_block]

set patch [dict create]
set file [open $result/patch_nets.txt]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    if {[$block findNet $line] eq "NULL"} {
        error "metal route: patch net $line is not in the DEF"
    }
    dict set patch $line 1
}
close $file

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set held   0
set shapes 0
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal route: $held nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------------------------
# Patch routing
# ------------------------------------------------------------------------------

lassign [split $::env(METAL_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose -congestion_report_file $result/patch_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $result/patch_route_drc.rpt -verbose 1

write_def $result/patch_routed.def
