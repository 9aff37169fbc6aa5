#!/usr/bin/env bash
# ==============================================================================
# synth_units.sh : gatesyn cells and area by unit
# ==============================================================================

set -uo pipefail

out=${1:?usage: synth_units.sh RESULT_DIR}

for name in DESIGN_NAME PLATFORM_DIR LANES NUM_CORES ASAP7_USE_VT MACRO_NAMES DONT_USE_CELLS RTL_FILES; do
    [ -n "${!name:-}" ] || { echo "synth_units: $name is not set (run through make)"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/units"

# ------------------------------------------------------------------------------
# Flat synthesis
# ------------------------------------------------------------------------------

RESULT_DIR=$out gatesyn tools/synth.tcl > "$out/synth.log" 2>&1 \
    || { tail -n 40 "$out/synth.log"; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis with the units kept
# ------------------------------------------------------------------------------

# set_keep_hierarchy -across optimizes over the module borders as the flat run
# does and only groups the cells by module afterwards, so both runs must report
# the same cells and area. -paths puts the unit's path in front of every generated
# name of the flat netlist.
RESULT_DIR=$out/units gatesyn -e 'set_keep_hierarchy -all -across' 'source tools/synth.tcl' \
    "write_netlist -flat -paths \$result_dir/${DESIGN_NAME}_units.v" > "$out/units/synth.log" 2>&1 \
    || { tail -n 40 "$out/units/synth.log"; exit 1; }

figure() {
    sed -n "s/^$1 \([0-9.]*\)$/\1/p" "$2"
}

cells=$(figure cells "$out/results.rpt")
area=$(figure area "$out/results.rpt")
if [ -z "$cells" ] || [ -z "$area" ]; then
    echo "synth_units: no cell count or area in $out/results.rpt"
    exit 1
fi
if [ "$cells" != "$(figure cells "$out/units/results.rpt")" ] \
        || [ "$area" != "$(figure area "$out/units/results.rpt")" ]; then
    echo "synth_units: the run with units kept differs from the flat run"
    grep -E '^(cells|area) ' "$out/results.rpt" "$out/units/results.rpt"
    exit 1
fi

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# The Liberty files that tools/synth.tcl reads.
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in $ASAP7_USE_VT; do
    for group in SEQ_${vt}_SS_nldm_220123 AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 \
                 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        file=$lib_dir/asap7sc7p5t_$group.lib
        [ -f "$file" ] || file=$file.gz
        libraries+=("$file")
    done
done
for macro in $MACRO_NAMES; do
    libraries+=("$lib_dir/$macro.lib")
done

echo "LANES $LANES: $cells cells, area $area um2, macros included"
python3 scripts/unit_cells.py "$out/units/${DESIGN_NAME}_units.v" --liberty "${libraries[@]}" \
    --cells "$cells" --area "$area" --detail u_imbalance --detail u_bank | tee "$out/unit_cells.txt"
