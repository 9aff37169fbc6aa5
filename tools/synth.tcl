# ==============================================================================
# synth.tcl : gatesyn synthesis of merbabu_ske
# ==============================================================================

set top        $::env(DESIGN_NAME)
set result_dir $::env(RESULT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the fakeram views, in ns and pF,
# come last.
foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        read_liberty $file
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set_flatten_separator .
set_design_rules -same_polarity

# Registers keep their names and are neither joined nor dropped when constant,
# so that the RTL sign-off check can pair them with the netlist.
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design

# Before synthesis the only leaf cells are those that the wrappers instantiate
# (clock gates, clock multiplexers, memories). They stay as written, also a
# clock gate whose enable is constant.
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell ref_name] ne "register"} {
        set_dont_touch $cell
    }
}

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir constraints constraints/$::env(SDC_SET)_func.sdc

# Synthesis aims 5% beyond the layout's late derate, because its estimate of
# the lanes' and accumulators' adder trees ran short of the placed timing.
# Over three placement seeds, the mean TNS after placement and design repair
# was -347 ps without it and -81 ps with it.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

# The inner stages only guide the equivalence check and leave the netlist as
# it is.
synthesize -stages $result_dir/stages

write_netlist $result_dir/$top.v

report_results                  > $result_dir/results.rpt
report_design_area              > $result_dir/area.rpt
report_cell_usage               > $result_dir/cell_usage.rpt
report_checks -path_count 20    > $result_dir/checks.rpt
report_wns                      > $result_dir/wns.rpt
