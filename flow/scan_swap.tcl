# ==============================================================================
# scan_swap.tcl : DFFHQN flops become SDFH scan flops
# ==============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set swapped 0
set kept    0

# SDFH has SE and SI beside the pins of DFFHQN, so the database refuses a plain
# master swap: each flop is made anew under its own name and wiring. SE and SI
# are joined when the chains are stitched after placement.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        continue
    }

    # The two stages of every ske_sync instance stay plain flops, off the chains.
    if {[regexp {\.(first|second)_stage} [$inst getName]]} {
        incr kept
        continue
    }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}

puts "Scan swap: $swapped flops now SDFH, $kept synchronizer flops kept plain"
