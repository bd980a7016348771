#!/usr/bin/env bash
# Every landing: model and check tests, unit tests, the testbench under sign-off for release 1.0 and for
# the flush ECO (release 1.1), the flow through placement with its gates, equivalence, the early sign-off
# and the floorplan check, for release 1.0, the denser derivative and the faster speed grade.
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
# The variants' steps run beside release 1.0's, each variant in a chain of its own, each step into a log and a
# status of its own
DENSE_STEPS=(
    "sign-off lock of the derivative|signoff_step dense-lock signoff/adp_dense.toml --only lock"
    "derivative's flow through placement|make dense-place"
    "equivalence of the derivative's placed netlist|make dense-equiv"
    "early sign-off of the derivative's placed layout|make dense-early"
    "floorplan and scan targets of the derivative|make dense-check-floorplan"
)
FAST_STEPS=(
    "speed grade's design description|make build/fast/design.json"
    "sign-off lock of the speed grade|signoff_step fast-lock signoff/adp_fast.toml --only lock"
    "speed grade's synthesis and flow through placement|make fast-place"
    "equivalence of the speed grade's placed netlist|make fast-equiv"
    "early sign-off of the speed grade's placed layout|make fast-early"
    "floorplan and scan targets of the speed grade|make fast-check-floorplan"
)
variant_steps() {
    local name=$1 index entry
    local -n steps=${name^^}_STEPS
    for index in "${!steps[@]}"; do
        entry=${steps[$index]}
        ${entry#*|} > "build/ci/$name-$index.log" 2>&1
        echo $? > "build/ci/$name-$index.status"
    done
}
variant_results() {
    local name=$1 index entry
    local -n steps=${name^^}_STEPS
    for index in "${!steps[@]}"; do
        entry=${steps[$index]}
        step "${entry%%|*}" bash -c "cat build/ci/$name-$index.log; status=\$(cat build/ci/$name-$index.status 2>/dev/null) || exit 1; exit \$status"
    done
}
# Both variants' equivalence steps take the patched RTL's reference: build it once, before them
step "reference of the patched RTL for equivalence" make build/eco/equiv/in/ref.v build/eco/equiv/job.yaml
rm -f build/ci/dense-*.status build/ci/fast-*.status
variant_steps dense &
dense_pid=$!
variant_steps fast &
fast_pid=$!

step "flow through placement" make place
step "equivalence of the placed netlist" make equiv
step "early sign-off on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
wait "$dense_pid"
variant_results dense
wait "$fast_pid"
variant_results fast
wait "$eco_pid"
eco_status=$?
step "sign-off lock, design, bench, coverage, mutants of release 1.1" bash -c "cat build/ci/eco-function.out; exit $eco_status"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
