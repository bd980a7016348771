#!/usr/bin/env bash
# Every landing: model and check tests, unit tests, the testbench under sign-off, the flow through
# placement with its gates, equivalence, the early sign-off and the floorplan check.
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sign-off's verdict line decides; PARTIAL and OPEN pass only with nothing failed outside pending
signoff_step() {
    local log=build/ci/$1.log
    shift
    mkdir -p build/ci
    signoff run signoff/adp.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step "model and check tests" python3 -m pytest -q tests
for unit in tests/units/*/run.sh; do
    step "unit $(basename "$(dirname "$unit")")" bash "$unit"
done
step "sign-off lock, design, bench, coverage, mutants" signoff_step function --only lock,design,bench,coverage,mutants -j 8
step "flow through placement" make place
step "equivalence of the placed netlist" make equiv
step "early sign-off on the placed layout" make early
step "floorplan and scan targets" make check-floorplan

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
