# ==============================================================================
# setup.tcl : libraries, corners and wire models for every stage
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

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
# Timing views at the slow and fast corners
# ------------------------------------------------------------------------------

define_corners slow fast

foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
        foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty -corner $corner $file
            lappend corner_libs($corner) $file
        }
    }

    # The fakeram macros have one typical view, used at both corners.
    foreach macro $::env(MACRO_NAMES) {
        read_liberty -corner $corner $lib_dir/$macro.lib
        lappend corner_libs($corner) $lib_dir/$macro.lib
    }
}

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
