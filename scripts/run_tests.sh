#!/usr/bin/env bash
# the project's test command: the model's tests, sign-off's function checks, and the flow through placement with its checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
NUM_CORES="${NUM_CORES:-8}"

passed=0
failed=0
failures=()
step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
    fi
}

signoff_only() {
    local out="$1"
    shift
    signoff run signoff/anchovy_arc.toml -j "$NUM_CORES" --out "$out" "$@"
}

# The function checks run beside the flow on the cores that it leaves (15 on this machine), and report once the flow
# is placed. The flow keeps its own thread count, so that its placement is the one that a full run makes.
function_log="$(mktemp)"
FUNCTION_CORES="${FUNCTION_CORES:-7}"
NUM_CORES=$FUNCTION_CORES signoff_only build/signoff/ci_function --only lock,design,bench,coverage,mutants \
    > "$function_log" 2>&1 &
function_pid=$!

step "model tests" python3 -m pytest -q tests
step "flow through placement" make place NUM_CORES="$NUM_CORES"
function_checks() {
    wait "$function_pid"
    local status=$?
    cat "$function_log"
    return "$status"
}
step "signoff lock, design, bench, coverage, mutants" function_checks
step "floorplan and scan targets" make check-floorplan
step "floorplan check rejects faults" make test-check-floorplan
step "flow checks reject faults" make test-flow-checks
step "signoff early on the placed database" signoff_only build/signoff/ci_early --early build/flow/results/asap7/anchovy_arc/base/3_place.odb

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
