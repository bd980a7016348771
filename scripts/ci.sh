#!/usr/bin/env bash
# Every landing: model and check tests, unit tests, the testbench under sign-off for release 1.0 and for
# the flush ECO (release 1.1), the flow through placement with its gates, equivalence, the early sign-off
# and the floorplan check, for release 1.0 and for the denser derivative.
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
    local config=$2
    shift 2
    mkdir -p build/ci
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# One pytest a test file, side by side, to keep within the 20 minutes: run alone one after the other they
# took 16 minutes, and the longest file takes 6
test_files() {
    local files=(tests/test_*.py)
    [ -e "${files[0]}" ] || { echo "no test files"; return 1; }
    mkdir -p build/ci/tests
    local pids=() file status=0
    for file in "${files[@]}"; do
        python3 -m pytest -q "$file" > "build/ci/tests/$(basename "$file" .py).log" 2>&1 &
        pids+=($!)
    done
    for index in "${!files[@]}"; do
        file=${files[$index]}
        if wait "${pids[$index]}"; then
            echo "$file: $(tail -1 "build/ci/tests/$(basename "$file" .py).log")"
        else
            status=1
            echo "$file: FAIL"
            cat "build/ci/tests/$(basename "$file" .py).log"
        fi
    done
    return $status
}

# The ECO's bench runs beside the rest, to keep within the 20 minutes
eco_function() {
    signoff_step eco-function signoff/adp_eco.toml --only lock,design,bench,coverage,mutants -j 6
}

step "model and check tests" test_files
for unit in tests/units/*/run.sh; do
    step "unit $(basename "$(dirname "$unit")")" bash "$unit"
done
step "patched copy for release 1.1" make eco-source
step "model tests of release 1.1" make eco-test-model
mkdir -p build/ci
eco_function > build/ci/eco-function.out 2>&1 &
eco_pid=$!
step "sign-off lock, design, bench, coverage, mutants" signoff_step function signoff/adp.toml --only lock,design,bench,coverage,mutants -j 8
# The derivative's steps run beside release 1.0's, each into a log and a status of its own
DENSE_STEPS=(
    "sign-off lock of the derivative|signoff_step dense-lock signoff/adp_dense.toml --only lock"
    "derivative's flow through placement|make dense-place"
    "equivalence of the derivative's placed netlist|make dense-equiv"
    "early sign-off of the derivative's placed layout|make dense-early"
    "floorplan and scan targets of the derivative|make dense-check-floorplan"
)
dense_steps() {
    local index entry
    for index in "${!DENSE_STEPS[@]}"; do
        entry=${DENSE_STEPS[$index]}
        ${entry#*|} > "build/ci/dense-$index.log" 2>&1
        echo $? > "build/ci/dense-$index.status"
    done
}
rm -f build/ci/dense-*.status
dense_steps &
dense_pid=$!

step "flow through placement" make place
step "equivalence of the placed netlist" make equiv
step "early sign-off on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
wait "$dense_pid"
for index in "${!DENSE_STEPS[@]}"; do
    entry=${DENSE_STEPS[$index]}
    step "${entry%%|*}" bash -c "cat build/ci/dense-$index.log; status=\$(cat build/ci/dense-$index.status 2>/dev/null) || exit 1; exit \$status"
done
wait "$eco_pid"
eco_status=$?
step "sign-off lock, design, bench, coverage, mutants of release 1.1" bash -c "cat build/ci/eco-function.out; exit $eco_status"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
