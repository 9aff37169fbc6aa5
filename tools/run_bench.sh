#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh : every bench run of design.json in the simulator
# ==============================================================================

set -uo pipefail

out=${1:-build/bench}
threads=${SIM_THREADS:-4}
timeout_s=${SIM_TIMEOUT_S:-1800}
mkdir -p "$out"

python3 - > "$out/files.f" <<'PY'
import json
design = json.load(open("design.json"))
for name in design["files"] + ["sim/fakeram7_64x256.v", "sim/fakeram_256x64.v", "sim/fakeram7_128x64.v",
                               "sim/ICGx4_ASAP7_75t_R.v", "sim/INVx2_ASAP7_75t_R.v", "sim/AO22x2_ASAP7_75t_R.v"] \
        + design["bench"]["files"]:
    print(name)
PY

# Further arguments replace the runs of design.json, one run each.
if [ $# -gt 1 ]; then
    runs=("${@:2}")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    log="$out/run$index.log"
    start=$EPOCHREALTIME
    # shellcheck disable=SC2086
    timeout "$timeout_s" poppy sim -f "$out/files.f" --top merbabu_ske_tb --seed "$index" --timescale 1ns/1ps \
        --threads "$threads" $run +period_ns=0.8889 > "$log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "pass  $run ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $run (exit $status after $seconds s, $log)"
        tail -n 5 "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
