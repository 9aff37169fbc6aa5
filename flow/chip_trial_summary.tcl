# ==============================================================================
# chip_trial_summary.tcl : verdict of one chip trial run
# ==============================================================================

lassign $argv folder lef timeout
set lines  {}
set failed 0

proc item {ok name text} {
    lappend ::lines [format "%s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failed
    }
}

proc slurp {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# ------------------------------------------------------------------------------
# Router session
# ------------------------------------------------------------------------------

if {[file exists $folder/exit]} {
    lassign [slurp $folder/exit] status milliseconds
} else {
    lassign {missing 0} status milliseconds
}
set seconds [format %.1f [expr {$milliseconds / 1000.0}]]
switch -- $status {
    0       { item 1 run "router session ended normally after $seconds s" }
    124     { item 0 run "router session timed out after $timeout s" }
    missing { item 0 run "no exit status in $folder" }
    default { item 0 run "router session exited with status $status after $seconds s" }
}

# Every warning or error of the router counts, those of pin access (such as
# DRT-0073 and DRT-0074) above all.
set log [expr {[file exists $folder/chip_trial.log] ? [slurp $folder/chip_trial.log] : ""}]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) DRT-[0-9]+\].*$} $log]
set counts {}
foreach message $messages {
    regexp {DRT-[0-9]+} $message id
    dict incr counts $id
}
set text "[llength $messages] router warnings or errors"
if {[llength $messages]} {
    append text " ([join [lmap {id count} $counts { string cat "$id x$count" }] {, }]),\
        first: [string range [lindex $messages 0] 0 119]"
}
item [expr {![llength $messages]}] messages $text

# ------------------------------------------------------------------------------
# Queries on the routed chip
# ------------------------------------------------------------------------------

if {[file exists $folder/chip_trial.rpt]} {
    foreach line [split [string trim [slurp $folder/chip_trial.rpt]] "\n"] {
        if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
            lappend lines $line
            if {$verdict eq "FAIL"} {
                incr failed
            }
        }
    }
} else {
    item 0 report "no chip_trial.rpt, the session ended before its checks"
}

lappend lines "chip-trial [expr {$failed ? "FAIL" : "PASS"}]: $failed items failed, $lef, $seconds s"
set stream [open $folder/summary.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
