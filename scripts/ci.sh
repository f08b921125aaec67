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

# Start a group of steps in the background, with its own log and step counts
declare -A group_jobs
start_group() {
    local name="$1"
    shift
    (
        step_prefix="ci: $name"
        passed=0
        failed=0
        failures=()
        "$@"
        echo "ci: $name finished after $SECONDS s"
        finish_steps
    ) > "build/ci/$name.group.log" 2>&1 &
    group_jobs[$name]=$!
}

# Wait for a group, show its steps and count it as one step
collect_group() {
    local name="$1" status=0
    wait "${group_jobs[$name]}" || status=$?
    grep -vE "^\[" "build/ci/$name.group.log" | grep -E "^ci: |^    " || true
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Function checks of one block
function_checks() {
    local block="$1"
    run_step "$block.signoff-function" verdict "build/ci/$block.function.txt" signoff run "signoff/$block.toml" \
        --only lock,design,bench,coverage,mutants --out "build/$block/signoff_function" -j 4
    sed 's/^/    /' "build/ci/$block.function.txt" | grep -E "^ +(PASS|FAIL|OPEN|figures|SIGNOFF)"
}

# Released outline on its own synthesis
# A shared script that moved the released block's outline or pins fails here, before any layout run.
released_checks() {
    run_step "$released.floorplan" make BLOCK="$released" THREADS="$threads" floorplan
    run_step "$released.check-floorplan" make BLOCK="$released" THREADS="$threads" \
        CHECK_DB="build/$released/2_1_floorplan.odb" CHECK_STAGE=--floorplan check-floorplan
    run_step "$released.early" verdict "build/ci/$released.early.txt" signoff run "signoff/$released.toml" \
        --early "build/$released/1_synth.v" --out "build/$released/signoff_early" -j 2
    run_step "$released.reset-xcheck" make BLOCK="$released" reset-xcheck
    run_step "$released.latency" make BLOCK="$released" latency
}

# Run the model tests and the bench's defect tests of both blocks, then the function checks and the
# released block's checks beside the flow
run_step model python3 model/test_model.py
run_step bench-tests python3 scripts/bench_tests.py --jobs 4
start_group "$released.function" function_checks "$released"
start_group "$derivative.function" function_checks "$derivative"
start_group "$released.checks" released_checks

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
run_step "$derivative.reset-xcheck" make BLOCK="$derivative" reset-xcheck
run_step "$derivative.latency" make BLOCK="$derivative" latency
echo "ci: flow and its checks finished after $SECONDS s"

# Collect the background groups
for name in "$released.checks" "$released.function" "$derivative.function"; do
    collect_group "$name"
done

finish_steps
