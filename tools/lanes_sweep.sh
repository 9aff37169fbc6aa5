#!/usr/bin/env bash
# ==============================================================================
# lanes_sweep.sh : workload latency of the bench at each lane count
# ==============================================================================

set -uo pipefail

out=${1:-build/lanes_sweep}
shift $(( $# > 0 ? 1 : 0 ))
lane_counts=("$@")
[ ${#lane_counts[@]} -gt 0 ] || lane_counts=(12 16 20 24)

root=$(pwd)
threads=${SWEEP_THREADS:-4}
timeout_s=${SWEEP_TIMEOUT_S:-600}

mkdir -p "$out"
logs=$out
out=$(realpath "$out")

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

python3 - > "$out/files.f" <<'PY' || { echo "lanes_sweep: no file list from design.json"; exit 1; }
import json
import os
design = json.load(open("design.json"))
models = ["sim/fakeram7_64x256.v", "sim/fakeram_256x64.v", "sim/fakeram7_128x64.v",
          "sim/ICGx4_ASAP7_75t_R.v", "sim/INVx2_ASAP7_75t_R.v", "sim/AO22x2_ASAP7_75t_R.v"]
for name in design["files"] + models + design["bench"]["files"]:
    print(os.path.abspath(name))
PY

while read -r file; do
    test -f "$file" || { echo "lanes_sweep: $file is missing"; exit 1; }
done < "$out/files.f"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
rows=()
for lanes in "${lane_counts[@]}"; do
    run_dir=$out/$lanes
    log=$run_dir/sim.log
    rm -rf "$run_dir"
    mkdir -p "$run_dir/tests/cases"

    # The vectors do not depend on the lane count, so the committed case is
    # copied and only its LANES entry (the sixth word of params.mem) changes.
    cp -r "$root/tests/cases/workload" "$run_dir/tests/cases/workload"
    params=$run_dir/tests/cases/workload/params.mem
    awk -v lanes="$lanes" '/^\/\// { print; next } { word++ } word == 6 { printf "%08x\n", lanes; next } { print }' \
        "$root/tests/cases/workload/params.mem" > "$params"
    if [ "$(grep -v '^//' "$params" | sed -n 6p)" != "$(printf '%08x' "$lanes")" ]; then
        echo "lanes_sweep: LANES entry of $params not set"
        exit 1
    fi

    # The bench instantiates the block without parameters. A second top sets
    # LANES on the instance and prints the value that the elaboration took.
    cat > "$run_dir/lanes.sv" <<EOF
module lanes_override;
  defparam merbabu_ske_tb.dut.LANES = $lanes;
  initial \$display("dut LANES = %0d", merbabu_ske_tb.dut.LANES);
endmodule
EOF

    (cd "$run_dir" && timeout "$timeout_s" poppy sim -f "$out/files.f" lanes.sv \
        --top merbabu_ske_tb --top lanes_override --seed 1 --timescale 1ns/1ps --threads "$threads" \
        +test=workload +lanes="$lanes" +period_ns=0.8889) > "$log" 2>&1
    status=$?

    elaborated=$(sed -n 's/^dut LANES = \([0-9]*\)$/\1/p' "$log" | head -n 1)
    latency=$(sed -n 's/^burst latency L = \([0-9]*\) cycles$/\1/p' "$log" | head -n 1)
    figure=$(sed -n 's/^FIGURE coef_latency_cycles \([0-9]*\)$/\1/p' "$log" | head -n 1)

    verdict=pass
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        verdict="FAIL (exit $status)"
    elif [ "$elaborated" != "$lanes" ]; then
        verdict="FAIL (block built with LANES ${elaborated:-unknown})"
    elif [ -z "$latency" ] || [ -z "$figure" ]; then
        verdict="FAIL (latency not reported)"
    elif [ "$latency" != "$figure" ]; then
        verdict="FAIL (L $latency, coef_latency_cycles $figure)"
    fi
    if [ "$verdict" != pass ]; then
        failed=$((failed + 1))
        grep -m 3 'BENCH FAIL' "$log"
        tail -n 3 "$log"
    fi

    rows+=("$(printf '%-6s %-6s %-20s %s' "$lanes" "${latency:--}" "${figure:--}" "$verdict")")
done

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

echo
printf '%-6s %-6s %-20s %s\n' LANES L coef_latency_cycles result
printf '%s\n' "${rows[@]}"
echo "${#lane_counts[@]} runs, $failed failed, logs in $logs/<LANES>/sim.log"

[ "$failed" -eq 0 ]
