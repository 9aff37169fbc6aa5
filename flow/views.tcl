# ==============================================================================
# views.tcl : abstract, timing model and constraints at one corner
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set design       $::env(DESIGN_NAME)
set corner       $::env(VIEW_CORNER)
set kit_corner   [dict get {slow SS fast FF} $corner]

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views of one corner
# ------------------------------------------------------------------------------

# Only this corner's libraries are read. With both loaded, the fast model
# takes some slow figures, such as the minimum period.
define_corners $corner

foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        read_liberty $file
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

read_db   $::env(FINAL_DIR)/$design.odb
read_spef $::env(FINAL_DIR)/$design.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -scene $corner -library_name ${design}_$kit_corner $::env(VIEW_LIB)
}

# Every layer from M1 to M9 carries signal wires or the supply mesh, so each
# one is blocked over the whole block.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    write_sdc $::env(VIEW_CONSTRAINTS)
}
