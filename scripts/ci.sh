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
verdict "$build/ci/signoff_function.txt" signoff run signoff/nordend_sr.toml \
    --only lock,design,bench,coverage,mutants --out "$build/signoff_function" -j 6 \
    > "$build/ci/function.log" 2>&1 &
function_job=$!

# Flow through global placement and its gate
run_step ci-place make BUILD="$build" THREADS="$threads" ci-place

# Legalized placement, then the floorplan, scan and constraint checks on it
# The keep-out is judged after legalization, since global placement still overlaps blockages.
run_step place make BUILD="$build" THREADS="$threads" place
run_step check-floorplan make BUILD="$build" THREADS="$threads" check-floorplan
run_step early verdict "$build/ci/early.txt" signoff run signoff/nordend_sr.toml \
    --early "$build/3_4_place.odb" --out "$build/signoff_early" -j 4
run_step reset-xcheck make BUILD="$build" reset-xcheck
run_step latency make BUILD="$build" latency
run_step scan-shift make BUILD="$build" scan-shift

# Collect the function checks
collect_function() {
    local status=0
    wait "$function_job" || status=$?
    tail -n 30 "$build/ci/function.log"
    return "$status"
}
run_step signoff-function collect_function
grep -E "^(PASS|FAIL|OPEN)|figures|SIGNOFF" "$build/ci/function.log" | sed 's/^/    /'

finish_steps
