#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build/nordend_sr}"
threads="${THREADS:-8}"
mkdir -p "$build/ci"
step_prefix=ci
step_logs="$build/ci"
source scripts/steps.sh

# Require a sign-off verdict line in a log
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    grep -qE "^SIGNOFF (PASS|PARTIAL)" "$log"
}

# Function checks run beside the flow
run_step model python3 model/test_model.py
{
    verdict "$build/ci/signoff_function.txt" signoff run signoff/nordend_sr.toml \
        --only lock,design,bench,coverage,mutants --out "$build/signoff_function" -j 6
    status=$?
    echo "ci: function checks finished after $SECONDS s"
    exit "$status"
} > "$build/ci/function.log" 2>&1 &
function_job=$!

# Flow through global placement and its gate, then scan stitching
run_step ci-place make BUILD="$build" THREADS="$threads" ci-place
run_step stitch make BUILD="$build" THREADS="$threads" stitch

# Floorplan, constraint and scan checks on the stitched database
# Repair and detailed placement are left to make signoff, which runs these checks in full on the final
# database. The floorplan check reports the keep-out cells as not judged here, because global placement
# still overlaps blockages.
stitched="$build/3_2_stitch.odb"
run_step check-floorplan timeout 600 "${OPENROAD:-openroad}" -no_init -no_splash -threads "$threads" -exit \
    -python scripts/check_floorplan.py --global "$stitched"
run_step early verdict "$build/ci/early.txt" signoff run signoff/nordend_sr.toml \
    --early "$stitched" --out "$build/signoff_early" -j 4
run_step reset-xcheck make BUILD="$build" reset-xcheck
run_step latency make BUILD="$build" latency
run_step scan-shift make BUILD="$build" THREADS="$threads" CHECK_DB="$stitched" scan-shift

# Collect the function checks
collect_function() {
    local status=0
    wait "$function_job" || status=$?
    tail -n 30 "$build/ci/function.log"
    return "$status"
}
echo "ci: flow and its checks finished after $SECONDS s"
run_step signoff-function collect_function
grep -E "^(PASS|FAIL|OPEN)|figures|SIGNOFF" "$build/ci/function.log" | sed 's/^/    /'
grep "^ci: function checks finished" "$build/ci/function.log"

finish_steps
