# ==============================================================================
# checks.tcl : constraint, macro and supply checks of a layout
# ==============================================================================

source flow/setup.tcl

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# A warning while reading means an object that matches nothing or a command
# that does nothing.
set sdc constraints/$::env(SDC_SET)_$::env(CHECK_MODE).sdc
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$sdc: $line"
    }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

tee -variable setup_log {check_setup -verbose}
foreach line [split [string trim $setup_log] \n] {
    if {[string trim $line] ne ""} {
        fail "check_setup ($::env(CHECK_MODE)): $line"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 24} {
    fail "[expr {[llength $boxes] / 2}] macros found, 12 expected"
}

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    error "[llength $failures] checks failed on $::env(CHECK_DB) ($::env(CHECK_MODE))"
}
puts "Checks passed on $::env(CHECK_DB) ($::env(CHECK_MODE))"
