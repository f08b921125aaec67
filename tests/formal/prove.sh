#!/usr/bin/env bash
# Mutant equivalence proof

set -uo pipefail

name=$1
config=$2
patch_file=$3
expect=$4

work=${BUILD:-build/proof}/proof/$name
limit=${PROOF_TIME_LIMIT:-1800}

fail() {
    echo "prove: $name FAIL, $1"
    exit 1
}

# Find the one RTL file the patch changes
for file in "$config" "$patch_file"; do
    [ -f "$file" ] || fail "$file not found"
done
command -v sby > /dev/null || fail "sby not found"
rtl_file=$(grep -E '^\+\+\+ b/rtl/[a-z_]+\.sv' "$patch_file" | sed -E 's#^\+\+\+ b/##')
[ "$(echo "$rtl_file" | grep -c .)" = 1 ] || fail "$patch_file must change exactly one RTL file"
module=$(basename "$rtl_file" .sv)
echo "prove: $name: $module with $patch_file, work $work"

# Build the original and the patched copy
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl_file" "$work/rtl/" || fail "cannot copy $rtl_file"
patch -s -p1 --no-backup-if-mismatch -d "$work" < "$patch_file" || fail "$patch_file does not apply"
cmp -s "$rtl_file" "$work/rtl/$module.sv" && fail "$patch_file changes nothing"
sed "s/^module $module /module ${module}_original /" "$rtl_file" > "$work/original.sv"
sed "s/^module $module /module ${module}_mutant /" "$work/rtl/$module.sv" > "$work/mutant.sv"
for copy in original mutant; do
    grep -q "^module ${module}_$copy " "$work/$copy.sv" || fail "module $module not found in the $copy copy"
done

# Run the proof, or a bounded check when a counterexample is expected
if [ "$expect" = pass ]; then
    task=prove
else
    task=bmc
fi
echo "prove: $name: sby task $task, log $work/sby.log"
start=$(date +%s)
: > "$work/sby.log"
PROOF_WORK=$(realpath "$work") timeout "$limit" sby -f -j 2 -d "$work/sby" "$config" "$task" > "$work/sby.log" 2>&1 &
sby_pid=$!
tail -n +1 --pid=$sby_pid -f "$work/sby.log" \
    | grep --line-buffered -E "Checking assertions in step|Temporal induction|BMC failed|Assert failed|DONE" \
    | sed -u -E "s/^SBY +[0-9:]+ \[[^]]*\] /prove: $name: /"
wait $sby_pid
code=$?
seconds=$(( $(date +%s) - start ))
[ $code = 124 ] && fail "no result within $limit s"

status=$(cut -d ' ' -f 1 "$work/sby/status" 2> /dev/null)
[ -n "$status" ] || fail "sby left no status (exit $code), see $work/sby.log"

# Judge a proof
if [ "$expect" = pass ]; then
    if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$work/sby.log"; then
        depth=$(sed -n -E "s/^($task: *)?depth +([0-9]+)/\\2/p" "$config" | head -n 1)
        echo "prove: $name PASS, k-induction at depth $depth, $seconds s"
        exit 0
    fi
    failed=$(sed -n -E 's/.*failed assertion [a-z_]+\.([a-z_]+) .*/\1/p' "$work/sby.log" | sort -u | paste -sd ' ')
    fail "sby status $status${failed:+, failed: $failed}, see $work/sby.log"
fi

# Judge an expected counterexample
# It counts only if the named output check fails in a trace from reset.
[ "$status" = FAIL ] || fail "sby status $status, a counterexample on $expect was expected"
line=$(grep -E "failed assertion [a-z_]+\.$expect at .* step [0-9]+" "$work/sby.log" | head -n 1)
[ -n "$line" ] || fail "no counterexample on $expect, see $work/sby.log"
trace=$(sed -n -E 's/.*counterexample trace: (.*)$/\1/p' "$work/sby.log" | head -n 1)
[ -f "$trace" ] || fail "counterexample trace missing"
step=$(echo "$line" | sed -E 's/.* step ([0-9]+)$/\1/')
others=$(sed -n -E 's/.*failed assertion [a-z_]+\.([a-z_]+) .*/\1/p' "$work/sby.log" | grep -vx "$expect" | sort -u | paste -sd ' ')
echo "prove: $name FAIL as expected, $expect differs in step $step${others:+ (also $others)}, $seconds s"
echo "prove: $name: trace $trace"
