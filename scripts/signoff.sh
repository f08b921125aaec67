#!/usr/bin/env bash
# Sign-off run and own checks
set -uo pipefail
cd "$(dirname "$0")/.."

block="${BLOCK:-nordend_sr}"
build="${BUILD:-build/$block}"
threads="${THREADS:-8}"
jobs="${SIGNOFF_JOBS:-12}"
final="$build/6_final.odb"
mkdir -p "$build/signoff_checks"
step_prefix=signoff
step_logs="$build/signoff_checks"
source scripts/steps.sh

# Run one named check
# Names given on the command line select the checks to run, as after a fix.
selected=("$@")
check() {
    if [ "${#selected[@]}" -ne 0 ] && [[ " ${selected[*]} " != *" $1 "* ]]; then
        return 0
    fi
    run_step "$@"
}

# Require every stage's cell list report to pass
cell_reports() {
    local stage report
    for stage in 1 3_4 4_1 4_2 5_1 5_2 5_3 6; do
        report="$build/reports/${stage}_cells.md"
        if [ ! -s "$report" ]; then
            echo "cell report $report is missing"
            return 1
        fi
        grep -E "^\| (instances outside the list|cells on clock nets not allowed there|SLVT share)" "$report" \
            | sed "s|^|$stage |"
        if grep -qE "\| FAIL +\|" "$report"; then
            echo "cell report $report has a failing row"
            return 1
        fi
    done
}

# Require the committed feed points to match the final layout
power_sources() {
    local committed
    committed=$(make --no-print-directory -s BLOCK="$block" print-POWER_SOURCES) || return 1
    $OPENROAD -no_init -no_splash -threads 1 -exit -python flow/power_sources.py "$final" "$build/power_sources.toml" \
        && diff "$committed" "$build/power_sources.toml"
}

# Require a sign-off verdict line
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    grep -qE "^SIGNOFF PASS" "$log"
}

OPENROAD="${OPENROAD:-openroad}"

# Build the layout, ECO and views from the committed files
check build make BLOCK="$block" BUILD="$build" THREADS="$threads" final handoff
if [ ! -s "$final" ] && [ "${#selected[@]}" -eq 0 ]; then
    echo "signoff: no final database, stopping"
    finish_steps
    exit 1
fi

# Run the project's own checks
check cell-lists cell_reports
check floorplan make BLOCK="$block" BUILD="$build" THREADS="$threads" CHECK_DB="$final" check-floorplan
check scan-shift make BLOCK="$block" BUILD="$build" THREADS="$threads" CHECK_DB="$final" scan-shift
check reset-xcheck make BLOCK="$block" BUILD="$build" reset-xcheck
check latency make BLOCK="$block" BUILD="$build" latency
check power-sources power_sources
check clock-report make BLOCK="$block" BUILD="$build" THREADS="$threads" clock-report
check scan-enable make BLOCK="$block" BUILD="$build" THREADS="$threads" scan-enable-report

# Run the sign-off command in both modes at every corner
check signoff verdict "$build/signoff_checks/signoff.txt" \
    signoff run "signoff/$block.toml" --out "$build/signoff" -j "$jobs" ${SIGNOFF_ARGS:-}
if [ -f "$build/signoff_checks/signoff.txt" ]; then
    grep -E "^(FAIL|ERROR|OPEN)|SIGNOFF" "$build/signoff_checks/signoff.txt" | sed 's/^/    /'
fi

finish_steps
