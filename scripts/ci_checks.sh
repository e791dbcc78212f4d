#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_checks.sh
# Checks run on every landing
# ----------------------------------------------------------------------------

set -u

build=${BUILD_DIR:-build}
threads=${THREADS:-8}
results=$build/ci
mkdir -p "$results"

passed=0
failed=0
failures=()

# One named step; its output goes to a log of its own
step() {
    local name=$1
    shift
    local log=$results/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# Sign-off groups, with the verdict read from the last line
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" --out '"$results/$name"' | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"' _ "$@"
}

# One named sign-off step in the background, whose verdict is read at the
# end by collect
background_signoff_step() {
    local name=$1
    shift
    (
        start=$SECONDS
        if signoff run "$@" --out "$results/$name" > "$results/$name.log" 2>&1 \
            && tail -1 "$results/$name.log" | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"; then
            echo "pass $((SECONDS - start))" > "$results/$name.status"
        else
            echo "FAIL $((SECONDS - start))" > "$results/$name.status"
        fi
    ) &
    background+=("$name")
}

collect() {
    wait
    local name verdict seconds
    for name in "${background[@]}"; do
        read -r verdict seconds < "$results/$name.status" || verdict=FAIL
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
            echo "pass  $name  ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL  $name  (${seconds:-?} s), last lines of $results/$name.log:"
            tail -25 "$results/$name.log" | sed 's/^/      /'
        fi
    done
}
background=()

# ----------------------------------------------------------------------------
# Function of the final drop, beside the base's
# ----------------------------------------------------------------------------

# The drop's sources are the base's with its patch applied, in a copy
step confirm_sources make BUILD_DIR="$build" confirm-src
step drop_module_equiv make BUILD_DIR="$build" drop-module-equiv
background_signoff_step confirm_partition_function signoff/age_partition_confirm.toml \
    -D build="$build/confirm" --only lock,design,bench,coverage,mutants
background_signoff_step confirm_top_function signoff/age_engine_confirm.toml \
    -D build="$build/confirm" --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

signoff_step partition_function signoff/age_partition.toml --only lock,design,bench,coverage,mutants
signoff_step top_function       signoff/age_engine.toml    --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Partition flow through global placement
# ----------------------------------------------------------------------------

step partition_place    make BUILD_DIR="$build" THREADS="$threads" partition-place
step partition_gate     make BUILD_DIR="$build" THREADS="$threads" partition-gate
step partition_targets  make BUILD_DIR="$build" THREADS="$threads" partition-check
step partition_targets_turned make BUILD_DIR="$build" THREADS="$threads" partition-check-turned
step partition_equiv    make BUILD_DIR="$build" THREADS="$threads" partition-equiv

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------

step top_synth make BUILD_DIR="$build" THREADS="$threads" top-synth
step macro_power_views make BUILD_DIR="$build" macro-power-views
signoff_step partition_early signoff/age_partition.toml --early "$build/age_partition/6_3_place.def"
signoff_step top_early       signoff/age_engine.toml    --early "$build/age_engine/synth.v"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

collect

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
