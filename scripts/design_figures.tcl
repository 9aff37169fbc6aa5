# ==============================================================================
# design_figures.tcl : placed instances, gating, Vt share and enable depth
# ==============================================================================

# Run as: openroad -exit -no_init scripts/design_figures.tcl with SKE_DEF set to
# a placed DEF and PLATFORM_DIR to the kit's platform folder. Prints one
# FIGURE line each and checks them against the targets; exits 1 on a miss.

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

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc is_sequential {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# ------------------------------------------------------------------------------
# Placed instances and Vt share
# ------------------------------------------------------------------------------

# Spare cells for metal-only changes (spare_*) drive nothing and are left
# out of every figure here by name, and counted on their own.
proc is_spare {inst} {
    return [string match "spare_*" [$inst getName]]
}

# Fill, decap and tap cells are not counted, macros are.
set placed 0
set slvt 0
set spares 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
        continue
    }
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    incr placed
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {[string match "*_ASAP7_75t_SL" $name]} {
        incr slvt
    }
}
set slvt_pct [expr {100.0 * $slvt / $placed}]
puts "FIGURE placed_instances $placed"
puts "FIGURE spare_instances_left_out $spares"
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE slvt_pct %.1f" $slvt_pct]
# The plan's size, corrected to the first layout at 12 lanes (specification,
# section 10), with the locked ceiling above it.
set planned 84000
judge placed_instances [expr {abs($placed - $planned) <= 0.1 * $planned && $placed <= 100000}] \
    "$placed placed instances (planned 84,000 within 10 %, ceiling 100,000)"
judge slvt_share [expr {$slvt_pct <= 25.0}] [format "%.1f %% SLVT cells (at most 25 %%)" $slvt_pct]

# ------------------------------------------------------------------------------
# Gated flip-flops of clk_smp
# ------------------------------------------------------------------------------

# A flip-flop's clock is followed back through buffers, inverters and clock
# gates to its root multiplexer; it counts as gated if a gate lies on the way.
proc trace_clock {inst} {
    set pin [$inst findITerm CLK]
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return [list none $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port $gated]
        }
        set cell   [$driver getInst]
        set name   [clean_name [$cell getName]]
        set master [[$cell getMaster] getName]
        if {[string match "u_clkmux_smp*" $name]} {
            return [list clk_smp $gated]
        }
        if {[string match "u_clkmux_mgmt*" $name]} {
            return [list clk_mgmt $gated]
        }
        if {[string match "ICG*" $master]} {
            set gated 1
            set pin [$cell findITerm CLK]
            continue
        }
        set pin [$cell findITerm A]
        if {$pin eq "NULL"} {
            return [list none $gated]
        }
    }
    return [list none $gated]
}

set smp_flops 0
set smp_gated 0
set untraced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master] || [$inst findITerm CLK] eq "NULL" || [is_spare $inst]} {
        continue
    }
    lassign [trace_clock $inst] root gated
    if {$root eq "clk_smp"} {
        incr smp_flops
        incr smp_gated $gated
    } elseif {$root ne "clk_mgmt"} {
        incr untraced
    }
}
set gated_pct [expr {$smp_flops ? 100.0 * $smp_gated / $smp_flops : 0.0}]
puts [format "FIGURE gated_smp_flops_pct %.1f" $gated_pct]
judge gated_share [expr {$gated_pct >= 90.0}] \
    [format "%d of %d clk_smp flip-flops gated, %.1f %% (at least 90 %%)" $smp_gated $smp_flops $gated_pct]
judge clock_trace [expr {$untraced == 0}] "$untraced flip-flops with no clock root found"

# ------------------------------------------------------------------------------
# Bank gate enable depth
# ------------------------------------------------------------------------------

# Longest chain of combinational cells from a flip-flop output to the ENA pin
# of the bank's regional gate. Buffers count as levels too.
proc depth_to {net limit} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $limit == 0} {
        return 0
    }
    set cell [$driver getInst]
    if {[is_sequential [$cell getMaster]]} {
        return 0
    }
    set deepest 0
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set deepest [expr {max($deepest, [depth_to [$iterm getNet] [expr {$limit - 1}]])}]
        }
    }
    return [expr {$deepest + 1}]
}

set gate "NULL"
foreach inst [$block getInsts] {
    if {[string match "u_cg_bank*" [clean_name [$inst getName]]] && [string match "ICG*" [[$inst getMaster] getName]]} {
        set gate $inst
    }
}
if {$gate eq "NULL"} {
    judge bank_enable_depth 0 "bank gate not found"
} else {
    set depth [depth_to [[$gate findITerm ENA] getNet] 16]
    puts "FIGURE bank_enable_levels $depth"
    judge bank_enable_depth [expr {$depth <= 4}] "$depth gate levels from registers to the bank gate (at most 4)"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
