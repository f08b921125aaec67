#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
released=nordend_sr
derivative=nordend_sr_c7
mkdir -p build/ci
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

# Require a sign-off verdict line in a log
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    grep -qE "^SIGNOFF (PASS|PARTIAL)" "$log"
}

# Run the function checks of both blocks beside the flow
run_step model python3 model/test_model.py
declare -A function_jobs
for block in "$released" "$derivative"; do
    {
        verdict "build/ci/$block.function.txt" signoff run "signoff/$block.toml" \
            --only lock,design,bench,coverage,mutants --out "build/$block/signoff_function" -j 4
        status=$?
        echo "ci: $block function checks finished after $SECONDS s"
        exit "$status"
    } > "build/ci/$block.function.log" 2>&1 &
    function_jobs[$block]=$!
done

# Check the released outline on its own synthesis
# A shared script that moved the released block's outline or pins fails here, before any layout run.
run_step "$released.floorplan" make BLOCK="$released" THREADS="$threads" floorplan
run_step "$released.check-floorplan" make BLOCK="$released" THREADS="$threads" \
    CHECK_DB="build/$released/2_1_floorplan.odb" CHECK_STAGE=--floorplan check-floorplan
run_step "$released.early" verdict "build/ci/$released.early.txt" signoff run "signoff/$released.toml" \
    --early "build/$released/1_synth.v" --out "build/$released/signoff_early" -j 4

# Run the derivative's flow through global placement and scan stitching
# Repair and detailed placement are left to make signoff, which runs these checks in full on the final
# database. The floorplan check reports the keep-out cells as not judged here, because global placement
# still overlaps blockages.
stitched="build/$derivative/3_2_stitch.odb"
run_step "$derivative.ci-place" make BLOCK="$derivative" THREADS="$threads" ci-place
run_step "$derivative.stitch" make BLOCK="$derivative" THREADS="$threads" stitch
run_step "$derivative.check-floorplan" make BLOCK="$derivative" THREADS="$threads" \
    CHECK_DB="$stitched" CHECK_STAGE=--global check-floorplan
run_step "$derivative.early" verdict "build/ci/$derivative.early.txt" signoff run "signoff/$derivative.toml" \
    --early "$stitched" --out "build/$derivative/signoff_early" -j 4
run_step "$derivative.scan-shift" make BLOCK="$derivative" THREADS="$threads" CHECK_DB="$stitched" scan-shift

# Run the reset and latency checks of both blocks
for block in "$released" "$derivative"; do
    run_step "$block.reset-xcheck" make BLOCK="$block" reset-xcheck
    run_step "$block.latency" make BLOCK="$block" latency
done

# Collect the function checks
collect_function() {
    local block="$1" status=0
    wait "${function_jobs[$block]}" || status=$?
    tail -n 30 "build/ci/$block.function.log"
    return "$status"
}
echo "ci: flow and its checks finished after $SECONDS s"
for block in "$released" "$derivative"; do
    run_step "$block.signoff-function" collect_function "$block"
    grep -E "^(PASS|FAIL|OPEN)|figures|SIGNOFF" "build/ci/$block.function.log" | sed "s/^/    $block: /"
    grep "^ci: $block function checks finished" "build/ci/$block.function.log"
done

finish_steps
