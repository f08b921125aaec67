# Step runner for the check scripts
# Sourced with step_prefix and step_logs set; counts into passed, failed and failures.

passed=0
failed=0
failures=()

# Run one named step with its output in a log, and record its outcome
run_step() {
    local name="$1"
    shift
    local log="$step_logs/$name.log"
    local start=$SECONDS
    echo "$step_prefix: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "$step_prefix: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$step_prefix: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 20 "$log" | sed 's/^/    /'
    fi
}

# Print the outcome and return it
finish_steps() {
    if [ "$failed" -ne 0 ]; then
        echo "$step_prefix: failed: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
